Run route-a11: what the detailed router's violations touch
==========================================================

Run route-a11 took route-a10's global-route database (RTL frozen at daeb463,
flow of commit 5e4129a) through the detailed route again, with the router's
report written after every iteration (commit 2029d95), at 8 threads with a
CI run and a global-route experiment (below) beside it. The
router writes no report after its first iteration (iteration 0) at any report
step, so the first report came after the second iteration. The run was
stopped in its third iteration, once the report had shown the cause below.

.. list-table:: Detailed route of route-a11 by iteration (8 threads)
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Minutes
     - Peak memory (GB)
   * - pin access
     -
     - 9.4
     - 2.7
   * - 0
     - 71,640
     - 53.2
     - 42.1
   * - 1
     - 14,137
     - 49.7
     - 42.4

The counts equal route-a10's (71,640 and 14,137), so the route repeats at a
fixed thread count; route-a10's iterations took 60.6 and 67.8 minutes with
other runs beside it.

What the violations touch
-------------------------

``make route-map`` on the report after iteration 1 (14,137 markers) now also
counts the markers by their sources: a net of the clock tree that
``flow/cts_tree.tcl`` builds (the ``clkroot``, ``clktrunk``, ``clkregion``,
``clktap`` and ``clkleaf`` buffers' outputs), a supply net, or signal nets
only.

.. list-table:: Markers after iteration 1 by what they touch (route-a11)
   :header-rows: 1

   * - Sources
     - EOL keep-out
     - Rect only
     - Metal spacing
     - Recheck
     - Short
     - EOL spacing
     - Cut spacing
     - Other
     - All
   * - signal nets only
     - 3,591
     - 0
     - 746
     - 1,276
     - 684
     - 868
     - 362
     - 20
     - 7,547 (53.4%)
   * - clock tree nets
     - 91
     - 3,289
     - 710
     - 0
     - 82
     - 8
     - 54
     - 7
     - 4,241 (30.0%)
   * - supply and signal
     - 173
     - 0
     - 1,742
     - 0
     - 378
     - 32
     - 22
     - 2
     - 2,349 (16.6%)

Clock tree nets
   177 nets of the tree carry the ``clock_trunk`` rule of
   ``flow/grt_pre.tcl``, which gave them double width and double spacing
   (commit e65d9d0, after route-a6). They were in 4,241 markers (30%), among
   them every one of the 3,289 'Rect Only' markers: 1,678 on M4, 652 on M5,
   561 on M3 and 387 on M2, small boxes where a wire meets a via or a pin.
   ASAP7's technology LEF allows on each layer only the widths of its width
   table (M4 and M5: 0.024, 0.12, 0.216 um and up; M6 and M7: 0.032, 0.16 um
   and up; M2 and M3: 0.018, 0.09 um and up) and requires every shape to be a
   rectangle (RECTONLY). Double width (0.048 um on M4) is not in the table,
   and where such a wire meets a via or a pin of the default width their union
   is no rectangle. Route-a6, the last route to converge, had no such rule.
   Per cell, the masters with the most markers are those of the clock
   network: BUFx24 (tap and region buffers) 2.39 markers a cell, BUFx16f 1.33, ICGx4 1.22, ICGx8DC
   1.03, against 0.29 and less for every logic master with 200 cells or more.

Supply nets
   2,349 markers (16.6%) touch VDD or VSS: 1,976 on M3, 346 on M4 and 24 on
   V3, mostly metal spacing (1,742) and shorts (378). Every one of them lies
   within 0.3 um of the centre of an M5 strap, where the grid's M2-to-M5 via
   stacks put an M3 and an M4 landing on every M2 rail (every 0.27 um up the
   strap). The grid's strap pitch is 5.4 um, half the platform's 10.8 um, so
   these stacks stand twice as densely as the platform's.

Signal nets only
   7,547 markers (53.4%), mostly end-of-line keep-out on M2 and M3 (3,591),
   and rechecks, shorts and end-of-line spacing.

.. image:: route-a11-markers.png

Markers after iteration 1 in tiles of 2 um (full red at 15 markers a tile).
By region: global corridor 4,783 (33.8%), hub 2,547 (18.0%), bank channels
1,974 (14.0%), cluster band 1,936 (13.7%), gaps of the bank array 1,232
(8.7%), the rest 1,665. The densest tiles lie south of the bank array, at x 140
to 200 um and y 10 to 90 um, in columns that follow the straps.

Fix
---

The ``clock_trunk`` rule keeps double spacing and takes the layers' default
width (this commit's ``flow/grt_pre.tcl``), which every width table allows.
The trunk, region and tap nets lose the halved resistance that the double
width gave them; the tree's insertion and skew are measured again with
sign-off's parasitics on the routed database. The next run (route-a12) starts
at the global route with this rule.

The via stacks of the grid are the next cause in line: a strap pitch of
10.8 um would halve them, at a cost to the static drop that the grid was
sized for (specification, Power grid and IR drop); it is not changed in this
run.

Global-route experiment beside it (not adopted)
-----------------------------------------------

A copy of the build folder took the tree's database through the global route
with the layer adjustments by layer that ``signoff help closing`` reports for
other kits (M2 0.5, M3 0.4, M4 0.25, M5 to M7 0.15, instead of 0.25 on every
layer), at 4 threads. It converged after 20 extra iterations in 22.7 minutes
(route-a10: 13 in 11.5 minutes at 8 threads), with 2.364 m of wire (2.319 m)
and demand moved upwards: M2 536,231 (733,080), M3 861,489 (1,034,708), M4
745,968 (680,428), M5 668,554 (486,256), M6 574,697 (448,809), M7 120,595
(64,395). On its parasitics, setup before repair read -179.9 ps on 3,062
endpoints, against -102.6 ps on 1,499 for route-a10. Its timing repair was
killed by the out-of-memory killer 57 minutes in (the guard gives every
process but the detailed router the first place in line), at -86.7 ps after
440 of its repair iterations. Its detailed route was not run, so its effect
on the router's time is not known; the setup cost is known, and the
adjustments stay as they were.
