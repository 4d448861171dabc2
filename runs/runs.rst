Runs
====

Every flow run that decided something, at the SS corner with 5% OCV, 10% on the
SRAMs and 33 ps setup uncertainty. Slack is in ps, with ideal clocks up to
placement and propagated clocks after the tree. Area is the synthesized
standard-cell and macro area. Overflow is the first global-route pass's total
at placement, and the final total at global route.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Cells
     - Area (um2)
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Utilization
   * - place-32
     - 32 entries, before the ordering fixes
     - legalized global placement
     - 101,903
     - 36,979
     - +27
     - 0
     - not run
     - not run
     - none
     - 57.8%
   * - place-44
     - 44 entries
     - detailed placement
     - 126,604
     - 39,969
     - -30.3
     - -717
     - +10.4
     - 35,627
     - none
     - 62.8%
   * - ci-48
     - 48 entries, four-entry ejection queues (439bc96)
     - global placement
     - 131,290
     - 40,625
     - -76.9
     - -27,304
     - not run
     - not run
     - none
     - 63.8%
   * - place-48
     - same as ci-48
     - detailed placement
     - 131,290
     - 40,625
     - -74.2
     - -22,952
     - +10.3
     - not kept
     - none
     - 63.8%
   * - place-a0
     - staging select from the full bits (d753acd)
     - detailed placement
     - 133,536
     - 40,930
     - +13.7
     - 0
     - +10.4
     - 41,775
     - none
     - 64.2%
   * - place-a1
     - as place-a0, 364 x 300 um outline, scan stitched (0eaa5ff)
     - detailed placement
     - 133,536
     - 40,930
     - -3,920 (scan enable chain)
     - -44,775,516
     - +10.3
     - 1,728
     - none
     - 47.9%
   * - cts-a1
     - as place-a1
     - clock tree, repair stopped
     - 146,104 placed
     - 40,930
     - -129
     - -100,008
     - -130 (17,409 endpoints)
     - not run
     - none
     - 47.9%
   * - grt-a1
     - as place-a1
     - global route, no repair
     - 146,104 placed
     - 40,930
     - not reported
     - not reported
     - not reported
     - 0
     - none
     - 47.9%
   * - route-a1
     - as place-a1
     - detailed route, stopped at 60% of the first iteration
     - 146,104 placed
     - 40,930
     - not reported
     - not reported
     - not reported
     - 0
     - 45,663 (first iteration, partial)
     - 47.9%
   * - freeze
     - frozen RTL (7039fd9)
     - global placement
     - 132,673
     - 40,742
     - -11,923 (scan enable, unbuffered)
     - -81,512
     - not run
     - not run
     - none
     - 47.8%
   * - place-a2
     - frozen RTL (7039fd9), flow of commit 236e2a2
     - detailed placement
     - 132,673
     - 40,742
     - -71.0
     - -54,206 (test mode bound included)
     - +10.3
     - 1,939
     - none
     - 47.8%
   * - cts-a2
     - as place-a2
     - clock tree, unrepaired
     - 146,128 placed
     - 40,742
     - -188
     - not reported
     - -130
     - not run
     - none
     - 47.8%
   * - grt-a2
     - as place-a2
     - global route
     - 146,128 placed
     - 40,742
     - not reported
     - not reported
     - not reported
     - 0
     - none
     - 47.8%
   * - route-a2
     - as place-a2, flow of commit d92be4d
     - detailed route (first iteration only), filler, GDS, whole sign-off
     - 146,128 placed
     - 40,742
     - -250 (sign-off, func, SS)
     - -668,600 (9,543 endpoints)
     - -134 at SS, -112 at FF (9,073 endpoints)
     - 0
     - 89,440 (router); 70,409 markers and 13,834 shorts (sign-off routing); 4,310 shorts (sign-off LVS)
     - 49.0%

   * - place-a3
     - frozen RTL (7039fd9) synthesized with ``-nofsm``, flow of commit 094512e
     - detailed placement
     - 131,007
     - 40,632
     - -90.4
     - -67,069 (test mode bound included)
     - +10.4
     - 1,695
     - none
     - 47.7%
   * - cts-a3
     - as place-a3
     - scripted clock tree, repair of setup and hold in both corners
     - 14,167 cells added by repair
     - 40,632
     - +1.0 (SS and FF)
     - 0
     - -14.3 (44 endpoints)
     - not run
     - none
     - 50.0%
   * - grt-a3
     - as place-a3
     - global route
     - as cts-a3
     - 40,632
     - not reported
     - not reported
     - not reported
     - 0
     - none
     - 50.0%

   * - route-a3
     - as place-a3
     - detailed route (first iteration only), filler, GDS, four sign-off checks
     - 155,032 standard cells placed
     - 40,632
     - -156 (sign-off, func, SS; 1,752 clock nets without parasitics)
     - -59,850 (2,249 endpoints)
     - -50 at FF in func (17 endpoints), -135 at SS in shift (370 endpoints)
     - 0
     - 55,152 (router)
     - 50.0%

   * - cts-a4
     - as place-a3, flow of commit 2abc22f
     - clock tree and repair again, with renamed nets and design-rule repair of the test mode
     - 14,143 cells added by repair
     - 40,632
     - +1.0 (SS and FF)
     - 0
     - -14.3 (44 endpoints)
     - not run
     - none
     - not measured
   * - cts-a5
     - as place-a3, flow of commit b6b1b98
     - tree and repair with the scan chains ordered by clock leaf
     - 5,704 cells added by repair (5,551 hold buffers)
     - 40,632
     - +0.4 (SS and FF)
     - 0
     - +9.5 (margin 10), 0 endpoints
     - not run
     - none
     - not measured
   * - grt-a5
     - as place-a3
     - global route of cts-a5
     - as cts-a5
     - 40,632
     - not measured
     - not measured
     - not measured
     - 0 (12 extra iterations, 13 min)
     - none
     - not measured
   * - grt-adj
     - as place-a3
     - global route of cts-a4 with 60% of M2 and 45% of M3 left to the detailed router, stopped
     - as cts-a4
     - 40,632
     - not measured
     - not measured
     - not measured
     - not removed after 22 extra iterations (20 min)
     - none
     - not measured
   * - place-a6
     - as place-a3, floorplan of commit 7c1ef71
     - placement with 30 um bank channels and 24 um between the bank rows
     - 131,007 after synthesis
     - 40,632
     - -74.2
     - not measured
     - not measured
     - 518
     - none
     - 47.6%
   * - route-a6
     - as place-a3, flow of commit 7c1ef71 (tree of 83d8836)
     - tree, repair (6,601 hold buffers), global route (0 overflow, 8 extra iterations, 11 min, 2.09 m) and detailed route to convergence
     - 6,745 cells added by repair
     - 40,632
     - -153 (sign-off, SS); -0.3 after repair on placement parasitics
     - -159,600 (sign-off, SS, 2,987 endpoints)
     - -35 func, -81 shift (sign-off, FF)
     - 0
     - router: 0 after six iterations (54,343 after the first), 1 h 58 min; sign-off DRC not run, LVS no short; see ``route-study.rst``
     - 47.6% at placement
   * - eco-a6
     - route-a6's routed database, ECO of commit 79c1f12
     - functional round of the closing ECO with sign-off's parasitics; shift round stopped at 581 s, route not run
     - 1,897 cells added, 129 resized, 257 swapped to another threshold voltage
     - not measured
     - +10.1 in the ECO session (sign-off's parasitics and global-route estimates), not signed off
     - 0 in the ECO session
     - +10.0 func at FF in the ECO session; -78.9 shift at FF before the shift repair
     - not run
     - not run
     - not measured
   * - route-a7
     - frozen at 8f5e348, flow of commit e65d9d0 (tree of route-a6, shift-hold repair, trunk rule)
     - tree, repair (6,400 hold buffers, 257 for shift mode), global route (0 overflow, 13 min 44 s, 2.30 m); detailed route killed for memory at 90% of its first iteration
     - 144,610 after synthesis, 6,850 added by repair
     - 42,210
     - -207.4 at global route; -77.2 after repair on placement parasitics
     - -252,696 at global route (4,883 endpoints)
     - -17.9 at global route (14 endpoints)
     - 2,640 at placement, 0 at global route
     - router: 48,895 at 90% of the first iteration, 42.7 GB when killed; see ``route-a7.rst``
     - 49.6%
   * - route-a8
     - frozen at 4fcd1e5, flow of commit 7d0708e (tree of clock tree study 6)
     - tree, repair (7,533 hold buffers, 843 for shift mode), global route (0 overflow, 14 min 4 s, 2.38 m); detailed route stopped at 60% of its first iteration
     - 145,877 after synthesis, 8,805 added by repair
     - 42,300
     - -302.1 at global route; -0.5 after repair on placement parasitics
     - -364,421 at global route (4,588 endpoints)
     - -7.6 at global route (18 endpoints)
     - 2,412 at placement, 0 at global route
     - router: 35,909 at 60% of the first iteration, 40.5 GB; see ``route-a8.rst``
     - 49.6%
   * - route-a10
     - frozen at daeb463, flow of commit 5e4129a (repair at global route, clock range M4 to M7)
     - tree and repair as route-a9 (7,587 cells, 141 for shift mode), global route (0 overflow, 11 min 29 s, 2.32 m) and repair on its parasitics (201 + 144 buffers, 411 hold buffers); detailed route in its third iteration when the session ended
     - 146,306 after synthesis
     - 42,329
     - -55.1 at global route after its repair (-102.6 before it)
     - -4,117 at global route (208 endpoints)
     - +10.0 at global route (none failing)
     - 1,875 at placement, 0 at global route
     - router: 71,640 after the first iteration (60 min 38 s, 42.2 GB), 14,137 after the second (67 min 48 s), 12,012 at 60% of the third; see ``route-a10.rst``
     - 49.5%
   * - route-a11
     - frozen at daeb463, route-a10's global-route database (flow of commit 5e4129a), router report every iteration
     - detailed route only, stopped in its third iteration once the report after the second showed the cause
     - 146,306 after synthesis
     - 42,329
     - as route-a10
     - as route-a10
     - as route-a10
     - as route-a10
     - router: 71,640 after the first iteration (53 min 14 s, 42.1 GB), 14,137 after the second (49 min 40 s); 4,241 of the 14,137 on the 177 double-width clock tree nets (all 3,289 'Rect Only'), 2,349 at the grid's via stacks; see ``route-a11.rst``
     - 49.5%
   * - route-a12
     - frozen at daeb463, route-a10's tree database, flow of commit 19bbf69 (clock trunk rule at default width)
     - global route (0 overflow after 11 extra iterations, 7 min 10 s, 2.306 m) and repair on its parasitics (156 + 141 buffers, 1,642 hold buffers); detailed route
     - 146,306 after synthesis
     - 42,329
     - -80.5 at global route after its repair (-86.6 before it)
     - -20,594 at global route (1,247 endpoints)
     - +3.0 at global route (none failing)
     - 0 at global route
     - router: 62,921, 9,691, 7,128, 209, 12 after its first five iterations (2 h 27 min with pin access, 42.7 GB), then 1 (M4 spacing to the notch's obstruction) from the eighth to the end (2 h 30 min); see ``route-a12.rst``
     - 49.5%
   * - signoff-a12
     - route-a12's routed database before the closing ECO, checkout of 1f3420b
     - whole sign-off run (``signoff-a12.rst``)
     - 176,072 instances without filler (the ECO's count)
     - 42,329
     - -129.6 at SS in func (sign-off)
     - -28,850 (1,704 endpoints)
     - -1.7 at FF in func, -19.8 at SS in shift
     - not run
     - LVS clean; DRC 4 V1.S.2 markers in the deck's sample
     - as route-a12
   * - eco-a12
     - route-a12's routed database, ``flow/eco.tcl`` of 1f3420b and 5dc9800
     - functional and shift repair rounds with sign-off's parasitics; the route keeping the other wires stopped twice with DRT-1231 (``eco-a12.rst``)
     - 844 + 28 cells added, 189 resized, 130 swapped to another threshold voltage
     - not measured
     - +10.0 at SS in the ECO session, not routed
     - 0 in the ECO session
     - +10.0 at FF in func, +10.1 in shift, in the ECO session
     - not run
     - not routed
     - not measured
   * - route-a13
     - c65d362 (tracker queue fix), from an empty build folder; grid ends, notch keep-out rows, setup repair at global route on every failing endpoint to 50 ps
     - synthesis to detailed route (``route-a13.rst``); sign-off's rtl check on the placed database passed (run place-a13)
     - 146,017 after synthesis
     - 42,276
     - +10.0 at global route after its repair (-153.5 before it); -22.2 on the tree
     - 0 at global route
     - -1.2 at global route (1 endpoint)
     - 0 at global route (10 extra iterations)
     - router: 62,481, 9,689, 7,219, 187, 11, 8, 8, 0: no violation after 2 h 25 min (44.2 GB)
     - 49.5%
   * - pre-a13
     - route-a13's routed database before the closing ECO, checkout of bf566a8
     - sign-off's slack, electrical, drc and equiv checks (clocks, ir and routing had not ended at the record; ``route-a13.rst``)
     - as route-a13
     - 42,276
     - -32.2 at SS in func (sign-off)
     - -777 (80 endpoints)
     - -5.5 at FF in func, -41.0 at SS in shift
     - not run
     - DRC 5 V1.S.2 markers in the deck's sample
     - 49.5%
   * - ir-a13
     - route-a13's routed database before the closing ECO, checkout of d72b797
     - sign-off's ir check alone (``ir-a13.rst``): VDD 2.32%, VSS 2.60%
     - as route-a13
     - 42,276
     - not run
     - not run
     - not run
     - not run
     - not run
     - 49.5%
   * - eco-a13 / final-a13
     - route-a13's routed database, closing ECO of commit 8657be5, finished at dca144b
     - ECO rounds (1,772 shift hold buffers), route from the guides to 0 violations, final database; sign-off's parasitics, slack, electrical, equiv, drc, lvs checks (``eco-a13.rst``)
     - 166,633 standard cells
     - 42,276 (synthesis)
     - -251.7 at SS in func (sign-off)
     - -109.7 ns (955 endpoints)
     - passes in both modes at every corner
     - 0 router violations
     - DRC 5 V1.S.2 markers in the deck's sample, LVS passes
     - 51.7% routed
   * - route-a14
     - 842acb6 (RTL of route-a13), from an empty build folder; V1 keep-out on ICGx8DC, shift hold at the tree with sign-off's clock-gate arcs, 20% slew margin at global route
     - synthesis to global route; detailed route stopped at 60% of iteration 0 (``route-a14.rst``)
     - 146,017 after synthesis
     - 42,276
     - +10.3 at global route after its repair; -22.2 on the tree
     - 0 at global route
     - +9.7 at global route; shift-mode hold on the tree from -49.7 (642 endpoints) to +8.9
     - 0 at global route
     - router: 28,985 violations at 60% of iteration 0 when stopped
     - 49.5%
   * - route-a15
     - f9f0463 (the four repairs), from an empty build folder, flow of route-a14
     - synthesis to the global route's setup repair, stopped in its last gasp (``route-a15.rst``)
     - 148,872 after synthesis
     - 42,538
     - -111.8 at placement (ideal clocks); -229.0 to -0.2 on the tree; -116.8 to -0.15 in the global route's repair when stopped
     - -22.3 ns at placement
     - +9.4 on the tree; shift-mode hold -44.9 (238 endpoints) to +10.0
     - 0 at global route
     - not reached
     - 50.0%
   * - route-a16
     - e0c2868 (the same logic), global route without the last gasp
     - synthesis to placement, stopped for the utilization of CI on e0c2868 (``route-a15.rst``)
     - 151,099 after synthesis
     - 42,745
     - not measured
     - not measured
     - not run
     - not run
     - not reached
     - 50.1% (CI)
   * - route-a17
     - 186c45a (repairs with less area)
     - synthesis to the start of the tree's repair, stopped for its timing (``route-a15.rst``)
     - 146,799 after synthesis
     - 42,386
     - -234.3 at placement (ideal clocks); -265.5 at the start of the tree's repair
     - -533.5 ns at placement
     - not run
     - not run
     - not reached
     - 49.9%
   * - route-a18
     - 5e2cb2a (direction pick and request direction register restored to short paths)
     - synthesis to global route (``route-a15.rst``), then the detailed route to no violation (2 h 37 min 40 s, peak 42.8 GB) (``final-a18.rst``)
     - 148,780 after synthesis
     - 42,545
     - -151.1 at placement (ideal clocks); -204.0 to -3.2 on the tree (1 endpoint); +8.4 at global route after its repair (-144.3 before it)
     - -23.2 ns at placement; 0 at global route
     - +9.5 on the tree; shift-mode hold -52.0 (43 endpoints) to +10.0; +10.0 at global route (-25.0 on 710 endpoints before its repair)
     - 0 at global route (11 extra iterations)
     - 0 router violations
     - 49.9%
   * - final-a18
     - 5e2cb2a, flow of commit b7334c3
     - route-a18's routed database finished, swap round (114 cells to SLVT), final database, whole sign-off run: SIGNOFF FAIL (``final-a18.rst``)
     - 138,970 in sign-off's size check, buffers and ties aside
     - 24,541 cells (sign-off)
     - +11.8 at SS (sign-off, func); flow's -34.6 before the swaps and -3.8 after them on sign-off's parasitics
     - 0 (sign-off)
     - func -1.9 at FF (3 endpoints); shift -20.2 at SS (9), -5.6 at TT, -1.9 at FF
     - not applicable
     - no V1.S.2 marker; 251 open nets on the swapped cells (routing, lvs)
     - 44.7% (utilisation figure of sign-off's placement check)
   * - rtl-eco-a18
     - 8d86b2f on route-a18's routed database, functional ECO of commit 43c77dc
     - the RTL change as 13 cells, hold repair in shift mode (262 buffers); the route of the changed nets stopped with DRT-1231 after three attempts (``rtl-eco-a18.rst``)
     - 147,670 after synthesis of 8d86b2f; 180,302 instances in the database with filler removed
     - 42,412
     - -34.6 at SS before the swap round on the base's parasitics (48 endpoints); -145.5 with the change on the grant
     - not measured
     - shift-mode hold -20.2 to +10.9 at SS, +10.0 at FF
     - not applicable
     - 3,186 router violations when the route stopped
     - not measured
   * - rtl-eco2-a18
     - 5f6ed17 (function of 8d86b2f) on route-a18's routed database, functional ECO of commit c5196f6
     - the RTL change as 13 cells, hold repair in shift mode (262 buffers), every signal net routed again from its guides, finished and extracted, sign-off checks with ``--only``; the swap round stopped on a cell that the resizer sized up, so no final database (``rtl-eco-a18.rst``)
     - 147,670 after synthesis of 8d86b2f; 469,033 instances with filler
     - 42,412
     - -160.9 at SS before the swap round on sign-off's parasitics (487 endpoints; the ECO's counterclockwise ready net); -161.0 at SS in sign-off (routed-rtl-eco-a18-b); the swap round's passes -65.6, -47.3, -32.6, -27.1
     - not measured
     - func +13.1 at SS, +3.8 at FF (flow, sign-off's parasitics); every hold item passes in sign-off, worst +3.8 (shift, SS)
     - not applicable
     - 0 router violations after 3 h 4 min 24 s (peak 42.0 GB); sign-off's routing check passes every item (routed-rtl-eco-a18)
     - 44.7% (utilisation figure of sign-off's placement check, routed-rtl-eco-a18-b)
   * - rtl-eco3-a18
     - 5f6ed17 (function of 8d86b2f) on route-a18's routed database, functional ECO of commit 79450d3
     - the RTL change as 14 cells with the ready and taken gates beside their inputs' drivers, hold repair in shift mode (262 buffers), every signal net routed again from its guides, 848 threshold-voltage swaps, final database; sign-off checks with ``--only`` (``rtl-eco-a18.rst``)
     - 147,670 after synthesis of 8d86b2f; 469,034 instances with filler
     - 42,412
     - -113.9 at SS before the swap round on sign-off's parasitics (253 endpoints); -56.4 at SS after it (90 endpoints, all in the inbound buffer; final-rtl-eco3)
     - -2.359 ns after the swap round (sign-off, final-rtl-eco3)
     - func +20.2 at SS, +3.7 at FF; shift +2.2 at SS (sign-off, final-rtl-eco3)
     - not applicable
     - 0 router violations after 2 h 39 min 21 s (peak 42.2 GB); sign-off's routing check passes every item (routed-rtl-eco3, and final-rtl-eco3 after the swaps)
     - 44.7% (utilisation figure of sign-off's placement check, final-rtl-eco3)
   * - rtl-eco4-a18
     - 5f6ed17 (function of 8d86b2f) on route-a18's routed database, functional ECO of commit 312fb2e
     - the RTL change as 14 cells with a repeater halfway along each long ECO wire and one on a 90 um base wire, hold repair in shift mode (262 buffers), every signal net routed again from its guides, 854 threshold-voltage swaps (53 of them registers), final database; whole sign-off run with ``--record`` (``rtl-eco-a18.rst``)
     - 147,670 after synthesis of 8d86b2f; 469,041 instances with filler
     - 42,412
     - -115.2 at SS before the swap round on sign-off's parasitics (229 endpoints); -29.6 at SS after it (30 endpoints, all in the inbound buffer; final-rtl-eco4)
     - -0.322 ns after the swap round (sign-off, final-rtl-eco4)
     - func +20.0 at SS, +6.0 at FF; shift +0.7 at SS (sign-off, final-rtl-eco4)
     - not applicable
     - 0 router violations after 2 h 43 min 26 s (peak 42.4 GB)
     - passes sign-off's placement check (final-rtl-eco4)
   * - a19
     - 5f6ed17 (function of 8d86b2f) from synthesis, flow of commit 81028f3 with the balanced clock tree of 1620e6e
     - synthesis to the detailed route, not finished or signed off (``a19.rst``)
     - 148,741 after synthesis
     - 42,489
     - -218.9 to -1.2 on the tree (1 endpoint, ``scan_out[14]``); -70.0 at global route after its repair (-121.5 before it; -23.7 in the repair's own count)
     - -34.7 ns at global route (1,822 endpoints)
     - +10.0 on the tree; shift-mode hold -48.8 (36 endpoints) to +10.0; +8.6 at global route (810 hold buffers)
     - 0 at global route
     - 0 router violations after 2 h 47 min 57 s (peak 43.1 GB)
     - 49.7%
   * - b0-a6
     - route-a6's final database, B0 ECO of commit f367f5d
     - B0 ECO session with sign-off's parasitics of route-a6 (pins moved, global port paths repaired); detailed route stopped at about 38 GB
     - 350 cells added, 41 resized or swapped, 1 moved
     - not measured
     - -10.7 on the global port paths in the ECO session (1 endpoint), not signed off; -153.5 on the whole block, route-a6's own
     - not measured
     - -6.4 on the global port paths at FF in the ECO session (10 endpoints)
     - not run
     - not run
     - not measured

Records: ``place-a0.rst`` (placement of the trial netlist and the layout
picture), ``workload-tracker-size.rst`` (tracker size and inbound queues),
``mutants-1.rst`` (the first mutant run), ``a1.rst`` (the first pass through
the clock tree and routing on the 364 x 300 um outline),
``cts-study-1.rst`` (four trial trees and the diagnosis of the first one),
``cts-study-2.rst`` (one register tree with the clock gates hung on it),
``cts-study-3.rst`` (the scripted H-tree of ``flow/cts_tree.tcl`` on the frozen
RTL), ``cts-study-4.rst`` (the clock slew of that tree and a timing repair
on it), ``cts-study-5.rst`` (trees with a stage fewer below the region
buffer, and the gated nets cut by load), ``cts-study-6.rst`` (where route-a6's
clock time went, and the tree with cloned clock gates and a BUFx12f trunk) and
``a2.rst`` (the first pass of the
frozen RTL to GDS and its whole sign-off run, with excerpts of its output in
``a2-signoff.txt`` and of its report in ``a2-report.txt``). ``a3.rst`` is the
pass with the scripted tree and timing repair, with the output of its sign-off
checks in ``a3-signoff.txt``. ``route-study.rst`` maps the first detailed-route
iteration's markers by region, layer and cell, answers the routability
questions with data, and records the runs that followed from it (cts-a5 to
route-a6).
``views-a6.rst`` tries the hand-off views and their check on the database of
route-a6, and ``eco-a6.rst`` records the closing ECO on that database.
``route-a7.rst`` takes the RTL frozen at 8f5e348 to global route, and
``route-a8.rst`` the RTL frozen at 4fcd1e5 with the tree of clock tree study 6,
``route-a9.rst`` the RTL frozen at daeb463 through placement and tree, and
``route-a10.rst`` the same RTL through global route with repair on its
parasitics and into the detailed route, and ``route-a11.rst`` maps what that
route's violations touch (the clock tree's double-width nets, the grid's via
stacks) and records a global route with layer adjustments by layer;
``route-a12.rst`` is the route with the clock trunk rule at default width,
``signoff-a12.rst`` the whole sign-off run of its routed database before the
closing ECO, and ``eco-a12.rst`` the closing ECO on it. ``route-a13.rst``
is the route of the tracker queue fix with the grid ends, the notch keep-out
rows and the setup margin at global route, to no router violation,
and ``ir-a13.rst`` the ir check of its routed database with the grid ends;
``eco-a13.rst`` is the closing ECO on that database and the sign-off checks
of its final database (run final-a13), and ``detours-a13.rst`` the nets that
its route lengthened, a second route of them and the cause of the V1.S.2
markers. ``route-a14.rst`` is the next run from an empty build folder, with
the V1 keep-out, shift-mode hold at the tree and a slew margin at global
route. ``route-a15.rst`` lays out the four RTL repairs of staging, the
inbound read and the AHB slave in runs a15 to a18, with the area and timing
of the repairs between them, and ``final-a18.rst`` takes run a18 through the
detailed route, the swap round and the whole sign-off run of its final
database (final-a18).
``rtl-eco-a18.rst`` makes the inbound read-room change of 8d86b2f on
route-a18's routed database by a functional ECO (rtl-eco-a18, whose route
of the changed nets stopped, then rtl-eco2-a18 with every signal net routed
again and the sign-off checks of its routed database, runs
routed-rtl-eco-a18 and routed-rtl-eco-a18-b), records the cause and fix
of the swap round's open nets, and gives rtl-eco3-a18 with the ECO's gates
beside their inputs' drivers, its swap round and the sign-off checks of its
routed and final databases (runs routed-rtl-eco3 and final-rtl-eco3), and
rtl-eco4-a18 with repeaters on the long wires, the registers of failing
paths in the swap round and the whole sign-off run of its final database
(final-rtl-eco4).
``a19.rst`` lays out the current RTL from synthesis with the balanced clock
tree, through global route and the detailed route.
``b0-a6.rst`` tries the B0 ECO on route-a6's database.
``signoff.csv`` holds the figures that the whole run of a2 recorded
(``signoff run --record`` writes it).
