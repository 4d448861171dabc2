Run route-a13: the rtl fix, grid ends, notch keep-out and setup margin at global route
=====================================================================================

Run route-a13 takes commit c65d362 (flow and RTL; the commits after it up to
this record change only documents and the pending list) from an empty build
folder through synthesis, floorplan, placement, the clock tree with its
repair, the global route with its repair, and the detailed route with filler
(``make route``). It is the first run of four changes made after signoff-a12:

* the tracker's core injection queues keep the core number's constant high
  bit out of the queue and add it at its output (commit 2dea93e, the fix of
  signoff-a12's rtl miss ``u_cr_ccw.out_snp[1]``);
* the power grid stage adds the via stacks at the ends of the M5 straps
  (``flow/grid_ends.tcl`` from ``flow/pdn.tcl``, commit c5a2781, the cause of
  signoff-a12's 7.00% VDD drop);
* the rows end 1.08 um short of the notch's west and south edges (commit
  bf8552e, the cause of route-a12's last router marker, M4 spacing to the
  notch's obstruction);
* setup repair at global route works on every failing endpoint to a 50 ps
  margin (commit dd82e03), instead of the worst 5% with no margin.

Synthesis to placement ran at 4 threads, the global and detailed routes at 8,
with nothing else large beside them.

Synthesis and placement
-----------------------

Synthesis gave 146,017 cells with 42,276 um2 of cells and macros (146,306 and
42,329 um2 for route-a12's netlist). Placement put the cells and taps at
49.5% of the L-shaped core, as before.

Sign-off's rtl check on the placed database (run place-a13, ``signoff run
signoff/bluebell_rb.toml --only rtl,ir -j 4`` with ``final`` pointing at the
placed database) passed every item: 1,842 of 1,842 outputs and 28,982 of
28,988 registers' next states proved equal to the RTL, the other six (the
tracker's ``open_entries``) equal over 64 random runs of 20,000 cycles, and
every clock, edge, reset and macro input proved. The pending row of the rtl
item is removed. Its ir check could not run on a placed database (extraction
found no routed net), so the grid-end fix is not measured by it yet.

Clock tree
----------

On placement parasitics at SS, before repair, in ps (``flow/cts_tree.tcl``'s
own report):

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Earliest
     - Latest
     - Mean
   * - ungated flops (348 leaf buffers)
     - 7,013
     - 285
     - 331
     - 312
   * - gated flops
     - 21,501
     - 281
     - 336
     - 310
   * - clock gates
     - 393
     - 258
     - 300
     - 285
   * - SRAM clock pins
     - 16
     - 296
     - 328
     - 314

The tree's repair (``flow/cts_repair.tcl``, worst 5% of the failing endpoints,
no margin) went from -217.2 ps (2,132 endpoints) to -22.2 ps (133 endpoints,
TNS -0.65 ns, worst ``u_tracker.credits_two_free``), with 480 cells for slew
and capacitance, 491 for setup and 6,755 hold buffers; hold +9.5 ps. It took
35 minutes, 23 of them in setup repair (route-a9's netlist: +0.5 ps after 7
minutes). Hold repair in shift mode found nothing failing.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Route-a13
     - Route-a12
   * - pin access
     - 385
     -
     - 374 s
   * - global route
     - 343
     - no overflow after 10 extra iterations, 2.312 m of wire, 166,815 nets
     - 11 iterations, 430 s, 2.306 m
   * - slew and capacitance repair
     - 107
     - 76 nets, 88 buffers, 55 resized
     - 141 nets, 156 buffers, 99 resized
   * - setup repair (every failing endpoint, 50 ps margin), then hold at 10 ps
     - 2,192
     - setup from -153.5 ps (7,971 endpoints within the margin) to +10.0 ps
       in the repair's own count, 1,474 still within the margin (265 buffers,
       1,706 resized, 1,405 of them to another threshold voltage, 9 cloned);
       hold on 811 endpoints, 1,158 buffers
     - -86.6 to +0.1 ps (worst 5%, no margin); 1,642 hold buffers
   * - after the incremental routes, ``flow/grt_post.tcl``
     - 79
     - setup +10.0 ps, none failing; hold -1.2 ps, 1 endpoint
     - setup -80.5 ps, 1,247 endpoints, TNS -20.6 ns; hold +3.0 ps

The stage took 53 minutes with a peak of 6.3 GB (route-a12: 54 minutes). The
margin moved the global route's result from -80.5 ps to +10.0 ps; the worst
setup endpoint is now ``u_inbound_buffer.inflight_entry[1]``. On the global
route's parasitics the setup skew that ``report_clock_skew`` gives is
131.8 ps on clk and 107.9 ps on hclk.

Detailed route
--------------

