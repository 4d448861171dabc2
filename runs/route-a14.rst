Run a14: V1 keep-out on the clock gate, shift hold at the tree, slew margin at global route
==========================================================================================

The build folder with every database of route-a13 and eco-a13 was lost with
the machine, so run a14 starts from an empty build folder again. It takes
commit 842acb6 (the flow; later commits up to this record change the
floorplan check, the swap round, documents and the pending list, none of
them a stage that this run reached) through ``make place`` and ``make
route``, with the RTL frozen at daeb463 and 2dea93e as in route-a13. Its
changes against route-a13, each made for a miss of pre-a13 or final-a13:

* the floorplan reads the netlist with a copy of the SLVT cell LEF in which
  each of the 19 V1 cuts of ``ICGx8DC_ASAP7_75t_SL`` gets a V1 obstruction
  grown by 5 nm (``flow/cell_lef.tcl``), for the five V1.S.2 markers at
  that cell's CLK pin (``detours-a13.rst``);
* the tree's repair and its shift-mode hold repair read the sequential
  libraries without the condition on the clock gates' delay arc
  (``flow/clock_gate_arcs.tcl``), as sign-off's STA reads them, for the
  shift-mode hold misses of pre-a13 (-41.0 ps at SS) that the tree stage did
  not see;
* repair at global route keeps slew 20% under the limit
  (``SLEW_MARGIN = 20``), for the 173 pins over the limit at SS in pre-a13.

Synthesis to placement ran at 4 threads, the global and detailed routes at 8.
CI runs of the same commits (a clean clone, its own build folder, 4 threads)
ran beside placement and the global route.

Synthesis, floorplan and placement
----------------------------------

Synthesis took 6 minutes and gave 146,017 cells, as in route-a13. The
floorplan log shows the keep-out::

   Cell LEF: V1 keep-out of 5 nm around the cuts of 1 macro(s) in asap7sc7p5t_28_SL_1x_220121a.lef

Placement put the cells and taps at 49.5% of the L-shaped core at global
placement (``scripts/check_floorplan.py``, 28 of 28 items pass on the placed
database), as in route-a13. The stages from the floorplan to the placed
database took 16 minutes.

Clock tree and its repair
-------------------------

The tree itself is route-a13's: the same 393 clock gates with 1,096 clones,
348 leaf buffers, and on placement parasitics at SS the same arrivals
(ungated flops 285 to 331 ps, gated flops 281 to 336 ps, SRAM clock pins 296
to 328 ps).

.. list-table::
   :header-rows: 1

   * - Step
     - Run a14
     - Route-a13
   * - functional repair (``flow/cts_repair.tcl``)
     - setup -217.2 to -22.2 ps (133 endpoints, TNS -0.65 ns); 480 cells for
       slew and capacitance, 491 for setup, 7,246 hold buffers; 3,589 s
     - the same setup figures; 6,755 hold buffers; about 35 minutes
   * - shift-mode hold (``flow/cts_shift_hold.tcl``)
     - before: -49.7 ps, 642 failing endpoints (TNS -5.97 ns); 1,066 hold
       buffers; after: +8.9 ps, none failing; 308 s
     - nothing failing found

With the clock-gate arcs that sign-off reads, the tree stage now sees and
repairs the shift-mode hold paths that only the closing ECO had found in
eco-a13 (1,772 hold buffers there), and 491 more functional hold buffers.
The functional setup repair took 37 minutes against 23.

Global route
------------

The stage took 2 h 11 min (10:53 to 13:04 by the databases' times; route-a13
53 minutes), with a CI run beside its first hour. From its log:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Run a14
     - Route-a13
   * - pin access
     - 901
     - no standard-cell or macro pin without an access point
       (``#stdCellPinNoAp = 0``, ``#macroNoAp = 0``), 387 unique instance
       patterns
     - 385 s, none without an access point
   * - global route
     - 799
     - no overflow after extra iterations, 2.313 m of wire, 167,760 nets
     - 343 s, no overflow, 2.312 m
   * - slew and capacitance repair at a 20% slew margin
     - 393
     - 204 nets, 298 buffers, 148 resized
     - 107 s, 76 nets, 88 buffers, 55 resized (no margin)
   * - setup repair (every failing endpoint, 50 ps margin), then hold at 10 ps
     - 5,351
     - 7,738 endpoints within the margin; 258 buffers, 1,761 resized (1,480 of
       them to another threshold voltage), pins swapped on 65; hold on 428
       endpoints, 635 buffers
     - 2,192 s; 7,971 endpoints; 265 buffers, 1,706 resized; 1,158 hold
       buffers
   * - after the incremental routes, ``flow/grt_post.tcl``
     - 216
     - setup +10.3 ps, hold +9.7 ps, none failing
     - setup +10.0 ps, hold -1.2 ps (1 endpoint)

Pin access took 2.3 times as long as in route-a13 and the setup repair 2.4
times; the CI run shared the cores for the first hour, and how much of the
difference is the keep-out's was not separated. The repair spent most of its
time on endpoints already passing but within the margin: the worst slack in
its own count was +4.2 ps from its 730th pass on, and it ended after 1,200
passes at +10.3 ps with 1,140 endpoints still within the margin.

Detailed route
--------------

The detailed route started at about 13:05 at 8 threads. Its pin access took
15 min 12 s (route-a13: 6.3 minutes), and its first iteration (iteration 0)
started at about 13:27 and reported, by tenths of the block::

   Completing 10% with 0 violations.
   Completing 20% with 9998 violations.
   Completing 30% with 15401 violations.
   Completing 40% with 24260 violations.
   Completing 50% with 24260 violations.
   Completing 60% with 28985 violations.

The machine used 36 GB at that point. The route was stopped at 14:17, at
60% of iteration 0 after about 50 minutes, so that the session could end
between runs; route-a13's iteration 0 ended with 62,921 violations after
39.7 minutes. Whether this route converges, and whether the keep-out clears
the V1.S.2 markers, is not known: no routed database of this flow exists.
Pin access and the first iteration ran slower than in route-a13, and the
cause (the keep-out's obstructions, the tree stage's 8,312 hold buffers against
route-a13's 6,755, or something else) was not separated. The global-route
database (``5_1_grt.odb``) stays in the build folder, keyed on its inputs,
so ``make route`` starts from it while the build folder lasts.

Still open from this run
------------------------

* The detailed route, the finishing, sign-off's extraction, the swap round
  (``make swap``, now on the routed database as the router left it) and the
  final database.
* Sign-off's slack, electrical and drc checks on those, which decide the
  setup, slew and V1.S.2 rows of the pending list.
