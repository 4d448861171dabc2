Routability of A0: where the first detailed-route iteration fails, and why
=========================================================================

The first detailed-route iteration of run a3 left 55,152 violations in 34
minutes. The router's report of that iteration holds 39,515 markers, because
it keeps at most 10,000 of a kind: it lists 10,000 of the 21,746 end-of-line
keep-out markers and 10,000 of the 13,891 rechecks. Those two samples spread
over the block as the complete kinds do, so the shares below stand. ``make route-map`` counts
them by region of the floorplan, by layer and by kind, and draws them over
the macros (``scripts/route_map.py``). The regions are those of the
specification's floorplan table. The bank channels are the 24 um between the
facing macros of a pair, and their pin edges the 2 um halo beside the macro
pins. The port edges are the outer 5 um.

.. image:: route-a3-markers.png

Markers of the first iteration of run a3, in tiles of 2 um (full red at 20
markers a tile). Macros are grey and the notch dark.

.. list-table:: Markers by region, run a3 (share of all markers)
   :header-rows: 1

   * - Region
     - M2
     - M3
     - M4
     - Other
     - All
     - Markers per 100 um2
     - Cell area (% of region)
     - Hold buffers
   * - global corridor
     - 7,074
     - 2,753
     - 1,062
     - 1,230
     - 12,119 (30.7%)
     - 74
     - 33
     - 1,802
   * - hub
     - 4,607
     - 2,022
     - 499
     - 539
     - 7,667 (19.4%)
     - 44
     - 31
     - 3,134
   * - bank channels
     - 4,464
     - 1,900
     - 330
     - 478
     - 7,172 (18.2%)
     - 107
     - 58
     - 2,932
   * - cluster band
     - 2,798
     - 1,160
     - 261
     - 199
     - 4,418 (11.2%)
     - 74
     - 44
     - 1,307
   * - gaps of the bank array
     - 1,286
     - 668
     - 120
     - 204
     - 2,278 (5.8%)
     - 48
     - 30
     - 1,254
   * - north strip (x 214 to 237, y 180 to 300)
     - 1,026
     - 440
     - 31
     - 107
     - 1,604 (4.1%)
     - 61
     - 39
     - 1,121
   * - AHB corner
     - 383
     - 185
     - 49
     - 54
     - 671 (1.7%)
     - 102
     - 55
     - 299
   * - south port edge
     - 229
     - 128
     - 60
     - 17
     - 434 (1.1%)
     - 54
     - 69
     - 1,240
   * - buffer column and its pin edge
     - 310
     - 132
     - 51
     - 73
     - 566 (1.4%)
     - 25
     - 18
     - 212
   * - west and east port edges
     - 134
     - 82
     - 17
     - 22
     - 255 (0.6%)
     - 11
     - 12
     - 322
   * - over the SRAMs
     - 5
     - 8
     - 7
     - 105
     - 125 (0.3%)
     - 0.5
     - 0
     - 0

The rest (west strip, spare band, bank pin edges, notch) holds 2,206 markers
(5.6%). The router's log counts all 55,152: end-of-line keep-out 39%,
rechecks 25%, shorts 16%, spacing 11% and end-of-line spacing 7%, with 64% on
M2 and 24% on M3. Every kind leads in every region in about the same order.
The markers follow the cells: no region stands out by kind, and the markers
per 100 um2 rise with the share of the region in cells.

Counted by the cell under each marker, a few masters stand out. The 4,034
AO221x1 cells carry 6,638 markers (1.65 a cell, 17% of all markers), the
AO32x1 cells 0.72 a cell and the OA211x2 cells 0.49, against 0.39 on a scan
flop, 0.20 on an AO21x1 and 0.02 on a decap. The AO221x1 puts five inputs and
an output on a cell ten tracks wide.

.. list-table:: Masters by markers a cell, run a3 (masters with 200 cells or more)
   :header-rows: 1

   * - Master
     - Cells
     - Markers
     - Markers a cell
   * - AO221x1
     - 4,034
     - 6,638
     - 1.65
   * - AO32x1
     - 1,127
     - 815
     - 0.72
   * - OA211x2
     - 683
     - 335
     - 0.49
   * - SDFHx1 (scan flop)
     - 27,262
     - 10,706
     - 0.39
   * - OAI22x1
     - 4,474
     - 1,368
     - 0.31
   * - AO21x1
     - 11,918
     - 2,443
     - 0.20

