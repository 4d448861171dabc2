Bluebell-RB design review
=========================

The architecture plan was reviewed before design work by reviewers who had only
the requirements and the plan. Each finding below has its failing case, its
severity, the fix now in doc/spec.rst (or the reason for none), and the test or
run that covers it. Rows R1 to R12 come from that review. Rows R13 to R24 were
found while the specification was written, by working its cases and budgets
through step by step.

Bench runs are started with ``+test=NAME`` and read their scenarios from
tests/cases/. ``make model`` runs the Murphi models.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A writeback carried its 38-bit address in the data flit's header, which
       has about 4 spare bits. With a request per writeback the global side
       needs 2.0 injections per cycle, every grant of a one-grant rule.
     - serious
     - Every transaction starts with a request-lane message. Each direction
       grants two lanes per cycle, round robin.
     - ``test=workload`` (outbound flits), ``test=inject_order``
   * - R2
     - A fill chooses victim V, dirty in core 2, at its cycle 5. A ``SNP`` for
       V matched in the next cycles finds no tracker entry, sees the fill's row
       through the bypass, misses, and the home uses stale data.
     - serious
     - The bank's recent list replays every lookup of a removed line for four
       cycles after the compare, until the back-invalidation entry is visible
       to the match. The plan's two cycles were too few.
     - ``test=races`` (snoop in each cycle of the window),
       ``model/pipeline.m``
   * - R3
     - A ``CE`` that circulated reached the bridge after the same core's next
       ``RD`` of the line and cleared the bit the fill had set. A writeback's
       second flit was staged without its address.
     - serious
     - Each core tag owns a tracker entry, so cluster requests never circulate
       and stay in order. The ``WB`` request goes first, and each flit carries
       its half and transaction number.
     - ``model/messages.m``, ``test=circulation`` (staging full, flits in
       reverse order)
   * - R4
     - Reads filled every tracker entry. The first fill into a full set needed
       an entry for its back-invalidation, none could free, and the bridge
       stopped.
     - serious
     - Entries 0 and 1 serve snoop hits and 2 and 3 back-invalidations. They
       free on core answers alone.
     - ``test=full_filter``, ``model/messages.m``, ``model/pipeline.m``
   * - R5
     - The tracker was sized for a 16-cycle home. At 36 cycles, 32 entries
       carried 77% of the workload.
     - serious
     - The bench's home answers in 36 cycles, writebacks are posted, and the
       specification derives the count (see R13).
     - ``test=workload`` (prints tracker occupancy)
   * - R6
     - Fill Y into a full set chose the way of fill X, whose data had not yet
       reached core 1. The ``BINV`` overtook the data, and core 1 installed a
       line that the filter no longer tracked.
     - serious
     - Each lookup carries a busy-way mask, and a read keeps its entry until
       its last flit is granted (see R14).
     - ``test=races`` (two fills into one full set),
       ``model/pipeline.m``
   * - R7
     - ``rst_n`` asserted for this bridge alone cleared its port flops and
       deleted other stops' traffic.
     - serious
     - None in the design. ``rst_n`` is the reset of the whole ring domain,
       with every stop and the cluster's caches, and the AHB side keeps
       running.
     - ``test=ring_reset`` (mid-traffic, access in the first cycle after)
   * - R8
     - A ``HASH`` write moved lines to other banks while the caches held them,
       so later snoops missed.
     - serious
     - ``HASH`` is written only with no valid entry and an empty tracker.
       Otherwise ERROR and code 1.
     - ``test=registers``
   * - R9
     - Fifteen ring chains and one short AHB chain cannot all lie within 10% of
       each other.
     - minor
     - The 10% rule covers the 15 ring chains only.
     - scan shift simulation through every chain, after stitching
   * - R10
     - A 30 um corridor gave about 758 usable tracks for 904 global wires, and
       spread ``cr_`` pins sent 1,090 bits east along a second strip.
     - serious
     - Corridor 45 um (1,136 usable tracks), ``cr_`` pins under the hub,
       first-cut outline 320 x 255 um.
     - placement run record in runs/ (overflow, congestion)
   * - R11
     - The lookup grant, the tracker allocation and the inbound write port
       each ran at exactly one per cycle, so their queues drifted and flits
       circulated.
     - serious
     - Throughput is defined at saturation, the inbound path takes a second
       flit in the same cycle (queue or cut-through), and injection has two
       grants.
     - ``test=workload``
   * - R12
     - With ``clk`` on the north edge the farthest port flops were about 455 um
       away, for an estimated 320 to 390 ps of insertion against 350 ps.
     - serious
     - ``clk``, ``scan_clk`` and ``rst_n`` enter at the inner corner of the L
       (321 um, estimate 280 to 330 ps).
     - clock-tree run (planned, next stage)
   * - R13
     - A read holds its entry 50 cycles, not 46, and a tag is bound to its
       entry for its whole round trip (58 cycles for a read, 16 for a
       writeback). With 28 cluster entries the bridge carries 0.378 reads and
       writebacks per cycle, 757 flits per 1,000 cycles against 990.
     - serious
     - ``TRACKER_ENTRIES`` = 44 (*K* = 10), the fewest that meet the target.
       The RTL default of 32 falls short.
     - ``test=workload``
   * - R14
     - Fills F1 and F2 to one full set reach cycle 2 in consecutive cycles. F2's
       busy-way mask is formed before F1's way is recorded, so F2 may evict
       the way F1 has just filled, which is R6's failure again.
     - serious
     - The recent list keeps each filled way for four cycles, and a fill
       never evicts it.
     - ``test=races`` (two fills back to back), ``model/pipeline.m``
   * - R15
     - A ``SNP`` hits line L and removes it. A read of L whose first flit
       arrived one cycle after the snoop's match has its fill lookup compared
       two cycles later, misses and allocates L before the snoop entry ends.
     - minor
     - The recent list also keeps lines removed by snoop hits, so the fill
       replays and then waits for the snoop entry.
     - ``test=races``, ``model/pipeline.m``
   * - R16
     - Staging reserved a pair for each writeback request. Core 1 has four
       writebacks holding all pairs and has not yet sent their flits. Core 0's
       unreserved flits fill every slot of the counterclockwise data lane and
       circulate. Core 1 can never inject, and no pair ever frees.
     - serious
     - Writeback flits take any free slot that is not reserved. Only snoop and
       back-invalidation entries reserve a pair, and pair 3 is never
       reserved.
     - ``test=circulation``, ``model/messages.m``
   * - R17
     - Core 0 sends ``CE`` for A and then ``RD`` for A. If the home answers
       before the ``CE``'s CLEAR has reached the bank, the fill sets core 0's bit
       and the late CLEAR clears it. A later ``SNP`` for A misses.
     - serious
     - A FILL stalls while an entry of the same line waits for its CLEAR.
     - ``test=races``, ``model/pipeline.m``
   * - R18
     - One bank's logic is about 1,500 um\ :sup:`2` (hand count), so a pair
       needs 3,000 um\ :sup:`2` in a 24 x 84 um channel of 2,016
       um\ :sup:`2`. The whole design needs about 23,600 um\ :sup:`2` of cells,
       where the first cut holds 10,400 um\ :sup:`2` at 48%.
     - serious
     - The channels (about 55 um) and the outline (about 98,000 um\ :sup:`2`)
       come from the synthesized area at RTL freeze. Row 1 must stay west of
       the notch, and a wider outline moves the farthest flop from the clock
       root, so the insertion estimate is redone with it.
     - placement run record in runs/
   * - R19
     - If the via stacks from the M2 rails to the M5 straps block two M4
       tracks at each rail, the 45 um corridor gives 884 usable tracks for
       904 wires.
     - minor
     - M6 over row 2, which the macros leave free, adds about 340 usable
       tracks beyond the row's own buses.
     - placement run record in runs/ (overflow in the corridor)
   * - R20
     - A global port path designed to 400 ps meets A0 but misses B0's 501 ps
       after uncertainty, setup, register offset, clock derate and the 5%
       derate, which leave 374 ps.
     - minor
     - Every global port path is designed to 360 ps from A0 on.
     - B0 sign-off timing (port budgets)
   * - R21
     - ``hresetn`` rises, and the master starts an access in the next cycle.
       The slave samples it at the first ``hclk`` edge while its synchronized
       reset is still asserted, so the access is lost. Ring messages in the
       first cycle after ``rst_n`` rises are lost alike.
     - minor
     - A reset ends on the second edge after its pin rises. The first access
       or message after a reset is the one driven in the cycle after that
       edge.
     - ``test=ahb_reset``, ``test=ring_reset``
   * - R22
     - A core sends ``WB`` and its first ``WBDAT`` in the same cycle on two
       lanes. The flit finds no open writeback and is dropped with code 4, and
       the writeback waits forever for it.
     - serious
     - ``data_expected`` is also set in the cycle in which the ``WB`` is
       ejected.
     - ``test=races``
   * - R23
     - With an odd ``strap_stop_id``, a line whose home is this stop is sent
       around the whole ring to the bridge itself, dropped with code 4, and
       the read never completes.
     - minor
     - None in the design. Bridges sit on even stops, as an integration rule.
     - none (integration rule)
   * - R24
     - A bench run with the platform's model of ``fakeram7_256x256`` ORs each
       written row into the old one, so a CLEAR or a snoop hit never clears a
       bit.
     - minor
     - The bench uses a corrected model of the macro.
     - every bench run