.. list-table:: Detailed route of route-a13 by iteration (8 threads)
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Minutes
     - Route-a12
   * - pin access
     -
     - 6.7
     - 6.3 minutes
   * - 0
     - 62,481
     - 40.7
     - 62,921 in 39.7 minutes
   * - 1
     - 9,689
     - 49.4
     - 9,691 in 48.6
   * - 2
     - 7,219
     - 35.5
     - 7,128 in 34.7
   * - 3
     - 187
     - 16.9
     - 209 in 16.6
   * - 4
     - 11
     - 1.5
     - 12 in 1.5
   * - 5 to 7
     - 8, 8, 0
     - 1.5 in all
     - 4, 4, 1, then 1 to the end

The router ended with no violation after 2 h 25 min (peak 43.2 GB in its own
count, 44.2 GB for the process, of the machine's 47), with 1.994 m of wire
and 2,051,089 vias; the stage took 2 h 33 min::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 18:19:41, elapsed time = 02:25:32, memory = 35256.80 (MB), peak = 43184.39 (MB)

Route-a12's last marker, M4 spacing between a wire and the notch's
obstruction at x 236.6 um, does not recur with the rows ending 1.08 um short
of the notch. The other iterations' counts and times are within 2% of
route-a12's, so the setup margin's 265 buffers and 1,706 resized cells did
not make the route harder by these figures.

``route-a13.png`` is the routed database finished as the router left it
(``make pre-eco``), drawn by ``flow/draw.tcl`` with that database as input:
signal wires only, without supply straps and filler.

The finished database, its extraction by sign-off and the sign-off checks on
it are in the sections below where they ran.

Sign-off checks on the routed database before the closing ECO (pre-a13)
------------------------------------------------------------------------

Run pre-a13 is a partial sign-off run on route-a13's routed database,
finished as the router left it (``make pre-eco``), from a checkout of commit
bf566a8 (the flow and RTL of c65d362)::

    signoff run signoff/bluebell_rb.toml -j 8 -D final=build/flow/pre_eco \
        --only slack,electrical,clocks,ir,drc,routing,equiv --out <run folder>

It ran beside the CI run of commit 58d24b2. The checks that had ended when
this record was written are below; the others (clocks, ir with its power
run, routing) had not ended and give no figure here.

.. list-table::
   :header-rows: 1

   * - Check
     - pre-a13 (route-a13, before the ECO)
     - signoff-a12 (route-a12, before the ECO)
   * - equiv
     - pass, 109 s
     - pass
   * - slack, setup at SS in func
     - -32.2 ps, 80 of 61,116 endpoints, -0.78 ns in all; worst
       ``u_tracker.cluster[42].entry.busy`` to ``u_gr_eb.out_dat[128]``
     - -129.6 ps, 1,704 endpoints, -28.85 ns
   * - slack, hold
     - func -5.5 ps at FF (3 endpoints, bank 5's SRAM address); shift
       -41.0 ps at SS (30), -20.1 at TT (14), -11.9 at FF (12), worst
       ``u_config_regs.access_read_data[19]`` to ``u_ahb_slave.ahb_hrdata[19]``
     - func -1.7 ps at FF (3); shift -19.8 ps at SS (25), -2.9 at TT (8),
       -1.7 at FF (3)
   * - electrical, slew
     - 173 pins over at SS, 69 at TT, 138 at FF (both modes), worst 378 ps
     - 223, 68 and 80, worst 393 ps
   * - drc (222 of 1,110 windows)
     - 5 markers of V1.S.2
     - 4 markers of V1.S.2

Setup repair at global route to a 50 ps margin left 80 endpoints failing at
sign-off instead of 1,704, and the worst by 32 ps instead of 130: sign-off's
parasitics read the routed block 42 ps worse than the global route's
(+10.0 ps), against 49 ps in route-a12. The closing ECO's rounds have these
misses to repair: setup on 80 endpoints, the slew pins, and hold in shift
mode between the configuration registers and the AHB read data, which is
worse than in signoff-a12 (-41.0 ps against -19.8 ps). The ECO has not run
on this database in this record.

Clock tree with sign-off's parasitics
-------------------------------------

``make check-clock-tree DB=build/flow/pre_eco/final.odb`` with the parasitics
of run pre-a13 (commit 0ecc566), a session a corner: every item passes.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (limit 350 ps)
     - Skew (limit 80 ps)
     - Port registers from their mean (limit 30 ps)
     - Route-a12
   * - SS
     - 314 ps
     - 62 ps
     - 22 ps (mean 293 ps)
     - 318, 65, 33 ps
   * - TT
     - 264 ps
     - 59 ps
     - 21 ps (mean 244 ps)
     - 267, 60, 29 ps
   * - FF
     - 241 ps
     - 59 ps
     - 22 ps (mean 220 ps)
     - 243, 60, 27 ps

The latest pin at every corner is ``u_tracker.cluster[14].entry.line[20]``,
and no net below the 1,491 clock gates drives more than 42 flops. The port
registers' spread at SS, open at 33 ps in route-a12, is within its limit, so
its pending row is removed. Why the spread shrank was not analysed. The
pre-a13 run was stopped before its clocks, ir and routing checks ended, to
give the CI run of this record the machine's cores.
