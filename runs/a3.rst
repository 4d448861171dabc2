A3: scripted clock tree and repair, to global route
====================================================

The third pass takes the frozen RTL (commit 7039fd9), synthesized with the
state encodings kept (``-nofsm``), through placement, the project's own clock
tree, timing repair in both corners and global routing. It changes three
things that the sign-off run of a2 pointed at: the stock tree, which missed
skew by 160 ps and went to routing unrepaired; global routing with no track
left to the detailed router; and the three scan inputs that met a flop with
no buffer. It then went through the first iteration of detailed routing,
filler and GDS, and four checks of the sign-off command ran on the result.
Figures up to global route come from placement parasitics, with clock wires
estimated on M5.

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

Detailed route and finishing (route-a3)
---------------------------------------

The first iteration of detailed routing, at 8 threads, took 34 minutes
against 81 in a2 and left 55,152 violations against 89,440, with a peak of
39.7 GB. The stage took 42 minutes with pin access::

   [INFO DRT-0199]   Number of violations = 55152.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   5551    221   1799     36    461     37     97     38    379      9      4
   eolKeepOut           0  18202      0   2503      0    960      0     51      0     27      0      3

It laid 1.90 m of wire and 1.85 million vias. Filler and the final stage
took 10 minutes more, and the GDS is 248 MB.

.. image:: a3.png

The picture is drawn as for a2 and shows the same arrangement.

Checks on the final database
----------------------------

``scripts/check_floorplan.py`` passed 27 of 28 items, with 50.0%
utilization. It found a signal wire in the notch (net ``_027709_``), which the
unfinished route left across the obstruction there. ``make check-cells``
counted 8.6% SLVT cells (13,277 of 155,032), against 35%.

``make sim-scan`` on ``final.v`` stopped before simulating: Icarus found 1,752
nets declared with the names of instances::

   final.v:497978: error: 'clktrunk_1_3' has already been declared in this scope.

``flow/cts_tree.tcl`` gave each new net the name of the buffer that drives it,
which the database allows and a Verilog netlist does not. Each net now takes
the buffer's name with ``_out``. A tree built again from the a3 placement had
no such name and the same arrivals at every pin class. The database of this
pass still has the fault.

Sign-off checks on the final database (signoff-a3)
--------------------------------------------------

``signoff run signoff/bluebell_rb.toml --only parasitics,slack,clocks,electrical``
ran at 12 jobs with its own output folder. The clocks check waits for the
timing audit, which took 136 minutes a mode in a2, so the run was stopped
after the other three had reported (15 minutes). Its output is in
``a3-signoff.txt``.

The 1,752 misnamed clock nets got no parasitics, so the parasitics check
failed, and slack on paths through them is optimistic. With that caution:

.. list-table::
   :header-rows: 1

   * - Item
     - a2 (whole run)
     - a3 (this run)
   * - Setup at SS, func
     - -250 ps, 9,543 endpoints
     - -156 ps, 2,249 endpoints
   * - Hold at FF, func
     - -112 ps, 9,073 endpoints
     - -50 ps, 17 endpoints
   * - Hold at SS, shift
     - -134 ps, 6,478 endpoints
     - -135 ps, 370 endpoints (902 at FF)
   * - Output hold at FF, shift
     - -16 ps, 12 endpoints
     - none
   * - Output setup at SS, func
     - none
     - -15 ps at ``scan_out[10]``, 2 endpoints
   * - Slew at SS
     - 307 pins, worst 570 ps at clock-gate SE pins
     - 256 pins, worst 891 ps at the test mode inputs of both clock multiplexers
   * - Capacitance
     - none
     - 6 hold buffers, worst 29.0 fF against 23.0
   * - Scan inputs without a buffer
     - 3
     - none

The worst hold paths in shift mode run from ``clk`` registers to ``hclk``
registers (``u_config_regs.access_read_data`` to ``u_ahb_slave.ahb_hrdata``).
In shift mode ``scan_clk`` clocks both trees, and the ring tree is about 220 ps
later than the AHB tree, while the flow repairs hold with the functional
constraints only, where these paths are asynchronous. Placing the clock
multiplexers at the ``clk`` pin left the test mode net to them long, and
repair skipped it because it is held constant. The repair stage now frees
the test mode for design-rule repair (its slew came to 76 ps in a trial on
the repaired database) and repeats design-rule repair after hold repair, with
margins for the gap between estimated and extracted loads.

Tree and repair again (cts-a4)
------------------------------

The tree and the repair stage ran again from the a3 placement with the
renamed clock nets and the new design-rule repair (commit 2abc22f). The tree
gave the same arrivals at every pin class. Design-rule repair with the test
mode free and the margins found 72 slew violations and added 89 buffers, and
the repeat after hold repair added none. The stage took 40 minutes::

   [INFO RSZ-0032] Inserted 14027 hold buffers.
   Repair (2259 s): repaired the design again, 14143 new cells
   Repair: failing endpoints, setup 0, hold 44

Setup (+1.0 ps) and hold (-14.3 ps, 44 endpoints) came out as in cts-a3. The
pass stopped there, at the end of the session.

What is open
------------

- Global and detailed routing of cts-a4, and a whole sign-off run of it.
- Convergence of detailed routing: the first iteration leaves 55,152
  violations.
- Insertion at SS (388 ps against 350) and the port-register spread at SS
  (34 ps against 30), on estimated parasitics.
- Hold in shift mode between the ring and AHB domains, which needs the AHB
  tree's latency matched to the ring tree's or repair with the shift
  constraints.
- IR drop at the buffer SRAMs: the grid is unchanged from a2.
