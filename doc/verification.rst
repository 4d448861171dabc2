Bluebell-RB verification
========================

The top-level testbench, ``bluebell_tb``, checks ``bluebell_rb`` at its ports
against the interface specification. It stands the design once, as ``dut``,
with its default parameters, and surrounds it with the rest of both rings: four
cores with cache models on the cluster ring, 31 other stops on the global ring
with a home agent on every odd stop, and an AHB-Lite master. A reference model in SystemVerilog follows every message
that crosses the ports and stops the run at the first disagreement. The bench
uses no DPI, writes no file and reaches no signal inside ``dut``.

The bench cannot read the design's parameter, so ``tb/bench_pkg.sv`` repeats
it as ``TRACKER_ENTRIES`` (48), and the two must agree. Every per-tag array and
loop is sized by ``TAGS_PER_CORE`` (*K* = (``TRACKER_ENTRIES`` - 4) / 4, 11 at
48 entries), and every tag may carry a read. The package also holds the two
snoop entries (``SINV`` numbers 32 and 33), the four entries below the first
cluster entry, the 16 back-invalidation records (numbers 48 to 63) and the 32
line slots of the inbound buffer, none of which change with *K*. The bench works for any *K* from 5 to 11 (24 to 48 entries)
and fails a run outside that range.

Running the bench
-----------------

The bench is run by the sign-off command from the project's root::

   signoff run signoff/bluebell_rb.toml --only design,bench

You can also build it with Verilator alone. List ``rtl/bluebell_pkg.sv``
first, then the other RTL files and the SRAM and clock-gate models, then the
bench files in this order: ``tb/bench_pkg.sv``, ``tb/ring_segment.sv``,
``tb/port_monitor.sv``, ``tb/reference_model.sv``, ``tb/core_agent.sv``,
``tb/home_agent.sv``, ``tb/bench_env.sv``, ``tb/scenario_runner.sv`` and
``tb/bluebell_tb.sv``::

   verilator --binary --timing --timescale 1ns/1ps --top-module bluebell_tb FILES
   obj_dir/Vbluebell_tb +test=workload +period_ns=1.111

Run the simulation from the project's root, because the race runs read their
scenarios from ``tests/cases``. The last line of a run is ``BENCH PASS``, or
``BENCH FAIL`` with the number of errors and the first of them. The first 20
errors are printed as they happen, with the cycle.

.. list-table:: Plusargs
   :header-rows: 1

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - The run, from the table below (default ``workload``)
   * - ``+case=NAME``
     - The scenario ``tests/cases/NAME.case`` for ``+test=case``, or several
       names with commas between them, run one after the other
   * - ``+period_ns=P``
     - Ring clock period in ns (default 1.111); ``hclk`` is 5.0 ns and
       ``scan_clk`` 10 ns
   * - ``+flit_gap=N``
     - Cycles between a core's ``WB`` and its first ``WBDAT`` in the workload
       (default 1)
   * - ``+trace_from=A +trace_to=B``
     - Print every valid slot at the ring ports from cycle A to cycle B

Surroundings
------------

The bridge takes two cycles: a message driven on an input port in cycle *n*
must be on the matching output port in cycle *n* + 2 (the next cycle but one).
On the cluster ring every hop costs two cycles, a link register and the stop's
register, as in the throughput model of the specification, so a message that
comes round reaches the bridge again 11 cycles after it left. The global ring
has its full 32 stops, but each hop costs one cycle instead of the chip's two,
so that every home can answer at exactly 36 cycles. A message that comes round
the global ring reaches the bridge again 33 cycles after it left.

.. list-table:: Bench stops
   :header-rows: 1

   * - Stop
     - Behaviour
   * - Cores 0 to 3
     - Tags 0 to *K* - 1, each taken lowest first for any request. Each core
       sends ``RD``, ``WB`` with
       its two ``WBDAT`` flits (the flits only after the ``WB`` has left,
       halves in random or reverse order) and ``CE``, installs a line when
       both ``FILL`` halves are in, and answers ``SINV`` and ``BINV`` with ``SACK`` and, when it
       held the line dirty, both halves.
   * - Home agents (odd stops)
     - Answer a ``RD`` with two ``FILL`` flits, both on the home's own way
       round, whose first half is on ``gr_*_in`` 36 cycles after the ``RD``
       was on ``gr_*_out``, when the ring is free. They grant unique when no
       other core holds or reads the line, check every writeback and snoop
       response, and send ``SNP`` in the runs that need them, never while
       their ``FILL`` of that line is still on the ring. A home numbers its
       snoops 48 to 63, the numbers of the bridge's records, and tells snoop
       data from writeback data by data header bit 22 alone.
   * - Every stop
     - Also sources and sinks filler messages (opcode 15) that cross the
       bridge on lanes chosen by the run, to load the pass-through paths.

Data are a function of line and version. Word 0 of each half is the version,
words 1 and 2 hold the line address and the half, and words 3 to 7 are a hash
of all three, so any misplaced or stale flit is caught. Every write in a core
makes a new version, and a home stores the version that each writeback or
dirty snoop brings.

The bridge sits at global stop 6, so its home agents lie 1 to 15 stops away
and no message of the bridge meets the tie at 16 stops.

The bench's stops are reset with ``rst_n`` and leave reset with the ring
domain, on the second rising edge of ``clk`` after ``rst_n`` rises. The first
cycle after that edge is the first in which they drive messages.

What is checked
---------------