Answers
-------

Bank channels
   A channel holds 20 x 84 um of rows between the macro halos. Each bank has
   1,694 flops (617 um2) and about as much logic again, so the two banks of a
   pair bring about 2,500 um2 of cells, and a density of 0.55 needs about
   4,600 um2 for them, almost three times the channel. The placement of a3
   put 873 of bank 0's flops in its channel and 17 of bank 1's: the rest of
   the pair spilled into the corridor below, and the upper row's banks into
   the west strip, the north strip and the 6 um between the rows. The
   channel is the densest region (58% cells, 107 markers per 100 um2), and the
   256-bit buses leave it.
Strap via stacks
   The M5 straps stand 5.4 um apart (the platform's own pitch), with an M2 to
   M5 stack at every crossing with a rail. Counted by the position of each
   marker within the 5.4 um strap period, 34% of the M3 markers and 33% of
   the M4 markers lie within the 0.27 um of the period that holds the stacks,
   against 5% for an even spread. M2 markers spread evenly. So the stacks
   cause about 3,400 M3 and 800 M4 markers, a tenth of all.
Port edges
   The west and east port edges hold 0.6% of the markers at 11 per 100 um2,
   a sixth of the block's mean. Their 904 pins leave escape tracks.
Hold buffers
   Of the 14,027 hold buffers of cts-a4, 8,903 repair scan paths between
   flops on different clock leaves, 2,217 functional paths, 1,226 paths from
   input ports (1,240 of the buffers sit in the 5 um strip at the cluster
   pins, 69% cells) and 469 SRAM pins (``make hold-classes``). They add to
   the density wherever the scan chains run.
Hub density
   The hub is 31% cells at placement, against a target density of 0.55: it is
   not packed. Its markers (44 per 100 um2) follow its cells.

The congestion map of the first global-route pass at placement (1,329
markers) shows only horizontal overflow over the macros, where M6 is the one
free horizontal layer, and over the buffer SRAM column, which the hub's
east-west wires must cross. The global router removed it in 12 more
iterations in run a3, and the detailed router's markers there are few (0.3%).

.. image:: place-a3-congestion.png

Fixes tried
-----------

Each fix was judged at placement, at the tree or at global route, on the
frozen netlist of a3 (commit 7039fd9 synthesized with ``-nofsm``).

Global-route layer adjustments (run grt-adj, stopped)
   To move long wires off M2 and M3, global routing left 60% of M2 and 45%
   of M3 to the detailed router (25% on M4 to M6, 15% on M7), on the a4 tree.
   It had not removed its overflow after 22 extra iterations and 20 minutes
   (a3 needed 12), so the run was stopped and the flat 25% kept. M2 and M3
   are where the cells' pins are, and the dense regions above could not give
   up their tracks.
Scan chains ordered by clock leaf (run cts-a5)
   ``flow/scan_order.tcl`` restitches each chain before repair, so that flops
   on one leaf follow each other. The chains changed leaf 2,195 times instead
   of 20,419. Repair then needed 5,551 hold buffers instead of 14,139 (714 of
   them on scan paths instead of 8,903), took 16 minutes instead of 47, and
   left no endpoint failing at SS or FF (44 at -14.3 ps before). Global
   routing of that database (run grt-a5) took 13 minutes with 12 extra
   iterations, no overflow and 2.21 m of wire.
Wider channels and a band between the bank rows (run place-a6)
   With the pairs' backs abutting, the channels grow from 24 to 30 um, and
   row 2 moves down to y 100, which leaves 24 um between the rows and 66 um
   of corridor (the 904 global wires need 45). On the same netlist, 6,344
   bank flops sat in their channels instead of 4,123, the first global-route
   pass overflowed 518 times instead of 1,695 (most of the rest over the
   buffer SRAMs), the estimated wire fell from 2.06 to 1.98 m, and the
   ideal-clock WNS rose from -90 to -74 ps.

Full route of the new floorplan (run route-a6)
   The tree, repair and global route of place-a6 (23 and 11 minutes; 6,601
   hold buffers, no overflow after 8 extra iterations, 2.09 m) went to a
   detailed route with no iteration cap, at 8 threads. Its first iteration
   left 54,343 violations, about as many as a3's 55,152: the first
   iteration's count follows the cells' pins, not the floorplan. But the
   route converged, to no violation in six iterations and 1 h 58 min, with a
   peak of 39.9 GB::

      [INFO DRT-0199]   Number of violations = 54343.
      [INFO DRT-0199]   Number of violations = 10137.
      [INFO DRT-0199]   Number of violations = 8195.
      [INFO DRT-0199]   Number of violations = 253.
      [INFO DRT-0199]   Number of violations = 7.
      [INFO DRT-0199]   Number of violations = 0.
      [INFO DRT-0267] cpu time = 13:55:52, elapsed time = 01:57:32, memory = 34640.22 (MB), peak = 39885.24 (MB)

.. list-table:: Detailed route of route-a6 by iteration (8 threads)
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Minutes
   * - 0
     - 54,343
     - 36.5
   * - 1
     - 10,137
     - 42.3
   * - 2
     - 8,195
     - 24.9
   * - 3
     - 253
     - 12.2
   * - 4
     - 7
     - 1.2
   * - 5
     - 0
     - 0.4

A full route was to wait for a first iteration an order of magnitude lower.
It was started without that, because the first iteration's count did not
move with any placement change, and only a full route could show whether the
count decides convergence. It does not: the route converged.

.. list-table:: First global-route pass at placement
   :header-rows: 1

   * - Run
     - Overflow
     - Wire (m)
     - Ideal-clock WNS (ps)
     - Bank flops in their channel
   * - place-a3
     - 1,695
     - 2.06
     - -90
     - 4,123 of 13,552
   * - place-a6
     - 518
     - 1.98
     - -74
     - 6,344 of 13,552

AO221 and AO32x1 kept out of synthesis and repair (commit 891f3fa)
   Synthesis maps their functions to other cells from the next synthesis
   on. It takes effect with the next RTL, so no run of the frozen netlist
   measures it.
Not changed
   The strap pitch stays at 5.4 um for now. Halving the stacks would remove
   at most a tenth of the markers, and the grid over the buffer SRAMs is
   being strengthened for IR drop at the same time.

Sign-off checks on route-a6
---------------------------

``signoff run --only parasitics,slack,clocks,electrical,routing,antenna,lvs``
ran on the final database of route-a6 (the first frozen netlist, so its
setup figures predate the filter bank's stage-5 change). Its output is in
``route-a6-signoff.txt``. LVS found no short: its one failing item was the
pending row of a2's 4,310 shorts, with nothing under it, and the row is gone,
as are the rows for unbuffered scan inputs and output hold. The own scan shift
simulation of its netlist passed 21 of 21 chains, the floorplan check 28 of
28, and the SLVT share was 8.8%.

.. list-table:: Sign-off of route-a6 against a2
   :header-rows: 1

   * - Figure
     - a2
     - route-a6
   * - Setup WNS at SS, func
     - -250 ps (9,543 endpoints)
     - -153 ps (2,987)
   * - Hold WNS, func, worst corner
     - -134 ps at SS (9,073 at FF)
     - -35 ps at FF (547)
   * - Hold WNS, shift, worst corner
     - -134 ps
     - -81 ps at FF (668)
   * - LVS shorts
     - 4,310
     - 0
   * - Pins over the slew limit at SS
     - 307
     - 46
   * - Clock insertion and skew at SS (own check)
     - 605 and 239 ps
     - 455 and 121 ps

Setup fails on the filter bank's stage-5 paths, which the changed RTL takes
off the lookup's outcome. Hold in shift mode fails from the AHB slave into the
ring domain's synchronizers: the flow repairs hold in functional mode only,
and balancing the trees' mean arrival in shift mode leaves the spread of each.
The insertion grew by about 60 ps from the placement estimate to the routed
wires. The run was stopped after 88 minutes with the routing and clock checks
unfinished: the clock check's timing audit had run single-threaded for over
an hour, and the routing check was still splitting one tile of markers (M2
spacing and end-of-line keep-out near y = 98 um, below the lower bank row's
halo), so neither gave a result. DRC, IR drop and the rest of the checks were
not run on it.
