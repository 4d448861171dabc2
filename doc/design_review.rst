Bluebell-RB design review
=========================

The architecture plan was reviewed before design work by reviewers who had only
the requirements and the plan. Each finding below has its failing case, its
severity, the fix now in the specification (Bluebell-RB specification) or the
reason for none, and the test or run that covers it. Rows R1 to R12 come from
that review, and rows R13 to R24 were found while the specification was written,
by working its cases and budgets through step by step. Rows R25 to R31 come from
counterexamples of the protocol models and from bench failures, and each of them
changed the design. Rows R32 to R37 come from a second review of the plan, which
worked its cases through by hand. Only the cases that held for the plan are
listed. Row R38 comes from a counterexample of the message model once reads
took a line slot at their first ``FILL`` flit. Rows R39 to R45 come from a
review of the changed plan (line slots taken at a read's first flit and
back-invalidation records), by a reviewer who had only the requirements and
the plan.

You start a bench run with ``+test=NAME``, and ``test=case`` reads the scenario
``tests/cases/NAME.case`` given by ``+case=NAME``. ``make model`` checks
``model/messages.m`` and ``model/pipeline.m``.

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
     - The bank keeps each victim for four cycles after the compare and
       replays every lookup of it, until the back-invalidation entry is
       visible to the match. The plan's two cycles were too few.
     - ``test=case +case=r2_snoop_victim``, ``model/pipeline.m``
   * - R3
     - A ``CE`` that circulated reached the bridge after the same core's next
       ``RD`` of the line and cleared the bit the fill had set. A writeback's
       second flit was staged without its address.
     - serious
     - Each core tag owns a tracker entry, so cluster requests never circulate
       and stay in order. The ``WB`` request goes first, and each flit carries
       its half and transaction number.
     - ``model/messages.m``, ``test=staging`` (flits in reverse order with the
       slots full)
   * - R4
     - Reads filled every tracker entry. The first fill into a full set needed
       an entry for its back-invalidation, none could free, and the bridge
       stopped.
     - serious
     - Entries 0 and 1 serve snoop hits and 2 to 7 back-invalidations (two
       until R32). They free on core answers alone.
     - ``test=full_filter``, ``model/messages.m``, ``model/pipeline.m``
   * - R5
     - The tracker was sized for a 16-cycle home. At 36 cycles, 32 entries
       carried 77% of the workload.
     - serious
     - The bench's home answers in 36 cycles, writebacks are posted, and the
       specification derives the count (see R13).
     - ``test=workload``
   * - R6
     - Fill Y into a full set chose the way of fill X, whose data had not yet
       reached core 1. The ``BINV`` overtook the data, and core 1 installed a
       line that the filter no longer tracked.
     - serious
     - Each lookup carries a busy-way mask, and a read keeps its entry until
       its last flit is granted (see R14).
     - ``test=case +case=r6_two_fills``, ``model/pipeline.m``
   * - R7
     - ``rst_n`` asserted for this bridge alone cleared its port flops and
       deleted other stops' traffic.
     - serious
     - None in the design. ``rst_n`` is the reset of the whole ring domain,
       with every stop and the cluster's caches, and the AHB side keeps
       running.
     - ``test=ring_reset``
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
     - scan shift simulation through every chain (planned, after stitching)
   * - R10
     - A 30 um corridor gave about 758 usable tracks for 904 global wires, and
       spread ``cr_`` pins sent 1,090 bits east along a second strip.
     - serious
     - Corridor 45 um (1,136 usable tracks), ``cr_`` pins under the hub,
       first-cut outline 320 x 255 um.
     - placement run record ``runs/place-a0.rst`` (overflow, congestion)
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
     - clock-tree run (planned)
   * - R13
     - A tag is bound to its entry for its whole round trip, which the
       workload run measures at 64 cycles for a read and 19 for a writeback.
       The bridge carries 701 flits per 1,000 cycles with 28 tags (*T* = 32)
       948 with 40 tags (*T* = 44) and 963 with 44 (*T* = 48), against 990.
       At 48 entries every read tag is open, so the 32 read tags cap reads,
       and ``FILL`` flits that met a full two-entry ejection queue
       circulated 33 cycles.
     - serious
     - ``TRACKER_ENTRIES`` = 48 (*K* = 11) and four-entry inbound ejection
       queues, 988 per 1,000 cycles. Not yet met: a read's buffer slot
       is fixed by its tag, which caps reads at 32 in flight; the slot is to
       be taken when the first ``FILL`` flit arrives. R32 later moved one
       writeback tag per core to back-invalidations (*K* = 10, 964).
     - ``test=workload``
   * - R14
     - Fills F1 and F2 to one full set reach cycle 2 in consecutive cycles. F2's
       busy-way mask is formed before F1's way is recorded, so F2 may evict
       the way F1 has just filled, which is R6's failure again.
     - serious
     - A FILL stalls in cycle 2 while another FILL to the same bank and set is
       in cycles 3 to 6, so the first way is in the mask before the second
       chooses a victim.
     - ``test=case +case=r6_two_fills`` (second fill 1 to 8 cycles after the
       first). ``model/pipeline.m`` checks a history of filled ways instead.
   * - R15
     - A ``SNP`` hits line L and removes it. A read of L whose first flit
       arrived one cycle after the snoop's match has its fill lookup compared
       two cycles later, misses and allocates L before the snoop entry ends.
     - minor
     - The bank also keeps lines removed by snoop hits for four cycles, so
       the fill replays and then waits for the snoop entry.
     - ``test=full_filter`` (random traffic only)
   * - R16
     - Staging reserved a pair for each writeback request. Core 1 has four
       writebacks holding all pairs and has not yet sent their flits. Core 0's
       flits without a pair fill every slot of the counterclockwise data lane
       and circulate. Core 1 can never inject, and no pair ever frees.
     - serious
     - No slot is reserved. A flit whose entry expects data takes any free
       slot, two per cycle at most, and circulates when none is free. Full
       slots drain to the global ring whatever the cluster ring does.
     - ``test=staging``
   * - R17
     - Core 0 sends ``CE`` for A and then ``RD`` for A. If the home answers
       before the ``CE``'s CLEAR has reached the bank, the fill sets core 0's bit
       and the late CLEAR clears it. A later ``SNP`` for A misses.
     - serious
     - A FILL stalls while an entry of the same line waits for its CLEAR.
     - ``model/messages.m``, ``model/pipeline.m``, ``test=full_filter``
   * - R18
     - Synthesis at 32 entries gives 102,109 cells and 37,102 um\ :sup:`2`
       with the macros, against an estimate of about 50,000 cells, and the
       banks take about 46,000 of them. Placed on the first cut, the design
       fills 61% of the L-shaped core, with a worst setup slack of -18 ps
       (TNS -364 ps) at SS.
     - serious
     - The outline is resized at RTL freeze to 48% (a core of about
       87,900 um\ :sup:`2` for this netlist), with bank channels from the
       synthesized bank area. The cell count stays above the ceiling of
       100,000.
     - ``runs/place-a0.rst``
   * - R19
     - If the via stacks from the M2 rails to the M5 straps block two M4
       tracks at each rail, the 45 um corridor gives 884 usable tracks for
       904 wires.
     - minor
     - M6 over row 2, which the macros leave free, adds about 340 usable
       tracks beyond the row's own buses.
     - ``runs/place-a0.rst`` (overflow in the corridor)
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
     - A domain leaves reset on the second edge of its clock after its pin
       rises. The first access or message after a reset is the one driven in
       the cycle after that edge.
     - ``test=ahb_reset``, ``test=ring_reset``
   * - R22
     - A core sends ``WB`` and its first ``WBDAT`` in the same cycle on two
       lanes. The flit finds no open writeback and is dropped with code 4, and
       the writeback waits forever for it.
     - serious
     - A core sends each ``WBDAT`` in a later cycle than its ``WB``, and
       ``data_expected`` covers a ``WB`` from the cycle in which it is in the
       request register.
     - ``test=workload`` (flits one cycle after the ``WB``), ``test=staging``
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
   * - R25
     - Core 1 writes back modified A. The CLEAR of A runs while the ``WB``
       request still waits for the global request lane. ``SNP`` A misses, and
       its ``SRSP`` with hit 0 reaches the home first, which serves old data.
     - serious
     - A SNOOP lookup stalls on every writeback entry of its line whose ``WB``
       request the global ring has not yet granted.
     - ``model/messages.m``, ``test=full_filter``
   * - R26
     - Core 0 sends ``WB`` A and answers ``SINV`` A with ``SACK`` dirty 0 in
       the same or the next cycle. The ``SACK`` is taken at ejection and the
       ``WB`` a cycle later, so the snoop entry sends ``SRSP`` with hit 1 and
       dirty 0 ahead of the ``WB``, and the home serves old data.
     - serious
     - A snoop entry holds its ``SRSP`` while a ``WB`` of its line is in the
       request register or not yet granted. The compare uses line bits 15:0,
       so a false match only delays the ``SRSP``.
     - ``model/messages.m``, ``test=full_filter``
   * - R27
     - Both flits of a writeback are granted while its ``WB`` request still
       waits for the request lane. The ``WBACK`` frees the tag, the core writes
       back again on it, and the home holds two writebacks with one entry
       number.
     - serious
     - The ``WBACK`` goes to the core only after the ``WB`` request has been
       granted.
     - ``model/messages.m``, every bench run (the homes count writebacks
       that share a number)
   * - R28
     - The inbound ejection queue is full and refuses a ``FILL`` flit of A,
       which circulates. The home's later ``SNP`` A finds no arrived data and
       misses, and the core then installs A, which the filter does not track.
     - serious
     - A refused ``FILL`` flit marks its read as seen, so a SNOOP of the line
       stalls as if the data had arrived.
     - ``test=case +case=snoop_fill`` for accepted flits. No run forces a
       refused flit ahead of its snoop.
   * - R29
     - A home sends ``SNP`` A while its ``FILL`` of A to this bridge is still
       on the ring. The snoop arrives first, misses, and the core installs A
       after another cluster has written it.
     - serious
     - None in the design. A home injects ``SNP`` for a line no earlier than
       the first ``FILL`` flit of each read of that line from this bridge that
       it answered before the snoop (integration rule). The home needs no
       acknowledgement for this, because both messages go the same way round
       and arrive in the order of injection.
     - ``model/messages.m``, ``test=case +case=snoop_fill``
   * - R30
     - A home takes an ``SRSP`` for A before an earlier ``WB`` of A from the
       same bridge, or sends a second ``SNP`` A before the first one's
       ``SRSP``, and serves old data.
     - serious
     - None in the design. A home takes every bridge message on arrival and
       serializes its snoops per line (integration rule).
     - ``model/messages.m``, the bench's home agents
   * - R31
     - A core lets the last ``FILL`` flit of A circulate and receives ``BINV``
       A first. It answers clean, then installs A, which the filter no longer
       holds.
     - serious
     - None in the design. A core takes every bridge message on arrival
       (integration rule).
     - ``model/messages.m``, ``test=case +case=r6_two_fills`` (the bench core
       checks that no invalidation falls between the halves of its fill)
   * - R32
     - Once the four L2 caches are full, about 45% of fills find their set
       full, 0.22 back-invalidations per cycle at 0.5 fills per cycle. Each
       holds its entry about 12 cycles, so 2.7 entries are busy on average and
       two hold fills to about 0.37 per cycle. The workload run measures a
       filter that is far from full and does not see it.
     - serious
     - Six back-invalidation entries (2 to 7), so entries 0 to 7 are reserved
       and *K* falls to 10 at *T* = 48. The workload run drops from 988 to 964
       flits per 1,000 cycles, which is the lost writeback tag.
     - ``test=full_caches``: from full caches, 197 inbound flits per 1,000
       cycles with two entries and 603 with six, against 990, so the case is
       still open (listed in ``signoff/pending``). Nearly every fill evicts a
       line there, not 45%. ``test=full_filter`` for function.
   * - R33
     - A fill evicts V, dirty in core 0, at its compare in cycle 5, and the
       plan drops the pending victim in cycle 6, when V's back-invalidation
       entry is written. The match sees that entry only from cycle 7, so a
       ``SNP`` of V matched in cycles 4 to 6 compares in cycles 7 to 9, sees
       the fill's row through the bypass, and misses.
     - serious
     - None needed beyond R2. Worked against the RTL, the removed-line history
       holds V for compares in cycles 6 to 9 of the fill, and a lookup matched
       from cycle 7 on stalls on the new entry.
     - ``test=case +case=r2_snoop_victim`` (the snoop arrives from four cycles
       before to eight cycles after the fill data), ``review2_victim_snoop``
       (23 offsets, dirty and shared clean victims)
   * - R34
     - A fill evicts V while core 0 holds it dirty. In the plan the
       back-invalidation ends on ``SACK`` answers alone, and the data has no
       path but an ordinary writeback. If the core writes back first, the
       ``WB`` matches V's entry and stalls while that entry waits for the
       ``SACK``. If it answers first, V leaves the filter and the tracker while
       the only good copy is still in the core.
     - serious
     - None needed beyond the design as it stands. A core that answers dirty
       sends its flits with the ``BINV`` number through free staging slots,
       and the entry sends ``WB`` itself and ends only once the ``WB`` and both
       flits are on the ring, with snoops of V stalled until then. A cluster
       request never stalls, so an ordinary ``WB`` sent before the ``SACK``
       goes ahead, and the ``SACK`` then answers clean.
     - ``test=case +case=ce_binv`` (a writeback crossing the ``BINV``),
       ``review2_dirty_backinv`` (the core writes back before it answers),
       ``test=full_filter``, ``model/messages.m``
   * - R35
     - A writeback request that finds the home's queue full circulates, and
       another core's later ``RD`` of the line reaches the home first and gets
       old data. A ``FILL`` flit that circulates past its core lets a later
       ``SINV`` of the line arrive first.
     - serious
     - None in the design. Homes and cores take every bridge message on
       arrival (R30, R31), so one direction delivers in injection order. A
       home serves no read and finishes no snoop of a line until the flits of
       every ``WB`` of it that it has taken are in, and it snoops the bridge
       for a ``RD`` of a line that it records the bridge as holding unique
       (integration rules).
     - ``model/messages.m`` (rules ``SRSP_AFTER_WB`` and
       ``SINV_AFTER_FILL``), ``review2_writeback_order``. The scenario
       ``review2_refused_messages`` breaks the rule and fails, which shows that
       the rule carries the ordering; it is not in the run list.
   * - R36
     - Staging slots reserved by writeback requests fill up before their
       flits arrive, other flits circulate and fill the cluster data lane, and
       the core that holds the reservations can no longer inject.
     - serious
     - None needed beyond R16. No slot is reserved, and full slots drain to
       the global ring whatever the cluster ring does.
     - ``test=staging``, ``review2_writeback_flits``
   * - R37
     - Clusters X and Y share A and both ask for it unique. The home serves
       Y's read first and snoops X, where the snoop matches X's open read of A
       and waits for its last fill flit. The home cannot serve X's read before
       Y's is done, which needs X's answer, so both clusters hang.
     - serious
     - None needed. A snoop stalls only on a read whose data has arrived or
       been refused, so it passes a read that still waits for data and is
       answered from the filter. R29 keeps the home from snooping ahead of a
       fill it has sent.
     - ``review2_snoop_open_read`` (a home that holds the bridge's read until
       its own snoop is answered, 12 arrival times, hit and miss)
   * - R38
     - Core 1 reads A, and all 32 line slots are busy, so the first ``FILL``
       flit of A is refused and goes round the ring. The home's ``SNP`` of A,
       sent behind the flit, reaches the bridge first, misses, and is answered
       hit 0. The flit comes back and core 1 installs A, which the home counts
       as absent from the cluster.
     - serious
     - None needed beyond R28. The inbound buffer reports every refused first
       flit, whether for want of a slot or for a full ejection queue, and a
       ``SNOOP`` stalls on a read whose first flit was accepted or refused.
     - ``test=case +case=snoop_refused_fill`` (the first flit is refused by a
       full ejection queue, since after R40 no flit is refused for want of a
       slot, and the ``SNP`` arrives behind it), ``model/messages.m`` (rule
       ``REFUSED_FILL_STALLS_SNOOP``)
   * - R39
     - Record 48 holds dirty victim X. Both flits are granted and the record
       frees while its ``WB`` still waits in the request injection queue. A
       ``SNP`` of X stalled on the record then misses and its ``SRSP``, on the
       free acknowledge lane, reaches the home ahead of the ``WB``. Reusing
       record 48 for another dirty line of the same home sends four flits
       numbered 48 before either ``WB``.
     - serious
     - A dirty record ends only when the global ring has granted its ``WB``
       request and both flits, as a writeback entry does. The RTL already
       waited for the grant, and the specification and interface now say
       the same everywhere.
     - ``test=case +case=record_writeback_stall`` (the dirty record's flits
       leave while its ``WB`` waits on a blocked ``gr_wb`` request lane, and a
       ``SNP`` of the victim waits behind it), ``model/messages.m`` (with
       ``RECORD_FREES_AT_WB_GRANT`` false it finds this case)
   * - R40
     - A first ``FILL`` flit refused for want of a line slot circulates. Slots
       wait on fill lookups, lookups on dirty records, records on staging,
       staging on the global data lane, and that lane fills with refused
       first flits from three or more bridges, which deadlocks.
     - serious
     - A read takes one of 32 line-slot credits when its ``RD`` enters the
       injection queue, and returns it when its slot frees. An ``RD`` waits
       in its entry while fewer than two credits are free. No flit is refused
       for want of a slot, and the slot test left the ready.
     - Deadlock argument in the specification, section Reserved entries and
       deadlock. ``test=capacity`` holds more than 32 reads and expects 31
       ``RD`` to leave from one direction (31 or 32 from both), the rest to
       wait, every first flit to be taken and none refused;
       ``model/pipeline.m`` holds the credit pool.
   * - R41
     - With all slots busy, eastbound first flits keep taking each freed slot
       while a refused westbound first flit circulates, and a ``SNP`` of its
       line stalls without bound.
     - moderate
     - None needed. No first flit is refused for want of a slot after R40,
       and credits are taken only with two free, so neither direction has
       priority.
     - ``test=capacity`` (no first flit refused).
   * - R42
     - A record's 17-cycle life assumes cores that answer a ``BINV`` at once.
       At 21 cycles 2.7% of evictions find no record, above the 1% stall
       budget.
     - moderate
     - The specification states that the record count assumes cores that
       answer within 3 cycles, gives the loss at longer answer times, and
       keeps 16 records. Eighteen is the most that separate numbering allows
       and still loses 1.8% at 23 cycles.
     - ``test=full_caches``, whose second window has every core answer
       ``SINV`` and ``BINV`` 4 cycles late (651 lookups per 1,000 cycles
       against 642, at most 11 records busy).
   * - R43
     - ``SNP`` of W waits on a false match with a busy record while the
       home's ``FILL`` of an open read of W arrives. The snoop then waits for
       the read and hits, where it would otherwise have missed, but the
       interface said only the delay could be seen.
     - moderate
     - The interface states that a snoop's outcome follows the state when
       its lookup is finally taken, that a ``FILL`` arriving during any stall
       orders the read first, and that the home must accept either outcome.
     - ``test=capacity``, records episode: the ``SNP`` stalls on a record
       with the same line bits 23:8 while the read's ``FILL`` arrives, and
       must then hit.
   * - R44
     - The protocol models did not cover the records or the line slots.
     - moderate
     - The message model needs records reused at the lowest free number and
       a request lane that can stall, and the pipeline model the credit pool.
     - ``make model``: ``model/messages.m`` has records reused at the lowest
       free number and a request lane that can stall, and
       ``model/pipeline.m`` the credit pool taken at the ``RD``.
   * - R45
     - The record sizing counted 44 ``BINV`` numbers against 28 free ones,
       taking the core tags as 0 to 31, and called 16 the most numbers
       without saying that this holds for one number on both sides.
     - minor
     - Reworded. At the home only 2, 3 and 48 to 63 are free, and 16 holds
       for one number at both the home and the cores.
     - Specification, section Back-invalidation records.
