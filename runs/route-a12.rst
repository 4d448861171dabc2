Run route-a12: the clock trunk rule at default width
====================================================

Run route-a12 takes route-a10's tree database (RTL frozen at daeb463) through
the global route and the detailed route with the flow of commit 19bbf69,
whose only change is the ``clock_trunk`` rule of ``flow/grt_pre.tcl``: double
spacing at each layer's default width instead of double width and spacing
(``runs/route-a11.rst``). It ran at 8 threads from the global route on, with
nothing else large beside it.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Route-a12
     - Route-a10 (double width)
   * - pin access
     - 374
     -
     - 589 s
   * - global route
     - 430
     - no overflow after 11 extra iterations, 2.306 m of wire
     - 13 iterations, 690 s, 2.319 m
   * - setup before repair
     -
     - -86.6 ps, 2,205 endpoints
     - -102.6 ps, 1,499 endpoints
   * - slew and capacitance repair
     - 165
     - 141 nets, 156 buffers, 99 resized
     - 177 nets, 201 buffers, 113 resized
   * - setup repair (worst 5%), then hold at 10 ps
     - 2,096
     - setup +0.1 ps in the repair's own count (141 buffers, 8 removed, 742
       resized, 585 of them to another threshold voltage); hold on 1,221
       endpoints, 1,642 buffers
     - -6.7 ps; hold on 343 endpoints, 411 buffers
   * - after the incremental routes, ``flow/grt_post.tcl``
     - 87
     - setup -80.5 ps, 1,247 failing endpoints, TNS -20.6 ns; hold +3.0 ps,
       none failing
     - -55.1 ps, 208 endpoints, TNS -4.1 ns; hold +10.0 ps

The stage took 54 minutes with a peak of 6.4 GB. The global route itself is
faster, since the rule nets take fewer tracks, but the trunk, region and tap
nets have twice the resistance they had: on the global route's parasitics the
latest clock arrival that ``report_clock_skew`` names is 381.0 ps at SS,
against 315.9 ps in route-a10, and the worst setup endpoint is again a
tracker injection slot (``u_tracker.core_inject[1].injection.slots[1].value[11]``).
The clock tree's insertion limit (350 ps) is therefore further off; the tree is
measured with sign-off's parasitics once routed.

Detailed route
--------------

.. list-table:: Detailed route of route-a12 by iteration (8 threads)
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Minutes
     - Route-a11 (double width)
   * - pin access
     -
     - 6.3
     - 9.4 minutes
   * - 0
     - 62,921
     - 39.7
     - 71,640 in 53.2 minutes
   * - 1
     - 9,691
     - 48.6
     - 14,137 in 49.7 minutes
   * - 2
     - 7,128
     - 34.7
     - stopped
   * - 3
     - 209
     - 16.6
     -
   * - 4
     - 12
     - 1.5
     -
   * - 5 to 11
     - 4, 4, 1, 1, 1, 1, 1
     - 2.0 in all
     -

The peak was 42.7 GB of the machine's 48; pin access and the first five
iterations took 2 h 27 min (route-a6: 1 h 58 min to no violation). From the
eighth iteration one marker stays, metal spacing on M4 between the notch's
obstruction (whose edge is x = 236.6 um) and the wire of ``net37372`` at
x 236.531 to 236.6 um, y 189.6 um, in the north strip::

   violation type: Metal Spacing
   	srcs: obstruction:  obstruction:  obstruction:  obstruction:  obstruction:  obstruction:  obstruction:  net:net37372
   	bbox = (236.5310, 189.6000) - (236.6000, 189.6240) on Layer M4

The marker stayed to the end: the router skipped its last iterations (61 to
64) and ended with that one violation after 2 h 30 min (peak 42.7 GB in its
own count, 43.7 GB for the process), with 1.987 m of wire and 2,068,494
vias; the stage with the filler took 2 h 38 min::

   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 18:45:34, elapsed time = 02:30:09, memory = 36309.55 (MB), peak = 42693.38 (MB)

The finished database, its extraction by sign-off and every sign-off check on
it came after this record and are not in it.

.. list-table:: Markers after iteration 1 by what they touch (route-a12)
   :header-rows: 1

   * - Sources
     - EOL keep-out
     - Metal spacing
     - Recheck
     - Short
     - EOL spacing
     - Cut spacing
     - Other
     - All
   * - signal nets only
     - 3,291
     - 681
     - 1,379
     - 615
     - 835
     - 286
     - 21
     - 7,108 (73.3%)
   * - supply and signal
     - 178
     - 1,635
     - 0
     - 363
     - 35
     - 16
     - 1
     - 2,228 (23.0%)
   * - clock tree nets
     - 46
     - 215
     - 0
     - 39
     - 6
     - 49
     - 0
     - 355 (3.7%)

The clock tree's markers fell from 4,241 to 355, and no 'Rect Only' marker
is left. The masters with the most markers per cell are now ICGx8DC (0.32),
AO32x2 (0.26), ICGx4 (0.22) and BUFx24 (0.21). The grid's via stacks are now
the second class: every one of the 2,228 supply markers (1,867 on M3, 342 on
M4, 17 on V3, 2 on M6) lies within 0.3 um of an M5 strap's centre.

.. image:: route-a12-markers.png

Markers after iteration 1 in tiles of 2 um. By region: global corridor 3,321
(34.3%), cluster band 1,651 (17.0%), hub 1,612 (16.6%), bank channels 1,402
(14.5%), gaps of the bank array 742 (7.7%). Per area the cluster band
(27.5 markers per 100 um2, cells on 48.3% of it) and the corridor (25.9, 37.1%)
lead; the densest tiles lie at x 140 to 200 um and y 10 to 90 um, in columns
that follow the straps.

Next
----

* Finish the database, extract it with sign-off's parasitics and run the
  closing ECO (``make eco``), whose route step also reroutes the nets near the
  notch; a wire within the spacing of the notch's obstruction needs a keep-out
  along that edge if it stays.
* The grid's via stacks (2,228 markers after iteration 1, 23%) and the
  cluster band and corridor south of the bank array (x 140 to 200 um) are the
  next causes of the router's time.
* The clock's insertion at SS on sign-off's parasitics against 350 ps, now
  that the trunk nets are at default width; a legal wide width on M6 and M7
  (0.16 um in their width tables) would take the resistance down again.