.. list-table::
   :header-rows: 1

   * - Area
     - Check
   * - Pass-through
     - Every message for another stop is on the matching output exactly two
       cycles after it was driven, unchanged. An output slot that does not
       pass a message carries an injection from the bridge or nothing. No more
       than two injections leave one direction in a cycle. Fillers reach their
       stops intact.
   * - Reset
     - While ``rst_n`` is low every output valid is low. Messages pass from the
       first cycle after the ring domain leaves reset. Nothing is taken in the
       256 cycles of the filter clear, and nothing is injected before the first
       message is taken. Cluster requests never circulate once the filter is
       cleared.
   * - Routing
     - Global messages go the shorter way with ties eastbound, cluster messages
       go clockwise to cores 0 and 1 and counterclockwise to cores 2 and 3,
       ``RD`` and ``WB`` go to the line's home and snoop data and ``SRSP`` to
       the snooping home. Reserved bits are sent as zero.
   * - Transactions
     - A forwarded ``RD`` or ``WB`` carries entry 4 + core x *K* + tag of an
       open request for that line. ``FILL`` data and unique bit reach the core
       as the home sent them. ``WBACK`` follows both flits, ``CEACK`` follows
       the ``CE``. A home receives exactly two halves of the core's latest
       version for each writeback. Data header bit 22 is set on every flit to
       a home that carries a ``SNP``'s number and on no other.
   * - Line slots
     - The bridge never sends an ``RD`` while 36 or more reads have had their
       ``RD`` on ``gr_*_out`` and not yet their second flit on ``cr_*_out``.
       The margin of four over the 32 slot credits covers flits that have left
       their slot and are not yet on the port. ``test=capacity`` checks the
       exact counts and that no first flit is refused.
   * - Back-invalidation records
     - ``BINV`` carries a number from 48 to 63, and a number is not used for
       a second line before every core has answered the first and, for a
       dirty line, its ``WB`` and both flits are on ``gr_*_out``. A ``WB`` and
       its flits with a record's number go to the victim's home with the data
       of the core that answered dirty. A fill whose first flit was taken
       after the first ``BINV`` of a record, and whose line has the record's
       line bits 23:8, must not send its second flit before that record's
       last ``SACK`` is in. The same holds for a ``SNP`` taken after the first
       ``BINV`` and its ``SRSP``.
   * - Filter inclusion
     - A ``SNP`` must send ``SINV`` to every core that had the line before the
       snoop was taken, and to a core whose ``FILL`` data reached the bridge
       first. ``SINV`` or ``BINV`` go only to cores that may still be present.
       No core gets an invalidation between the two halves of its own fill.
       A core that a hitting snoop passes over cannot finish a fill of that
       line before the last ``SACK`` of the snoop is in, because the fill's
       lookup waits for the snoop's entry. ``SRSP`` follows every ``SACK``
       and both dirty halves, and its hit and dirty bits match them. A ``BINV`` reaches every core that holds the
       victim. A home has the newest dirty data when an ``SRSP`` reaches it.
       Forty cycles after a fill, no set owes more than eight lines.
   * - Data
     - When an ``SRSP`` reaches its home, the home holds every version of the
       line that a core wrote before the bridge took the ``SNP``, or has a
       ``WB`` request of the line whose flits are still on their way. A home
       answers a ``RD`` with no older version than the newest one whose
       transfer the bridge had finished before the core sent the ``RD``: a
       ``WB`` whose ``WBACK`` had reached the core, dirty snoop data whose
       ``SRSP`` had left, or a dirty back-invalidation whose ``WB`` and both
       flits had left. Once traffic has ended, the newest version of every
       line that a core wrote is in a core or at the line's home.
   * - Progress
     - A run fails when core transactions or snoops are open and the bridge
       has taken or sent nothing for 3,000 cycles. A scenario fails when it
       does not settle within 3,000 cycles, or waits more than 2,000 cycles
       for an ``SRSP`` or for a core's tag to close.
   * - Quiet bridge
     - With no traffic, ``STATUS`` counts exactly the lines that the cores
       hold, the tracker is empty and no error is logged. Snooping every held
       line then sends ``SINV`` to exactly its holders, and the filter ends
       empty. ``COUNTER0``, ``1``, ``2``, ``4``, ``5``, ``6`` and ``7`` equal
       the bench's own counts. Completed lookups are counted as one per fill,
       ``WB``, ``CE`` and snoop.
   * - Registers
     - Reset values, read-only and unmapped offsets, the ``HASH`` write rule,
       the error log with its code, count, saturation and detail, counters
       stopped, running and cleared, and ERROR responses in two cycles.
   * - Dropped messages
     - A cluster message that no core may send is dropped, answered with
       nothing and logged with code 4 and its header, one error each: a
       ``RD`` on a tag of *K* or more, a request lane message with another
       opcode, a request on the wrong direction for its core, a ``WBDAT``
       with a tag, ``SINV`` number or record number that has nothing open, a
       ``WBDAT`` with a number that is none of these, and a request on a tag
       that is open. The open transaction then ends normally.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``test=workload``
     - Saturates the bridge for 6,000 cycles with reads of uniformly random
       lines and writebacks, in equal numbers, with fillers on the lanes that
       the bridge does not inject. A core reopens every tag in the cycle that
       it closes. A free tag writes back the oldest held line while the core
       holds more than four lines and reads a new line otherwise. Prints the
       throughput figures and those of the line slots and records, then
       drains.
   * - ``test=latency``
     - Sixteen single reads on an idle bridge, four from each core, toward
       both directions. Fails above 8 cycles.
   * - ``test=ring_reset``
     - Random traffic with snoops and fillers, then ``rst_n`` alone during an
       AHB read of a ring-domain register. Checks ERROR during the reset,
       fillers on the inputs from the first cycle after the reset ends, the
       same clear time as at power-up, a ``SNP`` and a ``CE`` taken in the
       first cycle after the clear, a ``STATUS`` read starting in the first
       ``hclk`` cycle after the clear, and reset register values. Then drops
       ``rst_n`` at 14 ``hclk`` offsets into a ``CONTROL`` write and read, and
       checks that no access is cut off, that an OKAY read sees the write and
       that ``CONTROL`` returns to its reset value.
   * - ``test=ahb_reset``
     - Random ring traffic while ``hresetn`` alone is asserted eight times in
       the address or data phase of reads and writes. The access in the first
       ``hclk`` cycle after each release must complete with the right data,
       and ring-domain registers keep their values.
   * - ``test=registers``
     - Every register rule of the interface specification, including error
       codes 1 to 5 and the saturation of the error count. Sends the dropped
       messages from every core, the ``WBDAT`` flits on every tag, ``SINV``
       and record number and on a third of the other numbers, and the reused
       tags on every tag. For the reused tags every tag holds a read whose home
       holds the answer, so 31 ``RD`` messages leave and the rest wait for a
       credit. The homes answer those as they arrive. Code 5 is also checked after a ``CE``
       that leaves two cores sharing the line, in every way of every bank.
       From the homes on both sides it sends an ``RD``, an ``SINV`` and an
       ``SRSP``, which no home sends to the bridge, and five data flits that
       match no open read, and checks code 4 and ``ERROR_INFO``.
   * - ``test=ahb_select``
     - Runs after ``test=registers`` from its own reset
       (``+test=registers,ahb_select``). Drives the AHB bus directly with
       address phases that the slave must not sample, each a write of the
       complement of ``HASH`` to ``HASH``. These are ``IDLE`` and ``BUSY``
       with ``ahb_hsel`` high (also as a write's wait states end), ``NONSEQ``
       and ``SEQ`` writes with ``ahb_hsel`` low (also to ``CONTROL``), and a
       ``NONSEQ`` write with ``ahb_hsel`` high held for four cycles in which
       another slave holds the bus ``ahb_hready`` low. The bench's
       ``ahb_other_wait`` stands for that slave and is 0 in every other run.
       Each ignored phase must get ``ahb_hreadyout`` 1 and OKAY in the next
       cycle, and ``HASH`` and ``CONTROL`` must read back unchanged. The held
       write must be taken once ``ahb_hready`` rises, with the data of its
       own data phase. A read of the unmapped offset ``1C`` held the same way
       must end with ERROR and be logged exactly once (count 1,
       ``ERROR_INFO`` 1C).
   * - ``test=inject_order``
     - Blocks three lanes of one direction with fillers until each has a
       backlog, after priming the last granted lane to each of three values,
       and checks the first grants after release against the round-robin rule
       (``cr_cw`` and ``gr_eb``).
   * - ``test=full_filter``
     - Every core at its tag limit on 14 lines, 10 of them in
       one set and 4 in another under a non-zero hash, with two lines that all
       cores share, random writes, evictions and snoops. Produces hundreds of
       back-invalidations and replays.
   * - ``test=staging``
     - Fills every core with *K* lines, in one round of *K* reads, then
       blocks both global data lanes while every tag writes back, so that
       ``WBDAT`` flits circulate with the staging slots full, with halves in
       reverse order and in random order with clean evicts. Blocks the
       eastbound acknowledge lane so that snoops circulate too. Each of the
       eight rounds puts its lines in one bank, so that the lookups follow each
       other there, and snoops every line afterwards, which must miss. The
       same run then goes on with the four tests below, each from its own
       reset
       (``+test=staging,staging_share,staging_lone,inbound_drain,inbound_drain_taken``).
   * - ``test=staging_share``
     - One global data lane carries passing traffic in seven of every eight
       cycles and the other none, once each way round, while cores 2 and 3
       write back lines homed on the slow side and cores 0 and 1 lines homed
       on the free side. The free side must finish at least as many
       writebacks in 1,200 cycles, and a ``SNP`` of a line that core 0 holds
       modified must get its ``SRSP`` within 300 cycles. With half of every
       core's tags reading random lines, every core must finish at least a
       quarter of the reads of the fastest one.
   * - ``test=staging_lone``
     - Both global data lanes full of passing traffic and seven staging slots
       full (four and three by direction). A lone ``WBDAT`` flit from either
       cluster direction, for either global direction, must be taken at its
       first arrival. With six slots eastbound, an eastbound flit must
       circulate and a westbound one must still be taken.
   * - ``test=inbound_drain``
     - ``cr_cw_in_dat`` full of passing traffic while 32 ``FILL`` flits of
       cores 0 and 1 wait in the buffer with their fill lookups done, then
       empty slots. The 32nd flit must leave on ``cr_cw_out_dat`` within 35
       cycles of the first empty slot.
   * - ``test=inbound_drain_taken``
     - As ``test=inbound_drain``, but the passing traffic on ``cr_cw_in_dat``
       is followed by the 44 ``WBDAT`` flits of 22 writebacks from cores 2
       and 3, which were held back until then and whose homes lie on both
       sides. Staging must take the flit of every slot in the 34 cycles from
       the first ``WBDAT`` slot, none may circulate, and no ``FILL`` flit may
       leave in an empty slot before them. The 32nd ``FILL`` flit must leave
       within 35 cycles of that slot, because a slot whose flit is taken is
       free for injection. The run is repeated counterclockwise with the two
       pairs of cores swapped.
   * - ``test=full_caches``
     - The workload of ``test=workload`` measured from full caches and a full
       filter. Each core first reads 4,096 lines, the size of its L2 cache,
       two in each of the 2,048 sets, so that the filter fills without an
       eviction while the homes answer at once. The homes then answer in 36
       cycles again, and each core reads random lines while its cache and
       its open reads leave room and evicts its oldest line otherwise. The
       figures are measured over 4,000 cycles after 1,500 cycles of this.
       A second window follows in which every core answers ``SINV`` and
       ``BINV`` 4 cycles after they arrive, and its figures carry the prefix
       ``full_late4_`` and have no goal. Checks the quiet bridge without
       draining.
   * - ``test=capacity``
     - Line slot credits and records at their limits, under a hash that folds
       line bits 17 to 19 into the bank. First, all 44 tags read lines whose
       homes hold the answers and lie east of the bridge. After 120 cycles
       exactly 31 ``RD`` messages must have left, because an ``RD`` takes a
       credit only while two are free. Their first flits then arrive one a
       cycle, and after 400 cycles all 31 must be taken. The second flits
       follow one every 8 cycles, and each ``RD`` that a freed credit lets out
       is answered at once, until all 44 reads are done. No flit may be
       refused. The same follows with homes west of the bridge, and then with
       homes on both sides, where 31 or 32 ``RD`` messages may leave.
       Then 17 sets of one bank are filled, the cores answer ``SINV`` and
       ``BINV`` 600 cycles late, and one more line is read into each set.
       After 400 cycles exactly 16 of the 17 fills must be done, with 16
       records waiting for ``SACK`` messages. A read and a ``SNP`` of two lines
       that share bits 23:8 with two victims, in empty sets of the same bank,
       must still be open 140 cycles later, and every fill must end once the
       ``SACK`` messages are in. Core 1 reads the snooped line before the
       ``SNP`` arrives, and its home answers 20 cycles after the ``SNP``. A
       ``FILL`` flit must be taken while the snoop waits, and the snoop must
       then invalidate core 1.
   * - ``test=case +case=r2_snoop_victim,r6_two_fills,ce_binv,snoop_fill,``
       ``snoop_refused_fill,bank_burst``
     - The six scenarios below, one after the other.
   * - ``test=case +case=review2_snoop_open_read,review2_dirty_backinv,``
       ``review2_writeback_order,review2_victim_snoop,review2_writeback_flits,``
       ``snoop_replay_set,record_writeback_stall``
     - The seven scenarios below, one after the other.
   * - ``r2_snoop_victim``
     - A ``SNP`` of a dirty line on each of 13 cycles around the fill that
       evicts it (design review finding R2).
   * - ``r6_two_fills``
     - Two fills to one full set, the second 1 to 8 cycles after the first,
       whose second half is held back (R6). Then, in every bank, one line
       read by three cores, once for each core left out, snooped exactly, and
       eighteen evictions from a set whose other six ways hold open reads,
       then twelve with seven, after which every line that was read is
       snooped exactly.
   * - ``ce_binv``
     - A ``CE``, then a ``WB``, of a line crossing the ``BINV`` that a fill
       sends for it.
   * - ``snoop_fill``
     - A ``SNP`` on each of the cycles after the ``FILL`` data of its line has
       reached the bridge and while it goes on to the core, with and without
       another core sharing the line, then for every core and tag. Then,
       in every bank, a ``FILL`` 1 to 4 cycles behind a ``SNP`` of its line,
       which another core answers 40 cycles late.
   * - ``snoop_refused_fill``
     - The clockwise cluster data lane is blocked while 20 fills for cores 0
       and 1 arrive two a cycle, one on each global direction, so that both
       ejection queues fill. The first flit of another read comes westbound
       and is refused, and a ``SNP`` of that line arrives 12 cycles behind it,
       on five offsets. The read must finish before the snoop, which then
       invalidates the reading core.
   * - ``bank_burst``
     - In each bank in turn, the first ``FILL`` flits of 16 reads, each in
       another set, arrive one a cycle, so that 16 fill lookups that each
       write a row follow each other in that bank and the write buffer fills.
       An exact ``SNP`` of every line must then find its core.
   * - ``review2_snoop_open_read``
     - A home that answers the bridge's ``RD`` of a line only after the
       ``SRSP`` of its ``SNP`` of that line, as a home does that serves
       another cluster's request first. The ``SNP`` arrives on 12 cycles from
       before the ``RD`` reaches the home to long after, once with two other
       cores sharing the line and once with none.
   * - ``review2_dirty_backinv``
     - A fill evicts a line that core 0 holds dirty. Core 0 first writes the
       line back on a tag of its own and answers the ``BINV`` only after its
       ``WBACK``, with the flits right behind the ``WB`` or 24 cycles later.
       Then core 0 answers dirty itself, 30 cycles late. A ``SNP`` of the line
       arrives on five cycles of each, and the home must end with core 0's
       data.
   * - ``review2_writeback_order``
     - Core 0 writes a line back while the westbound request lane, and then
       the westbound data lane, is blocked for 10 to 70 cycles. Core 1 reads
       the line as soon as core 0 has its ``WBACK`` and must get core 0's data.
   * - ``review2_victim_snoop``
     - A ``SNP`` of a dirty victim on each of 23 cycles around the fill that
       evicts it, with the ``BINV`` answered 30 cycles late, then the same
       on 9 cycles for a clean victim that two cores share.
   * - ``review2_writeback_flits``
     - Core 0 opens four writebacks and holds their flits back 40 cycles while
       core 1, whose messages pass core 0's stop, sends ten writebacks with
       their flits back to back. In the second pass both global data lanes
       are blocked for 150 cycles, so that staging fills, core 1's flits
       circulate on the counterclockwise data lane and core 0 and the fills
       to core 2 wait for a free slot. Every line's home lies west of the
       bridge, so that the fills free no slot that the flits could take.
   * - ``snoop_replay_set``
     - Core 0 holds two lines of a set and answers ``SINV`` 300 cycles late,
       so that both snoop entries stay busy and a ``SNP`` of a third line of
       the set, which cores 1 and 3 share, hits and replays about 50 times.
       Meanwhile the first ``FILL`` flit of a fourth line of the set arrives,
       and then a ``CE`` of a line of the set, on 12 cycles each. On some of
       them the FILL or CLEAR lookup follows a replay in the next cycle. The
       snoop must then still send ``SINV`` to exactly cores 1 and 3, and a
       later ``SNP`` of the filled line must hit its core and one of the
       evicted line must miss.
   * - ``record_writeback_stall``
     - A fill evicts a line that core 0 holds dirty while the westbound
       request lane toward the line's home is blocked. Core 0 answers the
       ``BINV`` dirty at once, so the record's flits leave while its ``WB``
       waits. A ``SNP`` of the line arrives on one of five cycles, and the
       lane is released 40 to 120 cycles later. The home must end with core
       0's data.
   * - ``review2_refused_messages``
     - The home of a line lets core 0's ``WB`` of it pass once, and core 1
       reads the line as soon as core 0 has its ``WBACK``. Then core 0 lets
       the last ``FILL`` flit of a line pass once, and a ``SNP`` of the line
       follows 0 to 8 cycles after that flit reached the bridge.

Every run ends with the quiet-bridge checks, and a ``test=case`` run makes them
after each of its scenarios. Every run has a watchdog of 200 us of simulated
time, and another that stops it when core transactions or snoops are open and
the bridge has taken and sent nothing for 3,000 cycles.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
   * - ``lookups_per_kcycle``
     - Fills completed (second ``FILL`` half on ``cr_*_out``) plus ``WBACK``
       and ``CEACK`` sent, per 1,000 cycles, from cycle 2,000 of the workload
       to its end
   * - ``inbound_flits_per_kcycle``
     - ``FILL`` flits on ``cr_*_out`` per 1,000 cycles, same window
   * - ``outbound_flits_per_kcycle``
     - ``WBDAT`` flits on ``gr_*_out`` per 1,000 cycles, same window
   * - ``tracker_occupancy_mean``
     - Mean number of core transactions between their request on ``cr_*_in``
       and their response on ``cr_*_out``, same window
   * - ``core_tags_open_mean``
     - Mean number of open tags per core, from the cycle in which the core
       makes its request to the cycle in which it has the response, sampled
       at the end of every cycle of the same window
   * - ``request_latency_cycles``
     - Largest number of cycles from a core's ``RD`` on ``cr_*_in`` to the
       ``RD`` on ``gr_*_out``, on an idle bridge
   * - ``full_lookups_per_kcycle``, ``full_inbound_flits_per_kcycle``,
       ``full_outbound_flits_per_kcycle``
     - As ``lookups_per_kcycle`` and the two flit figures, measured by
       ``test=full_caches`` over its window of full caches
   * - ``full_evictions_per_kcycle``
     - Lines back-invalidated per 1,000 cycles in the same window
   * - ``first_flits_refused``
     - First ``FILL`` flits of reads that circulated, in the window. Only a
       full ejection queue can refuse one.
   * - ``line_slots_busy_max``
     - Most reads at once with an ``RD`` on ``gr_*_out`` and the second flit
       not yet on ``cr_*_out``, in the window. This is up to four more than
       the credits that the bridge holds.
   * - ``records_busy_max``, ``records_all_busy_cycles``
     - Most records at once with a ``BINV`` out and a ``SACK`` still to come,
       and the cycles in which all 16 were so, in the window. A record is
       busy from cycle 6 of its fill, a few cycles before its first ``BINV``,
       so these are lower bounds.
   * - ``replays_per_kcycle``
     - Replayed lookups (``COUNTER3``, read over AHB at both ends of the
       window) per 1,000 cycles. A fill that finds every record busy replays,
       and so do the other causes of the specification.

The figures of ``test=full_caches`` from ``first_flits_refused`` on carry the
prefix ``full_``. The workload run also prints the open tags of each core and
how many of them are reads, the reads and writebacks completed in the window,
the mean time that a tag stays open for each, the mean time that reads and
writebacks hold the bridge, and the mean of ``STATUS`` bits 29:24 sampled over
AHB. Both runs print the second ``FILL`` flits that circulated, which only a
full ejection queue can refuse, and the mean number of busy slots and records.

When ``core_tags_open_mean`` equals *K*, the tags limit the rate, and the
lookups per cycle are about 8 x *K* / (*R* + *W*), where *R* and *W* are the
times that a tag stays open for a read and a writeback. Up to commit 7039fd9
each read tag owned one of the 32 line slots, so reads could use only tags 0
to 7 and the limit was 64 / *R* once they were all open. The table gives the
figures of the sign-off bench run at each step.

.. list-table::
   :header-rows: 1

   * - Entries
     - Lookups per 1,000 cycles
     - Open tags per core
     - Open reads per core
     - *R*, *W* (cycles)
     - ``FILL`` circulations
   * - 44
     - 948
     - 10.00 of 10
     - 7.65 of 8
     - 64, 19
     - 194
   * - 48
     - 963
     - 10.44 of 11
     - 8.00 of 8
     - 66, 20
     - 224
   * - 48, four-entry inbound ejection queues
     - 988
     - 10.57 of 11
     - 8.00 of 8
     - about 65, 20
     - 16
   * - 48, *K* = 11, line slots taken at the first ``FILL`` flit (merge
       commit b3f857d)
     - 993
     - 11.00 of 11
     - 8.19 of 11
     - 66, 22
     - 23
   * - 48, *K* = 11, line-slot credits taken at the ``RD`` (commit b1813a1)
     - 993
     - 11.00 of 11
     - 8.21 of 11
     - 66, 22
     - 18

In the last two rows every tag is open and 8 x 11 / 88 gives 1.0 lookups per
cycle. The run of commit b1813a1 gives 993 lookups, 992 inbound and 993
outbound flits per 1,000 cycles. A credit is now held from the ``RD`` to the
second flit, across the home's round trip, so 26.5 reads held one on average
and all 32 at the peak, where b3f857d counted from the first flit and saw 7.3
and 13. Reads then wait for a credit at times, but the lookups are unchanged.
Two first flits and seven second flits circulated in the window, all for a
full ejection queue, and no record was used.

``test=full_caches`` measures the same workload once the filter holds an
entry for every line of the four caches. Almost every set is then full, so
nearly every fill must evict a line. With two back-invalidation entries, as in
the first RTL, the run gave 101 to 106 lookups and 197 to 202 inbound flits per
1,000 cycles over three seeds, and with six (commit 7039fd9) 310 lookups and
603 inbound and 610 outbound flits. Each entry served about one eviction every
20 cycles. The table gives the 16 records of merge commit b3f857d and the
line-slot credits of commit b1813a1.

.. list-table:: ``test=full_caches`` at 48 entries with 16 records, seed 1
   :header-rows: 1

   * - Figure
     - b3f857d
     - b1813a1
   * - Lookups per 1,000 cycles
     - 655
     - 642
   * - Inbound and outbound flits per 1,000 cycles
     - 1,277, 1,289
     - 1,200, 1,233
   * - Fills that evict a line
     - 2,547 of 2,594 (98 in 100), 627 per 1,000 cycles
     - 2,332 of 2,440 (95 in 100), 574 per 1,000 cycles
   * - Mean time from ``RD`` on ``cr_*_in`` to the second ``FILL`` half on
       ``cr_*_out``
     - 61 cycles
     - 65 cycles
   * - Mean time from a ``BINV`` on ``cr_*_out`` to the end of its
       back-invalidation
     - 16 cycles
     - 14 cycles
   * - Records busy, mean and most
     - 5.1 and 10 of 16, never all 16
     - 4.7 and 9 of 16, never all 16
   * - Replayed lookups per 1,000 cycles
     - 72
     - 1
   * - First and second ``FILL`` flits that circulated in the window
     - 147 and 162
     - 14 and 12
   * - Reads holding a line slot (b3f857d) or credit (b1813a1), mean and most
     - 11.2 and 23 of 32
     - 30.8 and 32 of 32

The flit figures meet the goal of 990, and the lookups do not. Because almost
every fill back-invalidates a line, the cores' caches have room after each
fill and the cores write back only 169 lines in the window, so nearly every
lookup is a fill. In the run of b3f857d the 44 tags carried 44 reads in
flight and gave 0.64 fills per cycle. With the credits at most 32 reads are in
flight, which held the credits busy 30.8 at a time and the fills to 0.60 per
cycle. The lookups figure counts fills, ``WB`` and ``CE``, and no
back-invalidation, so it cannot reach 990 in this run. Every circulating flit
was refused by a full ejection queue, since a read's credit guarantees its
slot.

The specification counts the records for cores that answer a ``BINV`` within 3
cycles. The second window of ``test=full_caches`` at commit f17341b has the
cores answer 4 cycles late instead. It gave 651 lookups, 1,204 inbound and
1,215 outbound flits and 559 evictions per 1,000 cycles. A back-invalidation
took 17 cycles from its ``BINV`` on ``cr_*_out`` against 14 in the first
window, and the records were busy 6.2 at a time and 11 at the peak, never all
16. Replays rose from 1 to 8 per 1,000 cycles, none of them for want of a
record since the records were never all busy. The first window of that commit
gave the figures of b1813a1 in the table above.

Scenario files
--------------

A scenario in ``tests/cases`` is a list of commands, one a line, with ``#``
starting a comment. Lines ``L0``, ``L1`` and so on lie in the bank and set
chosen with ``set``, and lines ``S0``, ``S1`` and so on lie one in each of the
sets that follow it in that bank. A block between ``repeat NAME FIRST LAST`` and ``end``
runs once for each value, with ``$NAME`` replaced by it, and blocks nest
three deep. Offsets are relative to the last ``mark`` and name the cycle in
which a message is on the bridge's input port. Numbers, line names and
offsets may be sums of products, such as ``L2+$c`` or ``$b*60+$d``.

.. list-table::
   :header-rows: 1

   * - Command
     - Effect
   * - ``hash VALUE``
     - ``HASH`` register value written before the scenario starts
   * - ``set BANK SET``
     - Bank and set of the named lines
   * - ``read CORE TAG LINE [hold]``
     - The core reads the line, with a tag below *K*; with ``hold`` the home
       keeps its answer
   * - ``answer LINE both|half0|half1 [at OFFSET]``
     - The home releases a held answer
   * - ``write CORE LINE``
     - The core writes a line that it holds unique
   * - ``delay CORE CYCLES``
     - The core answers ``SINV`` and ``BINV`` that many cycles late (0:
       at once)
   * - ``evict CORE TAG LINE [at OFFSET]``
     - The core sends ``WB`` (dirty) or ``CE`` (clean), with a tag below *K*
   * - ``snoop LINE [at OFFSET] [exact]``
     - The line's home sends ``SNP``; ``exact`` checks the ``SINV`` set
       against the holders
   * - ``mark DELAY``
     - Sets the reference cycle DELAY cycles ahead
   * - ``wait N``, ``wait until OFFSET``
     - Waits
   * - ``settle``, ``drain``
     - Waits until all traffic has ended; ``drain`` first evicts every line
   * - ``expect holds CORE LINE 0|1``
     - Checks a core's cache
   * - ``expect backinv N``
     - Checks the number of ``BINV`` messages since the mark
   * - ``expect refused LINE``
     - Checks that a ``FILL`` flit of a read of the line has circulated
   * - ``expect home LINE``
     - Checks that the line's home holds the newest version that a core wrote
   * - ``expect version CORE LINE``
     - Checks that the core holds the newest version that a core wrote
   * - ``wait srsp LINE``
     - Waits until the line's home has the ``SRSP`` of its ``SNP``, and fails
       after 2,000 cycles
   * - ``wait closed CORE TAG``
     - Waits until the core has the response for the tag, and fails after
       2,000 cycles
   * - ``respond CORE writeback|sack``
     - With ``writeback``, the core answers an ``SINV`` or ``BINV`` of a line
       that it holds dirty by writing the line back on a free tag, and sends
       its ``SACK`` (dirty 0) once that tag has its ``WBACK``. With ``sack``
       it answers at once, as by default.
   * - ``gap CORE CYCLES``
     - Cycles between the core's ``WB`` leaving and its flits
   * - ``block DIRECTION LANE 0|1``
     - Fills every slot of a lane that reaches the bridge, so that the bridge
       cannot inject on it (``gr_eb``, ``gr_wb``, ``cr_cw``, ``cr_ccw``;
       ``req``, ``snp``, ``ack``, ``dat``)
   * - ``refuse home LINE LANE N``, ``refuse core CORE LANE N``
     - The line's home, or the core, lets its next N messages on the lane
       pass, against the interface specification
   * - ``report``, ``print TEXT``
     - Prints the back-invalidations, snoop hits and misses since the mark

Checks seen to fail
-------------------

Each check added for the line slots and records was run once on a copy of the
RTL of commit 18dca9d with one line changed, and failed as below. The copies
are not kept.

.. list-table::
   :header-rows: 1

   * - Change in the copy
     - Run
     - First error
   * - ``inbound_buffer``: ``slot_free[0]`` tied to 1, so an eastbound first
       flit always finds a slot
     - ``test=capacity``
     - the bridge took a first ``FILL`` flit with 36 reads already holding a
       slot
   * - ``lookup_arbiter``: ``record_stall`` tied to 0
     - ``test=capacity``
     - the snoop of a line that shares bits 15:0 with a busy record finished
       before that record's last ``SACK``
   * - ``cluster_entry``: a refused first flit no longer blocks snoops
     - ``snoop_refused_fill``
     - core 1 still holds the line after the ``SRSP``
   * - ``outbound_staging``: data header bit 22 also set for record numbers
     - ``test=full_filter``
     - a ``WBDAT`` with the snoop data bit set and no such snoop open

The scenario ``snoop_replay_set`` was run on a copy of merge commit 3d0394d in
which ``filter_bank`` lets a replayed SNOOP hit clear its way in the row that
it leaves (the condition that keeps the row tied to 0). It failed in both
halves, on offsets 2 and 8, where the FILL or CLEAR lookup follows a replay
in the next cycle. The first error was ``snoop of line 0000143344 missed cores
1010 that hold it (SINV went to 0000)``. The replay loop is six cycles long, so
each half meets the hazard twice in its 12 offsets.

The scenario ``bank_burst`` was run on a copy of merge commit 3d0394d in which
``filter_bank`` counts only the buffer rows that the SRAM wrote in the previous
cycle as held, for all four rows, so that ``bank_ready`` stays high with the
write buffer full. It failed with ``snoop of line 0003d82516 missed cores 0010
that hold it (SINV went to 0000)`` and four more lines lost in the same way.
The sign-off mutant at the same place inverts the term of one row only, which
makes the count one low, and it still survives with the scenario in every
bank. So do copies that invert the term of any one of the four rows. The
``bank_ready`` margin of one row appears to absorb that error in this
scenario, and no run yet shows whether a one-row error can overflow the
buffer.

The scenario ``record_writeback_stall`` was run on a copy of commit 800cd82 in
which ``invalidation_entry`` lets a dirty record end without waiting for the
grant of its ``WB``. It failed on four of its five passes with ``SRSP for line
0000020235 reached home 1 with version 2 there and no WB on its way, but a core
wrote version 3 before the snoop was taken``.

The run ``+test=registers,ahb_select`` was run on a copy of the RTL of commit
5f6ed17 in which ``ahb_slave`` starts a transfer on
``ahb_hsel || ahb_hready && ahb_htrans[1]``. It failed with 21 errors, the
first ``ahb_select: HREADYOUT 0 HRESP 0 in the cycle after IDLE with HSEL
high, a write of HASH, expected 1 and OKAY``, and the other 11 runs passed.
Scratch builds of the bench with the term changed in other ways also failed:
``ahb_hsel && ahb_hready || ahb_htrans[1]``, ``ahb_hsel && (ahb_hready ||
ahb_htrans[1])``, ``(ahb_hsel || ahb_hready) && ahb_htrans[1]``, the term with
one of its three inputs left out, and ``ahb_htrans != 0`` in place of
``ahb_htrans[1]``. With ``ahb_hready`` left out, the read of ``1C`` is what
fails, since the held write is written again with its own data.

The checks changed for the line-slot credits were run on copies of the RTL of
commit b1813a1 with one line changed, and failed as below.

.. list-table::
   :header-rows: 1

   * - Change in the copy
     - Run
     - First error
   * - ``tracker``: an ``RD`` is offered while one credit is free
     - ``test=capacity``
     - ``32 RD messages left with every line slot credit free at the start,
       expected 31 from one side``
   * - ``cluster_entry``: a refused first flit no longer blocks snoops
     - ``snoop_refused_fill``
     - ``core 1 still holds line 0000005033`` on three of its five offsets
   * - ``cluster_entry``: an accepted first flit no longer blocks snoops
     - ``test=capacity``
     - ``bridge sent SINV ... to core 1 while its read of the line had fill
       data in flight``, then ``core 1's read of line 0938cd3d00, whose data
       came while its snoop waited, kept the line after the snoop``

Interpretations
---------------

Where the interface specification leaves room, the bench takes these readings.

* A writeback's flits, and the core's ``WBACK``, may leave before the ``WB``
  request, because a home may see the flits first. A home matches writebacks
  with one entry number in the order in which they reach it. The workload and
  random runs print how often each happens.
* The flits of a dirty back-invalidation may also leave before its ``WB``,
  but its record number is not reused before the ``WB`` has left too.
* A home's own ``SNP`` numbers may equal the bridge's record numbers. Data
  header bit 22 alone tells the home which transaction a ``WBDAT`` belongs to.
* A lookup that waits for a record with the same line bits 23:8 is checked only
  where the wait is certain at the ports: the fill's first flit, or the
  ``SNP``, was taken after the record's first ``BINV``, and the second flit,
  or the ``SRSP``, left before the record's last ``SACK`` was in.
* The number of busy line slots is seen only up to the flits that have left a
  slot and are not yet on ``cr_*_out``, two injection registers, a row read
  and the bench's own cycle.
* A ``SNP`` must hit a core whose first ``FILL`` flit was on ``gr_*_in`` in an
  earlier cycle than the ``SNP``. The same cycle is order-free.
* An AHB access in the first ``hclk`` cycle after the filter clear may get
  ERROR. One four ``hclk`` cycles later must not.
* The output slots of the cycle in which ``rst_n`` falls are not compared.
* An access in the first ``hclk`` cycle after ``hresetn`` rises, not after the
  AHB side leaves reset, must be served normally.
* A home may answer a ``RD`` of a line after the ``SRSP`` of its own ``SNP`` of
  that line, and the bridge must answer that ``SNP`` without the ``FILL``. A
  home that has sent one ``FILL`` flit sends the other without waiting for an
  ``SRSP`` (interface specification, section Ordering and conflicts).
* A core may hold its ``SACK`` for a line that it is writing back until that
  ``WB`` has its ``WBACK`` (same section).

Open results
------------

Four results on the current RTL are open.

* The scenario ``review2_refused_messages`` fails, and it is not in the run
  list. A ``WB`` that the home turned away comes round the global ring after
  core 1's ``RD`` of the line, which gets the old data, and an ``SINV`` reaches
  core 0 ahead of the ``FILL`` flit that it let pass, so core 0 installs a line
  that the filter no longer holds. The interface specification rules both out
  by requiring homes and cores to take every message from the bridge on
  arrival, so the scenario tests the surroundings' rule rather than the
  bridge. You can run it with ``+test=case +case=review2_refused_messages``.
  It gives ``BENCH FAIL: 15 errors, first: home answered core 1's read of line
  0000020542 with version 0, but version 2 had been written back before the
  read was sent``. A bridge that keeps these orders with homes and cores that
  may refuse needs a fill acknowledgment from the core, which the protocol
  does not have.
  The scenario gives the same result on merge commit b3f857d and on commit
  b1813a1.
* ``test=full_caches`` passes its checks and gives 1,200 inbound and 1,233
  outbound flits per 1,000 cycles on commit b1813a1, but 642 lookups against
  990, because nearly every lookup is then a fill and the line-slot credits
  bound the fills at 0.60 per cycle (see `Figures`_).
* With both global data lanes carrying passing traffic in seven of every
  eight cycles and every tag writing back, the staging slots split evenly
  between the directions (73 writebacks each in 1,200 cycles), but cores 0
  and 3, which reach the bridge last on their cluster ring directions, finish
  one writeback each, and a ``SNP`` of core 0's dirty line is answered only
  after 1,513 cycles, when core 1 upstream runs out of lines to write back.
  Flits that circulate on the cluster data lane have priority over a core's
  injection, so core 0 waits on core 1's traffic and not on a lane's rate.
  This was seen in a probe of the bench (``+test=staging_share`` with both
  lanes slow), not a bench run, and the deadlock argument of the
  specification does not bound it. The slow side of ``test=staging_share``
  shows the same effect (core 3 finishes 3 or 4 writebacks against core 2's
  70).
* The sign-off mutant that holds the answer direction of the eastbound snoop
  queue's head at westbound (``queue_east[head_queue]`` in ``tracker`` with
  queue 0's bit at 0) passes every run. Because the bridge sits on an even
  stop and the homes on odd ones, a ``SNP`` that comes the shorter way on
  ``gr_eb_in`` always has its home to the west, and the RTL sends its
  ``SRSP`` westbound too. Only a ``SNP`` sent the long way round tells the
  two apart. The interface specification gives the shorter-way rule for the
  bridge's messages, the specification gives it for a home's ``FILL`` flits,
  and the row on a ``SNP`` injected after a ``FILL`` (interface
  specification, section Ordering and conflicts) says that both take the same
  way round, but no rule names a ``SNP`` alone. In a probe of the bench in
  which the homes east of the bridge send their snoops eastbound,
  ``test=full_filter`` and ``test=staging`` pass on the RTL and fail on the
  mutant with ``bridge sent SRSP dest 11 src 6 txn 48 ... on gr_wb, which is
  not the shorter way``. The bench runs no such snoop, because its homes keep
  the ring's shorter-way rule for every message.

Reset and scan simulations
--------------------------

Two scripts cover what the bench cannot see. One simulates the RTL in four
states through a reset, and the other shifts patterns through the scan chains
of a stitched netlist. Each prints its progress and one line for every check,
ends with ``N passed, M failed``, and exits with a non-zero status when a check
fails. Their output goes to ``build/sim``.

Four-state reset
~~~~~~~~~~~~~~~~

``make sim-reset`` builds ``bluebell_rb`` with Icarus (``-g2012``) from the
files in ``design.json``, the SRAM models named in the sign-off configuration
and the platform model of ``ICGx1_ASAP7_75t_L``. It then resets both domains
with idle inputs. ``rst_n`` and ``hresetn`` are low from time 0 and rise at
60.3 ns and 61.7 ns, between clock edges, and the run goes on for 600 ring
cycles, well past the filter clear. The valid inputs, ``test_mode``,
``scan_en`` and ``ahb_hsel`` are 0, ``ahb_htrans`` is IDLE, ``ahb_hready`` is 1
and ``strap_stop_id`` is 6. Every other input is driven unknown, because the
interface leaves it free while the block is idle. These are the ring payloads,
the AHB address, control and write data, and ``scan_in``.

Each output is sampled at the falling edges of its own clock, from the second
rising edge after its reset pin falls to the end of the run. It is judged
twice, once while the pin is low and once after it rises.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Unknown allowed
   * - ``*_out_*_v``, ``ahb_hreadyout``, ``ahb_hresp``, ``scan_out``
     - Never
   * - ``*_out_req``, ``*_out_snp``, ``*_out_ack``, ``*_out_dat``
     - While the valid bit of the lane is 0 (interface specification, section
       Ports)
   * - ``ahb_hrdata``
     - Outside the data phase of a read, as AHB-Lite allows

The check also fails when the RTL does not build, or when Icarus connects a
port at a width other than its own. Icarus 13 passes a package constant that a
wildcard import brings in to a port as a single bit, and the upper bits of the
port then read Z. Name such a constant with its package, as in
``bluebell_pkg::BRIDGE_CLUSTER_STOP``.

The platform model of ``fakeram7_256x256`` ORs a written word into the old
row, so the clear after reset would leave every unknown bit unknown. The script
writes the word itself, as sign-off does. It also removes the specify blocks of
the platform models, because Icarus cannot read all of them.

Note that Icarus resolves an ``if`` or a ``case`` on an unknown value to one
branch. A state register without a reset can therefore still give defined
outputs, as in ``ahb_slave``, whose ``case`` on the state drives 0 by default.
The check finds an unknown value that reaches an output, not every flop that
lacks a reset.

``make sim-reset-test`` runs the same check with
``tests/cases/ring_stop_unreset.sv`` in place of ``ring_stop``. That copy
leaves the round-robin start out of the reset. The target passes only when the
RTL builds and the check reports the output valid bits unknown after reset.

Scan shift
~~~~~~~~~~

``make sim-scan NETLIST=path`` checks a flat Verilog netlist with its chains
stitched. The script follows each chain back from ``scan_out[i]`` to
``scan_in[i]`` through scan flops, buffers, inverters and assignments, and
counts the flops. It then simulates the whole netlist with ``test_mode`` and
``scan_en`` at 1, both reset pins high and ``scan_clk`` at 100 MHz. ``clk`` and
``hclk`` keep running, so a clock mux that passes the wrong clock also breaks
the shift. Every chain gets its own 256-bit random pattern. A chain of *L*
flops must return each bit at ``scan_out`` *L* cycles after it entered,
inverted once for every flop.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - Models
     - A cell of the netlist has no model
   * - Scan ports
     - ``scan_in`` or ``scan_out`` does not have 16 bits
   * - Trace of each chain
     - The path back from ``scan_out[i]`` reaches anything but a scan flop, a
       buffer, an inverter or ``scan_in[i]``
   * - Flops on chains
     - A scan flop is on no chain
   * - Shift of each chain
     - A bit of the pattern is lost, early, late, or inverted against the
       number of flops

An inverter on a chain is listed by the trace and then fails the shift, because
the expected bit counts only the flops.

The combinational cells use the platform's Verilog models, renamed for the L
and SL flavours and without their specify blocks. The sequential cells (SDFH,
DFFHQN, DFFASRHQN, ICG and the latches) keep the platform's pins but get a
behavioural body from ``scripts/sim_models.py``. The platform builds them from
UDPs that change their outputs outside the nonblocking region, and in a
zero-delay run a flop on a long clock branch could then take its neighbour's
new value. The SRAMs use the same models as the reset check.

The default simulator is Icarus. On the placed netlist of run place-a1
(152,671 instances, 27,277 scan flops in 15 chains of 1,813 and one of 82) it
takes about 3 minutes, and it starts every flop unknown, so a flop that never
shifts gives a wrong bit in every cycle. Verilator
(``SCAN_SIMULATOR=verilator``) took about 6.5 minutes on the same netlist,
nearly all of it to build with two jobs. CI shifts the chains of the globally
placed netlist, ``build/flow/3_1_global_place.v``.

``make sim-scan-test`` runs the check on ``tests/cases/scan_chains_faulty.v``,
a small netlist with four chains, a clock mux, a clock gate, a hold buffer and
an assigned output. Chain 2 has an inverter between two flops, and in chain 3
the scan input of a flop is tied low. The target passes only when chains 0 and
1 pass, chain 2 fails with every bit inverted, and the trace of chain 3 fails.

Reset crossing check
--------------------

Both resets are asserted asynchronously, so a reset edge near a clock edge can
reach two flops of one access at different edges. A request flop that misses
the reset while the registers it qualifies see it would then carry the previous
access across. ``make check-reset-crossings`` keeps every asynchronously
asserted reset out of the load of the registers that cross as qualified data.
The script reads the RTL files of ``design.json`` with Yosys (``read_slang``,
``proc``), with ``clock_gate``, ``reset_synchronizer`` and the SRAM wrappers
as black boxes, and takes the registers from the ``qualified`` crossings of
``signoff/bluebell_rb.toml``. For each register it walks back through logic
from the enable and test enable of every clock gate on its clock path, and from
its D input, and stops at flops, ports and black boxes. It fails when the
output of a ``reset_synchronizer`` is reached, when a named register is missing
or is not held in flops, or when a cell or net in the fan-in cannot be read.
Output goes to ``build/checks/reset-crossings``.

``make check-reset-crossings-test`` runs the check with
``tests/cases/ahb_slave_reset_launch.sv`` in place of ``ahb_slave``. That copy
keeps ``hrst`` in the enable of the access gate. The target passes only when
the check fails on ``access_offset``, ``access_write`` and
``access_write_data`` and on nothing else.

Clock tree and cell checks
--------------------------

Two scripts of the project judge layout targets that the sign-off command
does not measure. ``scripts/check_clock_tree.tcl`` holds the ``clk`` tree to its
skew, insertion and leaf limits, and ``scripts/check_cells.py`` holds the
standard cells to the SLVT limit. You run both from the project's root on a
database with a built tree::

   make check-clock-tree DB=build/flow/4_cts.odb CORNERS="SS TT FF"
   make check-cells DB=build/flow/4_cts.odb

Each item is printed as ``ok``, ``FAIL`` or ``OPEN``, and the run ends with
``N passed, M failed`` and a non-zero exit status when an item failed. An item
whose key stands in ``signoff/pending`` prints ``OPEN`` and does not fail the
run.

``make signoff`` runs both on the final database after the sign-off command,
the clock tree check with the command's extracted parasitics, together with
the floorplan check and the scan shift of the final netlist. The results of
the first routed pass are in ``runs/a2.rst``.

Clock tree
~~~~~~~~~~

The clock tree check runs ``openroad`` once for each corner, because the
timer mixes corners when several are loaded in one session. Each session
reads the database, the LVT and SLVT libraries of its corner and the typical
views of the two SRAMs, which stand in at every corner. It then reads
``constraints/func.sdc`` with ``clock_tree_built`` set, so the clocks are
propagated. When you give ``SPEF_DIR``, the parasitics of corner ``SS`` are
read from ``SPEF_DIR/SS.spef`` and so on, as sign-off writes them. Without it
they are estimated from placement with the platform's RC and clock wires on
M5, and the output says so. These estimates are only a guide to the routed
figures.

An arrival is the rising clock edge at a register clock pin, taken midway
between its early and late arrival. With the equal 5% derates of the SDC this
is the arrival without derate. The registers are every flop of ``clk`` and
every clock pin of the SRAMs. The arrival counts from the clock's edge at its
source, so it includes the SDC's ``BUFx2`` driver on the ``clk`` port.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - Key in ``signoff/pending``
   * - Insertion delay
     - The latest arrival is at most 350 ps.
     - ``clock_tree_insertion_ss``, ``_tt``, ``_ff``
   * - Skew
     - The latest arrival less the earliest is at most 80 ps.
     - ``clock_tree_skew_ss``, ``_tt``, ``_ff``
   * - Port registers
     - Every flop that captures from a ``gr_*`` or ``cr_*`` input, or
       launches to such an output, is within 30 ps of the mean arrival of
       these flops.
     - ``clock_tree_port_registers_ss``, ``_tt``, ``_ff``
   * - Gated leaves
     - Every net that a clock gate drives, directly or through clock buffers
       and inverters, drives at most 64 registers.
     - ``clock_tree_gated_leaves``

The output also gives the range of the flops and of the SRAM clock pins, the
derated extremes, the mean over all registers, and the timer's own
``report_clock_skew``. That report counts clock gates as registers and adds
uncertainty and derates, so its figure is larger than the skew judged here.

Cells
~~~~~

The cell check reads the database alone. It leaves out the macros and every
cell whose master has the LEF class ``CORE SPACER``, ``CORE WELLTAP``,
``CORE ANTENNACELL`` or ``ENDCAP``, which in ASAP7 are the taps, fillers and
decaps. Every other instance is a standard cell, tie cells, clock buffers and
clock gates included. A cell is SLVT when its master's name ends in ``_SL``.
The SLVT share of the standard cells must be at most 35%
(``cells_slvt_share``). The output also gives the count of standard cells by
flavour, of physical-only cells and of macros.

Tests of the checks
~~~~~~~~~~~~~~~~~~~

Each check is shown to fail on a copy of the database that breaks its rule.
Both tests take ``DB`` as the checks do, and pass only when the check fails.
The clock tree test sets ``PENDING=/dev/null``, so that an open item of the
design cannot turn its failures into ``OPEN``.

.. list-table::
   :header-rows: 1

   * - Target
     - Copy
     - Passes when
   * - ``check-clock-tree-test``
     - ``tests/cases/crowded_leaf.tcl`` moves the nearest other flops onto the
       gated leaf net with the most flops until it has 65, and routes the
       clock of the flop behind ``gr_eb_in_req[0]`` through eight
       ``HB4xp67`` delay cells. The check runs at ``TEST_CORNER`` (``SS``).
     - Insertion and port registers fail on the delayed flop, skew fails,
       and the gated leaves fail with 65 flops on one net.
   * - ``check-cells-test``
     - ``tests/cases/slvt_cells.tcl`` swaps every second LVT standard cell to
       its SLVT twin, about half of the cells.
     - The SLVT share fails.

Limits
------

The bench does not check the following.

* Which way a fill evicts, beyond that no way with an open read is chosen,
  that the ``BINV`` names a line that its cores held, and that a set never
  owes more than eight lines. The LFSR is not modelled.
* The order in which stored ``FILL`` flits of different transactions leave,
  which the interface specification leaves free.
* ``COUNTER3`` (replayed lookups), which is printed only, and the replays of
  a fill for want of a record, which the ports do not show apart from other
  replays.
* Which record a victim takes. The specification gives the lowest free one,
  and the bench checks only that 16 different numbers are in use when all
  records are busy.
* That a first ``FILL`` flit is refused only for want of a slot or for a full
  ejection queue, beyond the exact counts of ``test=capacity``.
* Scan, ``test_mode`` and clock gating behaviour, which other checks cover.
* Address phases that the AHB slave must ignore, beyond those of
  ``test=ahb_select``. That test drives word writes of ``HASH`` and
  ``CONTROL`` and a read of offset ``1C`` only. It drives no read with
  ``ahb_hsel`` low, no address phase that changes during another slave's
  wait states, and no ``HBURST`` but SINGLE with ``BUSY``. ``ahb_hreadyout``
  and ``ahb_hresp`` are sampled once a cycle.
* Any ``TRACKER_ENTRIES`` but the one that the package and the RTL share in a
  build. Another size from 24 to 48 is run by changing both in a copy.
* Other values of the stop number, and the eastbound tie, which no home at an
  odd stop can meet from an even one.
* Homes that keep coherence between the cluster and the rest of the chip. A
  home grants unique only when no other core of the cluster has the line, and
  the bench never writes a line that another core shares.
* Whether ``FILL`` flits circulate, outside ``test=capacity``. They may by the
  interface specification, and the counts of first and second flits are
  printed.
