A2: first pass to GDS on the frozen RTL
=======================================

The second pass took the frozen RTL (commit 7039fd9) through placement, the
stock clock tree, global and detailed routing, filler and GDS, and ran the
whole sign-off on the result. Placement ran at 4 threads and the later stages
with the ORFS stage scripts at 8, at SS with 5% OCV, 10% on the SRAMs and
33 ps setup uncertainty. The tree went to routing unrepaired, and detailed
routing stopped after its first iteration, so that the pass could end within
one session. Both choices leave violations that this pass was meant to count.

Placement (place-a2)
--------------------

Synthesis gave the freeze figures again (132,673 cells, 40,742 um2). Scan
stitching and placement ran as in a1::

   Scan: swapped 27265 flops for SDFH, kept 6 synchronizer flops in 3 wrappers
   Placement: global placement took 440 s
   Scan: chain 0 holds 1812 ring flops
   Scan: chain 15 holds 82 AHB flops
   Utilization after detailed placement: 47.8% of the L-shaped core (21027 um2 of cells and taps, 23280 um2 of macros, 92734 um2 of core)

The first global-route pass had a total overflow of 1,939 (a1: 1,728). The
worst ring-clock path with ideal clocks misses by 71 ps, from the tracker's
issue arbiter to a bank's SRAM write flop. The worst path of all (-11,923 ps)
runs from ``test_mode`` through the clock multiplexer to the 6,711 clock pins
that it drives before the tree, under the flow's own 10 ns bound on the test
controls; both sign-off modes hold ``test_mode`` constant.

Clock tree (cts-a2)
-------------------

The stock tree of a1 was built again, in 336 s. TritonCTS again split the
root net into the clock-gate pins and the ungated flops and balanced the
register tree against the gates::

   [INFO CTS-0011]  Clock net "...u_gate.clk" for macros has 379 sinks.
   [INFO CTS-0011]  Clock net "...u_gate.clk_regs" for registers has 6316 sinks.

With the constraints read again after the tree and placement parasitics, the
worst setup slack was -188 ps and the worst hold slack -130 ps, and the tree
went to routing unrepaired (``TREE_REPAIR = 0``). The project's clock tree
check gave, with estimated parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ps)
     - Skew (ps)
     - Port registers from their mean (ps)
   * - SS
     - 617
     - 230
     - 41
   * - TT
     - 462
     - 172
     - 26
   * - FF
     - 379
     - 142
     - not reached

Study 3 and study 4 (``cts-study-3.rst``, ``cts-study-4.rst``) built a
scripted tree on the same placed database in parallel with this pass. It is
not part of this pass.

Global route (grt-a2)
---------------------

Global routing ended without overflow in one pass after 412 s of pin access,
with 2.13 m of wire, as in a1::

   Total         15788099       3231919           20.47%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2126593 um

