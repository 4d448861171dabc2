A3: scripted clock tree and repair, to global route
====================================================

The third pass takes the frozen RTL (commit 7039fd9), synthesized with the
state encodings kept (``-nofsm``), through placement, the project's own clock
tree, timing repair in both corners and global routing. It changes three
things that the sign-off run of a2 pointed at: the stock tree, which missed
skew by 160 ps and went to routing unrepaired; global routing with no track
left to the detailed router; and the three scan inputs that met a flop with
no buffer. The pass stopped at global route, because detailed routing takes
more than the time that was left once the whole sign-off run of a2 had ended.
Every figure below comes from placement parasitics, with clock wires estimated
on M5.

Placement (place-a3)
--------------------

Synthesis gave 131,007 cells and 40,632 um2 with the macros. Each scan input
now drives a buffer at its pin, which the stitching places::

   Scan: swapped 27262 flops for SDFH, kept 6 synchronizer flops in 3 wrappers
   Placement: global placement took 457 s
   Scan: chain 15 holds 79 AHB flops
   Utilization after detailed placement: 47.7% of the L-shaped core (20969 um2 of cells and taps, 23280 um2 of macros, 92734 um2 of core)

The first global-route pass had a total overflow of 1,695 (a2: 1,939). The
worst ring-clock path with ideal clocks misses by 90 ps, into the cluster
ring's clockwise output data register ``u_cr_cw.out_dat[20]``.

Clock tree and repair (cts-a3)
------------------------------

``flow/cts_tree.tcl`` built the tree of clock study 5 (trial g1) in 59 s: the
ring clock mux at the ``clk`` pin, an H-tree of 14 branch buffers to 16
regions, 379 clock gates moved to their flops and upsized, 321 leaf buffers
for the 6,316 ungated flops, and two buffers in front of each of the 16 SRAM
clock pins::

   Clock tree (  59 s): ungated pins: 6316 from 311 to 376 ps, mean 358 ps, 0 without a clock arrival
   Clock tree (  59 s): gated pins: 20871 from 328 to 388 ps, mean 359 ps, 0 without a clock arrival
   Clock tree (  59 s): SRAM pins: 16 from 334 to 362 ps, mean 345 ps, 0 without a clock arrival

``flow/cts_repair.tcl`` then read the constraints again with the port budgets
counted from the built tree, and repaired design rules, setup on the worst 5%
of the failing endpoints, and hold with a 10 ps margin, at SS and FF in one
session. The HB delay cells were freed for hold. It took 47 minutes, 33 of
them in hold repair, and added 14,167 cells, almost all of them hold
buffers::

   [INFO RSZ-0032] Inserted 14139 hold buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

.. list-table:: Slack over SS and FF, placement parasitics
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Setup failing endpoints
     - Hold WNS (ps)
     - Hold failing endpoints
   * - Built tree
     - -123.6
     - 1,076
     - -62.2
     - 5,668
   * - After repair
     - +1.0
     - 0
     - -14.3
     - 44

``make check-clock-tree`` on the repaired database, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ps)
     - Skew (ps)
     - Port registers from their mean (ps)
   * - SS
     - 388 (limit 350)
     - 78
     - 34 (limit 30)
   * - TT
     - 325
     - 67
     - 26
   * - FF
     - 293
     - 62
     - 23

The stock tree of a2 gave 617, 230 and 41 ps at SS on the same estimate. At
SS the latest flops are narrow-gated flops of bank 6's read group, and the
root-to-region trunk takes about 230 ps of the 388 (``cts-study-5.rst``).

Global route (grt-a3)
---------------------

``flow/grt_pre.tcl`` leaves a quarter of the tracks on M2 to M7 to the
detailed router, as the platform's own setting would. On the clock-tree
database of a2 it routed with no overflow in 175 s after pin access, with
2.21 m of wire. On a3 it needed 12 extra iterations and then ended without
overflow, after 17 minutes in all at 8 threads and 4.8 GB::

   M2             1794293        724041           40.35%             0 /  0 /  0
   M3             2443820        988786           40.46%             0 /  0 /  0
   Total         11322930       3265446           28.84%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2191000 um

The project's floorplan and scan check passed 28 of 28 items on the global
route database, with 50.0% utilization once the tree and the hold buffers are
counted (47.7% at placement).

What is open
------------

- Detailed routing, filler, GDS and a sign-off run of this pass.
- Insertion at SS (388 ps against 350) and the port-register spread at SS
  (34 ps against 30), on estimated parasitics.
- 44 hold endpoints that repair left, worst -14.3 ps.
- IR drop at the buffer SRAMs: the grid is unchanged from a2.