A second global route with M2, M3 and M4 derated to 0.55, 0.45 and 0.25 and
the upper layers to 0.15 (the first had no derating at all, since the
platform's settings are read only by the stock floorplan) still had overflow
after 12 extra iterations of 30 to 100 s each, and was stopped.

Detailed route (route-a2)
-------------------------

The first detailed route ran with four iterations allowed. Its first
iteration took 81 minutes at 8 threads and 40.4 GB at its peak, twice as fast
as in a1, and left 89,440 violations, 81% of them on M2 and M3::

   [INFO DRT-0199]   Number of violations = 89440.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing      989      0   2380      0   7477      0   2360      0    501      0     35      0     10
   Short                0      2  10190    541   5016     85   2089    112    474     14    175      2      0
   eolKeepOut           0      0  23217      0   6078      0   3491      0    376      0     63      0      3

The second iteration had reached 20% after 26 minutes (77,990 violations),
on course for three hours, so the run was stopped. The route that was kept
ran the first iteration alone (``DETAILED_ROUTE_END_ITERATION = 0``, since the
router counts from 0) and gave the same 89,440 violations in 90 minutes in
all, with 1.88 m of wire and 1.92 million vias. Filler and decap cells were
then placed, and the final stage wrote the database, the netlist and the GDS
(265 MB) in 12 minutes.

.. image:: a2.png

The picture (``flow/draw.tcl``, reduced to 700 pixels with ImageMagick)
shows the eight banks in the northwest, the buffer SRAMs east of the hub, and
the densest wiring in the corridor under the banks and along the south edge.

Sign-off (signoff-a2)
---------------------

The first whole run, ``signoff run signoff/bluebell_rb.toml --record`` at 10
jobs, had not ended when the session that started it closed: the timing audit
behind the sdc, constrained and exceptions checks times the paths of each of
the 3,719 ports twice with the extracted parasitics loaded, and took 136
minutes at SS in each mode, against nine minutes for the same checks in
``signoff --early`` without parasitics. The routing check then had to wait.

The second whole run, on the same final database, GDS and synthesized
netlist, ran at 13 jobs and ended after 2 hours 45 minutes (9,857 s), in both
modes (``func`` and ``shift``) at SS, TT and FF. It wrote its figures to
``runs/signoff.csv``. The excerpt of its output is in ``a2-signoff.txt``, and
the status and time of each check, taken from its report.json, in
``a2-report.txt``::

   SIGNOFF FAIL bluebell_rb (not signed off): 19 passed; failed: routing; open: rtl, ir, drc, lvs, slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The routing check had never reported before, so it had no row in
``signoff/pending`` and made the verdict FAIL. It now has two rows, and every
other miss matched its row. The levels, faults and record checks had nothing
to judge: the design has no hardened block and no planted fault, and the
record was written rather than compared.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - lock, design, bench, coverage, mutants, gatesim, size, structure, equiv, crossings
     - pass
     -
   * - placement, grid, macros, power, parasitics, corners
     - pass
     -
   * - sdc, constrained, exceptions
     - pass (after 136 minutes of timing audit)
     -
   * - routing
     - no open net, 70,409 rule markers in 36 rule items (23,046 end-of-line keep-out on M2) and 13,834 shorts
     - detailed routing stopped with 89,440 violations
   * - goals
     - 6 of the bench's workload goals miss (964 and 310 lookups per 1,000 cycles against 990)
     - the read cap and the back-invalidation rate of the RTL, listed since the freeze
   * - clocks
     - port registers 61 ps from their mean at SS (limit 55.6), clock slew 170 ps at TT on 375 pins (limit 60)
     - the stock tree, and leaves left long by the unfinished route
   * - ir
     - 3.66% on VDD and 4.00% on VSS (limit 3%), worst at the buffer SRAMs
     - the grid over the buffer column is too sparse for the feed points
   * - rtl
     - 2 outputs and 71 registers of the AHB slave differ
     - synthesis recoded its state machine one-hot
   * - lvs
     - 4,310 shorts
     - detailed routing stopped with 89,440 violations
   * - drc
     - 16 of 19 rule items fail (M4 bends and spacing, vias), on 222 of 1,110 windows
     - same
   * - electrical
     - 307 pins over the slew limit at SS, worst 570 ps at clock-gate SE pins
     - the scan enable is one chain of buffers
   * - electrical
     - ``scan_in[0]`` to ``scan_in[2]`` meet logic with no buffer
     - the scan stitching buffers only some chain inputs
   * - slack
     - setup -250 ps at SS (9,543 endpoints), hold -134 ps at SS and -112 ps at FF (9,073 endpoints), in both modes
     - the tree went unrepaired, with 239 ps of skew

The worst ring-clock setup path runs from a cluster ring output register
through the request decode to the data output register of the same stop. It
starts 536 ps into the tree and ends on a leaf that is earlier, and a BUFx5
driving 16 loads takes 219 ps on a wire that the unfinished route left
long::

   Startpoint: u_cr_ccw.out_req[13]$_DFF_P_
   Endpoint: u_cr_ccw.out_dat[66]$_DFF_P_
       24   15.7027    0.0341    0.0637    0.5343 ^ clkbuf_leaf_98_...u_gate.clk
       16   19.5282    0.0677    0.2190    1.7368 ^ place27347/Y (BUFx5_ASAP7_75t_L)
                                           1.8121   data arrival time

The worst hold paths end at SRAM write data (``wd_in``) and at scan inputs of
the configuration counters, where the SRAM and the counters' leaves are 100
to 240 ps later than their launching flops.

The project's own checks on the routed database
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan (``scripts/check_floorplan.py``)
     - 28 of 28 pass, 49.0% utilization without filler and decap
   * - Scan shift of ``final.v`` (``make sim-scan``)
     - 21 of 21 pass, all 16 chains
   * - SLVT share (``make check-cells``)
     - 6.7% (9,737 of 146,128), pass
   * - Clock tree with sign-off's parasitics (``make check-clock-tree``)
     - insertion 605 / 448 / 363 ps, skew 239 / 173 / 138 ps, port registers within 68 / 55 / 49 ps at SS / TT / FF, all open; gated leaves pass (20 flops at most)

The floorplan check first stopped on the routed database, since the
database's wire box now comes back as an optional value that the Python
binding cannot open, and counted filler as used area (95.0%). It now walks
the wire path instead and leaves filler and decap out.

What follows
------------

* Synthesize with ``-nofsm`` so that state machines keep their encoding. A
  synthesized netlist made so passed the rtl check (7 of 7 items, 537 s).
* Build the clock tree with ``flow/cts_tree.tcl`` (studies 3 to 5), and repair
  setup and hold against it before routing.
* Give the scan enable a buffer tree and every scan input its own buffer.
* Route with enough time for the router to converge. The first iteration
  takes 81 minutes at 8 threads and the second at least twice that, so a
  converged route of this netlist needs a session of its own.
