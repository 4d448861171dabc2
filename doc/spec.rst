Bluebell-RB specification
=========================

Bluebell-RB joins one four-core cluster to the chip's global ring and keeps an
inclusive snoop filter of the cluster's four 256 KB L2 caches. The chip has 16
of these bridges. Each one is a stop on the bidirectional cluster ring (stop 4,
between cores 3 and 0) and a stop on the bidirectional 32-stop global ring. It
forwards the cluster's reads and writebacks to their home agents, returns fill
data to the cores, and lets a global snoop into the cluster only when the filter
shows that a core may hold the line.

The block is one flat design, ``bluebell_rb``, on ASAP7 at 900 MHz (1.111 ns)
at the SS corner, with eight 256x256 filter SRAMs and four 64x64 buffer SRAMs.
Synthesis at 32 tracker entries gives 102,109 cells (see `Area check`_). Its
ports, messages, transactions and registers are in the interface specification
(Bluebell-RB interface), and rows R1 to R31 named here are those of the design
review (Bluebell-RB design review).

The sizing parameter is ``TRACKER_ENTRIES`` (*T*), accepted from 24 to 48 in
steps of 4. Entries 0 and 1 serve global snoops, entries 2 and 3 are not
built, and each core may use *K* = (*T* - 4) / 4 tags for any request. The RTL default is 48 (*K* = 11),
the largest accepted value, because the workload needs about 41 tags (see
`Tracker size`_). Back-invalidations use 16 records of their own, which are
not tracker entries and do not change with *T*.

How the block works
-------------------

A core's request (``RD``, ``WB`` or ``CE``) reaches the bridge on the cluster
ring, spends one cycle in the request register of its direction, and is written
into tracker entry 4 + *c* x *K* + *t*, where *c* is the core and *t* its tag.
Because a core never opens a tag that is already open, that entry is always
free, so a cluster request is never refused and never circulates. A read is
sent to its home without waiting for the filter, as soon as it holds one of 32
line-slot credits, which it keeps until its data has left the inbound buffer.
When the home's first ``FILL`` flit arrives, the read takes one of the inbound
buffer's 32 line slots, which its credit guarantees, and the tracker asks for
a filter lookup that records the core in the line's entry. The flits go to the
core through that slot, and the second one leaves only after the lookup.

A writeback is forwarded to the home with its two data flits, which the
outbound staging slots carry from the cluster ring to the global ring. A
writeback or clean evict clears the core's presence bit with a lookup. The
bridge acknowledges a clean evict after that lookup, and a writeback once its
``WB`` request has also been granted onto the global ring and both flits have
been sent. Writebacks are posted, so the bridge does not wait for the home.

A global snoop waits in a two-deep queue for its direction and is looked up. On
a miss the bridge answers at once. On a hit it removes the line from the filter,
invalidates every core in the presence vector, collects their acknowledgments,
forwards dirty data, and then answers. When a fill finds its set full, the bank
evicts a random valid way that no open read is using, and the bridge
back-invalidates that line in the cores with one of its 16 back-invalidation
records.

One lookup enters the filter per cycle. The eight banks are chosen by a hash of
the line address, so that under uniformly hashed addresses the bridge can
sustain one lookup and one data flit per direction per cycle.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Count
     - Clock
     - Contents
   * - ``gr_eb``, ``gr_wb``, ``cr_cw``, ``cr_ccw``
     - ``ring_stop``
     - 4
     - ``clk``
     - 452 input and 452 output port flops, eject decode, injection grant,
       output multiplexer
   * - ``bank[0..7]``
     - ``filter_bank`` with ``filter_sram``
     - 8
     - ``clk``
     - one ``fakeram7_256x256``, address flops, read register, eight tag
       comparators, four-row write buffer with bypass, victim choice,
       removed-line history
   * - ``lookup``
     - ``lookup_arbiter``
     - 1
     - ``clk``
     - candidate choice, address match and stalls, busy-way mask
   * - ``tracker``
     - ``tracker``
     - 1
     - ``clk``
     - *T* entries, 16 back-invalidation records, two snoop queues, a request
       register per cluster direction, two-entry injection queues for the
       request, snoop and acknowledge lanes, the line-slot credit count
   * - ``inbound``
     - ``inbound_buffer`` with four ``buffer_sram``
     - 1
     - ``clk``
     - four ``fakeregfile_64x64`` side by side (32 line slots), slot
       registers, four-entry ejection queue per global direction, two cluster
       data injection registers
   * - ``staging``
     - ``outbound_staging``
     - 1
     - ``clk``
     - 8 free flit slots of 280 bits
   * - ``ahb``
     - ``ahb_slave``
     - 1
     - ``hclk``
     - AHB-Lite slave, ``ID`` register, requesting side of the handshake
   * - ``registers``
     - ``config_regs``
     - 1
     - ``clk``
     - ``CONTROL``, ``HASH``, ``STATUS``, error log, eight event counters,
       answering side of the handshake

Two ``clock_mux`` wrappers select ``scan_clk`` at the ``clk`` and ``hclk``
roots. Two ``reset_synchronizer`` wrappers turn ``rst_n`` into ``rst`` and
``hresetn`` into ``hrst``. Every crossing between the domains goes through the
``synchronizer`` wrapper. Every wide register that loads under an enable sits
behind a ``clock_gate`` wrapper with at most 64 flops.

Every ring-domain module has ``clk`` and ``rst`` (active high, synchronous, from
the reset synchronizer), and every module with clock gates has ``scan_en``,
which drives the gates' test enable. The tables below omit these. Widths are 38
for a line, 27 for a tag and 6 for an entry number.

Ring stop
~~~~~~~~~

A ring stop passes every lane from its input port flop to its output port flop
in one cycle. Each lane *L* (``req``, ``snp``, ``ack``, ``dat``) has an eject
interface toward the consumer and an inject interface from the producer.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Meaning
   * - ``stop_id``
     - in
     - 5
     - This stop's number (``strap_stop_id`` on the global ring, 4 on the
       cluster ring)
   * - ``ring_ready``
     - in
     - 1
     - The ring domain is out of reset and every bank has cleared its sets.
       It is registered at the top from the banks' ``clearing`` flags.
   * - ``in_L``, ``in_L_v``
     - in
     - W, 1
     - Port-side input of lane *L*, captured in the input port flop
   * - ``out_L``, ``out_L_v``
     - out
     - W, 1
     - Output port flop of lane *L*
   * - ``eject_L_v``
     - out
     - 1
     - Input flop valid, destination equal to ``stop_id``, and ``ring_ready``
   * - ``eject_L``
     - out
     - W
     - Input flop payload
   * - ``eject_L_ready``
     - in
     - 1
     - The consumer takes the message this cycle. It may be combinational,
       from registers and ``eject_L`` only.
   * - ``inject_L_v``, ``inject_L``
     - in
     - 1, W
     - A message waiting to enter lane *L*. The producer holds both steady
       until granted and never makes the valid bit depend on the grant.
   * - ``inject_L_grant``
     - out
     - 1
     - Combinational grant. The message enters the output flop at the end of
       this cycle.
   * - ``circulated``
     - out
     - 3
     - Messages for this stop that were offered and not taken this cycle

A slot is empty for injection when its input flop is not valid or its message
was taken, and the two grants per cycle follow the round-robin rule of the
interface specification (section Rings). The output flop takes the injected
message if granted, else the passing message, else it is not valid. No grant is
given, and no message is ejected, while ``ring_ready`` is 0.

The ``dat`` lane's ready comes from the consumer's state late in the cycle,
while the other lanes' readies are constant or follow from registers and the
ejected message. The stop therefore works out the grants twice, once with the
``dat`` slot held and once with it taken, and ``eject_dat_ready`` selects
between them. Only that select and the output multiplexer's fanout then follow
the ready.

Filter bank
~~~~~~~~~~~

Each bank holds the sets whose bank number is its parameter ``BANK_INDEX``
(0 to 7). A row of the SRAM is one set of eight 32-bit ways. Way *w* occupies
row bits 32\ *w* + 31 to 32\ *w*, with presence in bits 3:0, unique in bit 4 and
the tag in bits 31:5. A way is valid while its presence is not zero.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Meaning
   * - ``issue_v``
     - in
     - 1
     - A lookup enters the banks this cycle (cycle 2)
   * - ``issue_bank``
     - in
     - 3
     - Bank that captures the lookup
   * - ``issue_kind``
     - in
     - 2
     - ``LOOKUP_FILL``, ``LOOKUP_CLEAR`` or ``LOOKUP_SNOOP``
   * - ``issue_line``
     - in
     - 38
     - Line address
   * - ``issue_core``
     - in
     - 2
     - Core whose presence bit a FILL sets or a CLEAR clears
   * - ``issue_unique``
     - in
     - 1
     - Unique bit that the home granted with the fill
   * - ``issue_busy_ways``
     - in
     - 8
     - Ways of this set that a FILL must not evict
   * - ``issue_id``
     - in
     - 6
     - Entry number for FILL and CLEAR, 0 for the eastbound snoop queue and
       1 for the westbound one
   * - ``bank_ready``
     - out
     - 1
     - Registered. The write buffer has a free row for every lookup in cycles 3
       to 5 plus one more, and the clear after reset is done.
   * - ``clearing``
     - out
     - 1
     - The bank is writing zero rows to its sets after reset
   * - ``backinv_available``, ``snoop_available``
     - in
     - 1, 1
     - From the tracker, used at cycle 5. Each already counts a result that the
       tracker takes this cycle.
   * - ``hash_mask``
     - in
     - 27
     - ``HASH`` register, used to rebuild a victim's line bits 10:8
   * - ``result_*``
     - out
     - 
     - Registered at the end of cycle 5 (see below). All zero when
       ``result_v`` is 0, so the tracker ORs the eight banks.
   * - ``valid_count``
     - out
     - 12
     - Ways of this bank whose presence is not zero

The result fields are ``result_v``, ``result_kind[1:0]``, ``result_id[5:0]``,
``result_line[37:0]``, ``result_core[1:0]``, ``result_replay``,
``result_hit``, ``result_way[2:0]``, ``result_presence[3:0]`` and
``result_unique`` (the way before the update), ``result_victim_v``,
``result_victim_line[37:0]``, ``result_victim_presence[3:0]`` and
``result_victim_unique``. A victim's line is rebuilt from its tag, the set, and
bits 10:8 = ``BANK_INDEX`` XOR the fold of (tag AND ``hash_mask``).

``filter_sram`` wraps the macro's pins ``clk``, ``ce_in``, ``we_in``,
``addr_in[7:0]``, ``wd_in[255:0]`` and ``rd_out[255:0]``. The macro has one port,
so a cycle either reads or writes. Note that the platform's behavioral model of
this macro ORs written data into the row and returns unknown data after a cycle
with ``ce_in`` low. The bench therefore uses a corrected model, and the read
register loads only in the cycle after a read.

The outcome at cycle 5 follows from the kind and from whether the line hits.

.. list-table::
   :header-rows: 1

   * - Kind
     - Hit
     - Miss
   * - FILL
     - The core's presence bit is set. Unique becomes ``issue_unique``, or 0 if
       another core is present.
     - The line takes the lowest way whose presence is 0. In a full set the
       victim is the first way outside ``issue_busy_ways`` at or after a
       start that an 8-bit LFSR gives. The lookup replays if no way qualifies
       or ``backinv_available`` is 0.
   * - CLEAR
     - The core's presence bit is cleared, and unique with it when presence
       becomes 0.
     - Nothing changes.
   * - SNOOP
     - The lookup replays if ``snoop_available`` is 0. Otherwise the whole way
       is cleared.
     - Nothing changes.

A lookup whose line is in the bank's removed-line history (see
`Removed-line history`_) replays whatever its kind.

A replay changes nothing in the bank. A FILL, a CLEAR hit and a SNOOP hit each
write their new row into the write buffer.

Lookup arbiter and tracker
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tracker holds *T* entries. Entries 0 and 1 serve global snoops that hit,
and entries 4 to *T* - 1 serve cluster transactions. Entries 2 and 3 are not
built. They keep *K* whole at every accepted *T*, and two more snoop entries
would each need another compare of 16 line bits with every entry for the
``SRSP`` hold (about 2,000 cells each, an estimate). Beside the entries the tracker
holds 16 back-invalidation records, which messages number 48 to 63. Every
number that the bridge gives a home (0 to *T* - 1 and 48 to 63) therefore names
one entry or one record. The lookup arbiter reads the tracker's entries,
records and snoop queues and drives the ``issue_*`` inputs of every bank.

The form of a cluster request (source, opcode and tag) is checked as the ring
stop ejects it, and each cluster entry registers whether the request entering
the request register is its own. An entry's allocation is then its registered
bit and its own busy bit. Each entry also registers its ``data_expected`` a
cycle ahead, from its own next state and from a ``WB`` for it entering the
request register, because the staging ready reads ``data_expected`` and
reaches the cluster stops' grants within the cycle.

A read's ``RD`` is offered to its home's request lane only while at least two
of the 32 line-slot credits are free. The credit is taken in the cycle in which
the ``RD`` enters its injection queue and comes back in the cycle after the
read's line slot frees. Each direction can load one ``RD`` per cycle, and the
threshold of two lets both do so without a priority between them. A read
waiting for a credit stays in its entry, so the core's request is still
accepted at once.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Meaning
   * - ring stop ejects
     - in
     - 
     - Cluster ``req`` (``RD``, ``WB``, ``CE``, always ready), cluster ``ack``
       (``SACK``, always ready), global ``snp`` (``SNP``, ready while its
       queue has room), global ``ack`` (home ``WBACK``, always ready, taken and
       discarded). Anything else on a request, snoop or acknowledge lane is
       taken, dropped and logged with code 4.
   * - ring stop injects
     - out
     - 
     - One two-entry injection queue per lane and direction. Used are the
       global request lanes (``RD``, ``WB``), the global acknowledge lanes
       (``SRSP``), the cluster snoop lanes (``SINV``, ``BINV``) and the cluster
       acknowledge lanes (``WBACK``, ``CEACK``).
   * - ``fill_arrived_v``, ``fill_arrived_entry``, ``fill_arrived_unique``
     - in
     - 2, 2x6, 2
     - From the inbound buffer, a ``FILL`` flit was accepted (up to two per
       cycle)
   * - ``fill_refused_v``, ``fill_refused_entry``
     - in
     - 2, 2x6
     - From the inbound buffer, a ``FILL`` flit for an open read was not
       taken for a full ejection queue and circulates
   * - ``slots_freed``
     - in
     - 2
     - From the inbound buffer, the number of line slots freed at the last
       clock edge (0 to 3), each returning one line-slot credit
   * - ``fill_sent_v``, ``fill_sent_entry``
     - in
     - 2, 2x6
     - From the inbound buffer, a ``FILL`` flit was granted onto the cluster
       ring
   * - ``read_open``
     - out
     - *T*
     - The entry is a read awaiting data
   * - ``fill_done_v``, ``fill_done_entry``
     - out
     - 1, 6
     - The entry's fill lookup completed this cycle (cycle 6)
   * - ``flit_sent_v``, ``flit_sent_entry``
     - in
     - 2, 2x6
     - From staging, a ``WBDAT`` flit of this entry or record number was
       granted onto the global ring
   * - ``entry_dest``, ``entry_txn``
     - out
     - 64 x 5, 64 x 6
     - By number (entries 0 to *T* - 1, records 48 to 63), where the flits go
       and the transaction number they carry: the line's home and the entry
       number for a writeback, the ``SNP``'s source and number for a snoop
       entry, and the victim's home and the record's number for a record
   * - ``data_expected``
     - out
     - 64
     - By number, the entry or record may still receive ``WBDAT`` flits. For
       a writeback it is registered, and 1 from the cycle in which its ``WB``
       is in the request register until both flits are sent. For a snoop entry or a
       record of a unique line it is 1 from allocation until both flits are
       sent, or until every ``SACK`` is in and none was dirty.
   * - ``backinv_available``, ``snoop_available``
     - out
     - 1, 1
     - A back-invalidation record or a snoop entry is free, counting one
       freed or taken this cycle
   * - ``tracker_empty``, ``open_entries``
     - out
     - 1, 6
     - For ``STATUS``. Empty means no entry, record, queued snoop or
       registered request. The count is of entries alone.
   * - events, errors
     - out
     - 
     - See `Configuration`_

Inbound buffer
~~~~~~~~~~~~~~

The inbound buffer carries ``FILL`` flits from the global ring to the cores. It
has 32 line slots, and the flit of half *h* in slot *s* goes to buffer row
2 x *s* + *h*. Four ``fakeregfile_64x64`` macros side by side form the 256-bit
rows, one ``buffer_sram`` wrapper each, with one read port and one write port.
A read takes a slot when its first ``FILL`` flit is accepted, whatever its tag,
and keeps it until its second flit leaves the slot for a cluster injection
register. Every read with an ``RD`` at its home holds one of the tracker's 32
line-slot credits until its slot frees, so a first flit always finds a free
slot.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Meaning
   * - global ``dat`` ejects
     - in
     - 
     - From ``gr_eb`` and ``gr_wb``. Ready if ``read_open`` is set for the
       flit's entry and that direction's four-entry ejection queue has room.
       A ``FILL`` for an entry that is not an open read, or any other opcode,
       is taken, dropped and logged with code 4.
   * - cluster ``dat`` injects
     - out
     - 
     - To ``cr_cw`` for cores 0 and 1 and to ``cr_ccw`` for cores 2 and 3, one
       injection register each
   * - ``read_open``, ``fill_done_v``, ``fill_done_entry``
     - in
     - *T*, 1, 6
     - From the tracker
   * - ``fill_arrived_*``, ``fill_refused_*``, ``fill_sent_*``
     - out
     - 
     - To the tracker, on acceptance, on refusal and on grant
   * - ``slots_freed``
     - out
     - 2
     - To the tracker, the number of slots freed at the last clock edge

Each slot has a busy bit, the entry number of its read, a done bit and a bit
that marks one flit gone. A ``FILL`` flit whose entry matches a busy slot's
entry number uses that slot. Any other expected flit is a first flit and takes
a free slot, the lowest one eastbound and the highest one westbound, so that
each side decides from the slot registers and its own flit alone. The slot
test is not part of the ready. Two first flits in one cycle belong to two reads
that hold credits and have no slot yet, so at least two slots are free and the
lowest and highest differ. Both flits of a read come the same way round (see
`What the bridge needs from its surroundings`_), so the second one always sees
the slot that the first one took. The only refusal is for a full ejection
queue. The flit is reported on ``fill_refused_*`` and circulates.

Each cycle the buffer moves the flits at the heads of the two ejection queues.
A flit that its read may send now goes straight into the free cluster injection
register of its core's direction (cut through). Otherwise one of them is written
into its row. The buffer reads one row per cycle for a flit whose slot is done.
A slot becomes done in the cycle after ``fill_done_v`` names its entry. At most
one flit of a slot leaves before that, so the second flit that a core receives
always follows its fill lookup. A flit leaves its slot when it cuts through or
when its row is read, and the slot is free from the cycle after its second flit
leaves. That flit carries its own core and tag from then on. A flit to a core carries the core's tag, the half,
the unique bit, source 4 and the core as destination. The core and tag follow
from the entry number by a fixed table when the flit is accepted.

A read reserves its injection register ahead of the queue heads, so the room
left for a cut-through flit depends on whether a row is read and in which
direction. A read reaches the injection registers two cycles after it is
issued, so a register granted in that cycle counts as free for the read,
whether its ring slot was empty or the bridge takes the message in that slot,
and one direction can take a row every cycle. The buffer works out the row of
each direction from the stored rows alone, with its entry, slot and next read
pointer, and the decision to read and its direction once for each outcome of
the two cluster stops' data readies. The stops give their data grant with the
slot held and with it taken, and the readies select the outcome late, as in
the stops themselves.

Outbound staging
~~~~~~~~~~~~~~~~

Staging carries ``WBDAT`` flits from the cluster ring to the global ring in 8
free slots of 280-bit flops. No slot is reserved for a transaction or claimed
before its flit arrives. A flit from core
*src* with transaction number *txn* belongs to record number *txn* when *txn*
is 48 to 63, to snoop entry *txn* - 32 when *txn* is 32 or 33, and to entry
4 + *src* x *K* + *txn* when *txn* is below *K*. Any other number is
unexpected.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Meaning
   * - cluster ``dat`` ejects
     - in
     - 
     - From ``cr_cw`` and ``cr_ccw``
   * - global ``dat`` injects
     - out
     - 
     - To ``gr_eb`` and ``gr_wb``
   * - ``data_expected``, ``entry_dest``, ``entry_dest_east``, ``entry_txn``
     - in
     - 
     - From the tracker. ``entry_dest_east`` is each entry's and record's own
       east bit, which gives the global direction of ``entry_dest`` while the
       entry is busy
   * - ``flit_sent_*``
     - out
     - 
     - To the tracker

The flits of one global direction hold at most six slots, so two are always
left to the other direction. A flit whose entry has ``data_expected`` set takes
the lowest free slot when its direction holds fewer than six. Otherwise it is
not ready and circulates. When both cluster flits of a cycle can be taken, the
clockwise flit takes the lowest free slot and the counterclockwise one the
next. When only one of them can (one free slot, or one slot left in the share
of the direction that both go to), the two cluster directions take turns, and
the one refused at the last such contest goes first. A flit whose entry has ``data_expected`` 0, or
that is not a ``WBDAT`` from a core, is taken, dropped and logged with code 4.

A slot records the number's ``entry_dest`` and ``entry_txn``, the half, and
whether the number is a snoop entry's, which sets data header bit 22. Each global
direction presents one full slot for its side, chosen round robin, and moves to
the next one in the cycle of the grant, so it can send a flit every cycle. The
flit carries source ``strap_stop_id`` and opcode ``WBDAT``. Because the slots
drain to the global ring whatever the cluster ring does, a full staging area
always empties (see `Reserved entries and deadlock`_).

Configuration
~~~~~~~~~~~~~

``ahb_slave`` runs on ``hclk`` and answers ``ID`` itself. For every other offset
it holds the offset, the write flag and the write data in registers without
reset, raises a request, and waits. ``config_regs`` sees the rising request
through a two-flop synchronizer, performs the access, holds the read data and
the response, and raises an acknowledge. The slave sees the acknowledge through
its own synchronizer, ends the data phase with OKAY or ERROR, and lowers the
request. The register side then lowers the acknowledge. An access to a
ring-domain register takes four to five ``hclk`` cycles of wait states.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Meaning
   * - ``valid_count_total``
     - in
     - 15
     - Sum of the eight banks' ``valid_count``
   * - ``tracker_empty``, ``open_entries``, ``ring_ready``
     - in
     - 1, 6, 1
     - For ``STATUS``
   * - ``event_lookup``, ``event_replay``
     - in
     - 1, 1
     - Completed lookups and replays this cycle (counters 0 and 3)
   * - ``event_inbound``, ``event_outbound``
     - in
     - 2, 2
     - Flits granted onto the cluster ring and onto the global ring (counters 1
       and 2)
   * - ``event_backinv``
     - in
     - 2
     - ``BINV`` messages sent (counter 4)
   * - ``event_snoop_hit``, ``event_snoop_miss``
     - in
     - 1, 1
     - Counters 5 and 6
   * - ``event_circulation``
     - in
     - 5
     - Sum of the four stops' ``circulated`` (counter 7)
   * - ``error_v``, ``error_code``, ``error_info``
     - in
     - 1, 4, 20
     - At most one error per cycle. The top level picks one when several units
       report together.
   * - ``hash_mask``
     - out
     - 27
     - ``HASH`` register

You can write ``HASH`` only while ``valid_count_total`` is 0 and
``tracker_empty`` is 1. Otherwise the access gets ERROR and code 1 is logged.

Lookup pipeline
---------------

Every lookup passes the same cycles, counted from the cycle in which the
arbiter chooses it (cycle 1). A ``SNP`` can be chosen in the cycle after it is
ejected into its snoop queue. A CLEAR (an accepted ``WB`` or ``CE``) and a FILL
(first ``FILL`` flit accepted) can be chosen two cycles after their message was
in the ring input port flop, because the request passes the request register
and the inbound buffer reports a flit one cycle after it takes it.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - What happens
   * - 1
     - lookup arbiter
     - The arbiter chooses one candidate in rotating order among those that
       are not in flight, and loads its line, kind, core, bank and id into the
       candidate register.
   * - 2
     - lookup arbiter, tracker
     - The candidate's line is compared with every entry, the busy-way mask is
       formed and ``bank_ready`` is checked. Unless the candidate stalls, the
       ``issue_*`` signals reach the banks and the chosen bank captures them
       in its address flops.
   * - 3
     - filter bank
     - The address flops drive the SRAM, which reads the set at the end of the
       cycle.
   * - 4
     - filter bank
     - The row arrives 218 ps after the edge (240 ps with the 10% derate, an
       estimate from the typical-only SRAM model) and is captured in the read
       register. The row source for cycle 5 is chosen and registered.
   * - 5
     - filter bank
     - Bypass, compare of the eight ways, outcome, victim choice, row into the
       tail of the write buffer, result register.
   * - 6
     - tracker
     - The tracker takes the result. It records the way of a fill and sets
       ``fill_done_v``, opens a back-invalidation record or a snoop entry, or
       chooses the ``SRSP`` for a snoop miss. A candidate is offered again
       after a replay.
   * - 7
     - tracker, ring stop
     - Messages chosen in cycle 6 wait in their injection queues and are
       granted when their lane has an empty slot.
   * - 8
     - ring stop
     - The first message of the outcome is on an output port.

A candidate is not offered while its lookup is in the candidate register or in
cycles 3 to 6. The arbiter does not look at ``bank_ready`` when it chooses, so
a candidate whose bank is not ready stalls in cycle 2. Only the head of a snoop
queue is a candidate. Two snoops of one line come from its one home, which
sends them one at a time, and so through the same queue, so they are looked up
in arrival order.

Write-buffer bypass
~~~~~~~~~~~~~~~~~~~

The SRAM has a single port, so the bank reads in cycle 3 and writes the new row
later. The write buffer holds four rows. The head row drains through the address
flops in any cycle in which no lookup was sent to the bank, and it stays in
the buffer until the cycle after the SRAM has written it. At cycle 5 the bypass
replaces the read register by the newest row of the same set found in the write
buffer, so a lookup sees every update that its SRAM read missed.

The row source is chosen in cycle 4 and held in a one-hot register (the read
register or one of the four buffer rows), so the merge in cycle 5 starts from
registers. The first rule that applies gives the source.

.. list-table::
   :header-rows: 1

   * - Condition in cycle 4
     - Row source in cycle 5
   * - The lookup in cycle 5 is for the same set
     - The tail row, as the lookup in cycle 5 leaves it
   * - The write buffer holds a row of the set, other than one that the SRAM
       wrote in the previous cycle
     - The newest such row
   * - Otherwise
     - The read register

Every lookup in cycle 5 loads the row that it leaves into the tail row of the
buffer. The row is marked valid, and the tail advances, only for a FILL or a
CLEAR or SNOOP hit that does not replay. Any other lookup leaves the merged row
as it was, and that row is the set's current content, so the first rule does
not wait for the hit and replay decision of cycle 5. For the same reason, the
replay terms that do not depend on the row (the removed-line history,
``backinv_available`` with the victim choice, and ``snoop_available``) act
directly on the selects of the hit way and the allocated way. Two lookups of
one set in consecutive cycles therefore need no special case.

After reset each bank writes zero rows to all 256 sets (256 cycles) through the
same path and then lowers ``clearing``. The top registers ``ring_ready`` from
the eight flags, so it rises in the cycle after the last bank's clear, as
``init_done`` does inside each bank.

Removed-line history
~~~~~~~~~~~~~~~~~~~~

The tracker's address match in cycle 2 sees a new back-invalidation record or
snoop entry only from cycle 7 of the lookup that created it. A later lookup compared
in cycles 6 to 9 of that lookup was matched in its cycles 3 to 6, before the
tracker held anything about it. Each bank therefore keeps the set and tag of
every line that a compare removed, a victim or a snoop hit, for four cycles
(the result register and a three-deep history). A lookup at cycle 5 whose line
matches one of them replays. It is matched again in cycle 2, where it now sees
the new entry and stalls.

The architecture plan held the pending victim in cycles 5 to 6 only. A global
snoop compared one to four cycles after the victim's compare would then miss a
line that a core still holds dirty, and a fill compared just after a snoop hit
of its line would allocate the line again (rows R2 and R15).

Busy-way mask
~~~~~~~~~~~~~

A way whose line has an open read must not be evicted, or the back-invalidation
could overtake the fill data and the core would install a line that the filter
no longer tracks. In cycle 2 the arbiter ORs the recorded ways of every open read
whose fill lookup is done and whose line has the same bank and set. A read keeps
its entry, and so its way stays busy, until its last flit has been granted onto
the cluster ring.

A fill's way is recorded only from cycle 7 of its lookup. A second FILL to the
same bank and set therefore stalls while the first is in cycles 3 to 6, so that
it never chooses the first one's way as victim.

Stalls and replays
~~~~~~~~~~~~~~~~~~

A stall happens in cycle 2. The candidate is not sent this cycle and is offered
again in a later cycle. A replay happens in cycle 5. The bank changes nothing,
returns ``result_replay``, and the candidate is offered again after cycle 6.
Replays are counted in counter 3.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cycle
     - Condition
   * - stall
     - 2
     - The candidate's bank is not ready
   * - stall
     - 2
     - SNOOP, and an entry of the same line is a snoop entry, a read whose
       first ``FILL`` flit has been accepted or refused, or a writeback whose
       ``WB`` request the global ring has not yet granted
   * - stall
     - 2
     - FILL, and an entry of the same line is a snoop entry, or a writeback
       or clean evict whose CLEAR has not completed
   * - stall
     - 2
     - SNOOP or FILL, and a busy back-invalidation record has the same line
       bits 23:8
   * - stall
     - 2
     - FILL, and another FILL to the same bank and set is in cycles 3 to 6
   * - replay
     - 5
     - FILL needs a victim and no way qualifies, or ``backinv_available`` is 0
   * - replay
     - 5
     - SNOOP hit and ``snoop_available`` is 0
   * - replay
     - 5
     - The line is in the bank's removed-line history
   * - replay
     - 6
     - SNOOP miss whose ``SRSP`` cannot enter its injection queue this cycle

A CLEAR never stalls. A record is compared on line bits 23:8 only, so that the
16 records add 16-bit comparators to the match rather than 38-bit ones. The set
index, bits 7:0, is left out because it already drives every entry's line and
set compares, and more load on it lengthens the match. A false match holds a
snoop or a fill until that record ends, and a record never waits on a lookup.
The stall can still change a snoop's outcome. Every lookup acts on the state
at the cycle in which it is finally taken, so a ``FILL`` flit of an open read
of the snooped line that arrives during any stall orders that read ahead of
the snoop, which then waits for it and hits. The rules come from the protocol
models and from bench failures, each with its row in the design review:

* A refused ``FILL`` flit circulates, and a ``SNP`` that its home sent after it
  could overtake it, so a refusal stalls snoops of the line as an accepted flit
  does.
* A ``WB`` stalls snoops of its line until the global ring has granted its
  request, so that no ``SRSP`` for the line reaches the home ahead of it.
* A FILL stalls behind a CLEAR of the same line, so that a core's ``CE`` or
  ``WB`` of a line always clears its bit before the same core's next read of
  that line sets it again, however fast the home answers.

Tracker entries
---------------

.. list-table::
   :header-rows: 1

   * - Entry
     - Opened by
     - Life
     - Freed when
   * - read (4 to *T* - 1)
     - ``RD`` in the request register
     - Line-slot credit taken, ``RD`` to the home with the entry number.
       First ``FILL`` flit accepted into a line slot, then FILL lookup
       (replayed until done). Way recorded,
       ``fill_done_v`` given. If the result has a victim, a back-invalidation
       record opens, and the read goes on without waiting for it.
     - the second flit is granted onto the cluster ring
   * - writeback (4 to *T* - 1)
     - ``WB`` in the request register
     - ``WB`` to the home with the entry number. CLEAR lookup. Both flits
       granted onto the global ring. ``WBACK`` with the core's tag once the
       ``WB`` request has been granted as well.
     - ``WBACK`` enters its injection queue
   * - clean evict (4 to *T* - 1)
     - ``CE`` in the request register
     - CLEAR lookup, then ``CEACK`` with the core's tag
     - ``CEACK`` enters its injection queue
   * - snoop (0, 1)
     - SNOOP hit, cycle 6
     - ``SINV`` (32 + entry) to each present core. ``SACK`` collected from
       each. If one is dirty, both flits granted to the ``SNP``'s source with
       the ``SNP``'s number. ``SRSP`` with hit 1 and the dirty bit.
     - ``SRSP`` enters its injection queue
   * - back-invalidation record (48 to 63)
     - FILL result with a victim, cycle 6
     - ``BINV`` (the record's number) to each present core. ``SACK``
       collected from each. If one is dirty, ``WB`` with the record's number
       to the victim's home and both flits granted.
     - the last ``SACK`` is in, or, if dirty, the global ring has granted
       the ``WB`` request and both flits

A snoop miss opens no entry. The tracker chooses its ``SRSP`` (hit 0, dirty 0)
in cycle 6. A snoop entry holds its ``SRSP`` while a ``WB`` of its line is in
the request register or has not been granted onto the global ring. This compare
uses line bits 15:0 only, so a false match only delays the ``SRSP``. It covers
a core that sends ``WB`` just before its ``SACK`` for the same line, because the
``SACK`` is taken in the cycle of ejection and the ``WB`` a cycle later. The
home's ``WBACK`` for a writeback or a dirty back-invalidation is taken and
discarded whenever it arrives, even after the entry or record has been reused.

A record holds the victim's line, its unique bit, the cores still to be sent
``BINV``, the cores still to answer, the dirty bit and the progress of its
``WB`` and flits. It has no link to the read whose fill chose the victim, so
that read's entry frees and its tag can be used again while the record is
still busy. The tracker gives a victim the lowest free record. A dirty record
ends only when the global ring has granted its ``WB`` request, as a writeback
entry does. Until then it stalls snoops of its line, so a snoop that misses
after it can never send its ``SRSP`` ahead of that ``WB``, and its number is
not reused while a ``WB`` with that number is still waiting in the bridge.

Reserved entries and deadlock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Entries 0 to 3 are never used by cluster transactions, each cluster entry
belongs to one tag of one core, and the back-invalidation records belong to no
transaction. A tracker full of reads therefore still has every snoop entry and
every record. The argument below shows that every resource that one step
waits for is freed by steps that wait only on resources further down the list,
and that the last ones depend on the cores and homes alone.

1. Global data lanes. Homes take every flit on arrival. The inbound buffer
   takes a ``FILL`` flit whenever its direction's ejection queue has room, and
   that queue always drains, because every flit in it has its line slot and so
   its row, or cuts through. A flit refused for a full queue is therefore
   taken on a later pass, and no flit circulates on a global data lane for
   want of anything but queue room.
2. Outbound staging. Every full slot drains to the global ring by step 1,
   whatever the cluster ring does. The other global direction holds at most
   six slots, and contests between the two cluster directions alternate, so a
   ``WBDAT`` flit that circulates on the cluster data lane finds a slot once
   its own global data lane has room, however slow the other lane is.
   Staging holds no slot for a flit that has not arrived.
3. Cluster lanes. The cores take every message on arrival, and the bridge
   always takes ``RD``, ``WB``, ``CE`` and ``SACK``. The cluster data
   injection registers drain because the only other flits on the cluster data
   lane are ``WBDAT`` flits, which staging takes by step 2.
4. Records and snoop entries. A record waits for the cores' ``SACK`` answers,
   and when one is dirty for its ``WB`` to be granted on a global request
   lane and for both flits to pass through staging. A snoop entry waits for
   the same steps and for its ``SRSP``. No step of either waits on a cluster
   entry, a line slot, a credit or a lookup. A fill that needs a victim
   replays until a record is free, so it proceeds. A record that frees goes to
   the next fill lookup that needs one, and replaying fills have no age order.
5. Line slots. A slot is held from a read's first ``FILL`` flit until its
   second flit leaves the slot for a cluster injection register. The home
   sends the second flit without waiting for the bridge, the fill lookup waits
   only on records, snoop entries, clears and the other fills of its set,
   which end by step 4 or without waiting, and the injection register drains
   by step 3. Every busy slot therefore frees.
6. Line-slot credits. A credit is held from a read's ``RD`` until its slot
   frees. The home answers every ``RD`` with both flits, and the first flit
   always finds a free slot, because every read without a slot still holds
   its credit. Every credit therefore returns by step 5, and a read whose
   ``RD`` waits for a credit waits only on other reads.
7. Cluster entries. Each one waits on its ``RD`` or ``WB`` being sent
   (credits by step 6, request lanes that homes drain), its lookup, its flits
   and its answer, all of which end by the steps above.

No ``FILL`` flit is ever refused for want of a line slot. An earlier form of
the plan took a slot only when the first flit arrived and refused a first flit
without one. A refused flit then waited on slots, slots on fill lookups,
lookups on dirty records, records on staging, and staging on global data
lanes full of refused first flits, which closed a loop (row R40). The credit
taken with the ``RD`` breaks that loop at step 1.

A lookup stalled by a false match on a record's line bits 23:8 waits only for
that record to end. A circulating ``WBDAT`` flit has no priority over a new
one, so its wait is bounded by the global lanes' drain rate and not by a fixed
number of passes. The plan reserved a pair of staging slots for each writeback
when its request arrived, and that deadlocks. Flits without a pair circulate
and fill every slot of the cluster data lane, and the core that holds the
pairs can then no longer inject its own flits (row R16). Dirty snoop and
back-invalidation data take free slots like any other flit, and data header
bit 22 tells the home which kind of number a flit carries.

What the bridge needs from its surroundings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ordering rules above hold only if the cores and homes keep the rules
below. The design review gives the failing case of each (rows R22, R23 and R29
to R31).

.. list-table::
   :header-rows: 1

   * - Rule
     - Reason
   * - A core takes every message from the bridge on arrival
     - A ``SINV`` or ``BINV`` must not overtake a ``FILL`` flit that the
       bridge sent to the same core earlier
   * - A home takes every message from the bridge on arrival, and sends a
       second ``SNP`` for a line only after the ``SRSP`` of the first
     - A ``WB`` granted before an ``SRSP`` of its line must reach the home
       first. The protocol models check snoops only with a home that
       serializes them per line.
   * - A home that has taken a ``WB`` of a line serves no read of it and
       finishes no snoop of it until both flits of that ``WB`` have arrived
     - The flits leave through staging on the data lane and may reach the
       home after a later ``RD`` or ``SRSP`` of the line. A writeback entry
       and a dirty back-invalidation record end once the global ring has
       granted their ``WB`` request and both flits, not when the home has
       them.
   * - A home that records this bridge as holding a line unique snoops the
       bridge before it answers a ``RD`` of that line from the bridge
     - The bridge forwards a ``RD`` without a filter lookup, so a read by one
       core can reach the home ahead of another core's ``WB`` of the line.
       The snoop then waits at the bridge until that ``WB`` request has left
       (see `Stalls and replays`_).
   * - A home injects ``SNP`` for a line no earlier than the first ``FILL``
       flit of each read of that line from this bridge that it answered
       before the snoop
     - The flit then reaches the bridge first or in the same cycle, because
       both go the same way round, and the snoop waits for that read. A
       snoop that arrives before any ``FILL`` flit of an open read is
       answered at once, so a home that serves another cluster first never
       waits on this bridge's read
   * - A home sends both ``FILL`` flits of a read the same way round, as the
       ring's shorter-way rule gives
     - The second flit finds the read's line slot by its entry number. A
       first flit on each direction in the same cycle would take two slots
       for one credit, and the read's second slot would never free.
   * - A core sends each ``WBDAT`` flit in a later cycle than its ``WB``
     - ``data_expected`` rises in the cycle in which the ``WB`` is in the
       request register, so a flit in the cycle of the ``WB`` is dropped
   * - ``strap_stop_id`` is even
     - Homes sit on odd stops. A line whose home is this stop would go round
       the whole ring back to the bridge, be dropped with code 4, and its read
       would never complete.

Clocks, resets and test
-----------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Root
     - Clocks
   * - ``clk``
     - 1.111 ns
     - ``clock_mux`` at the inner corner of the L
     - ring stops, banks and SRAMs, tracker, arbiter, buffers, staging,
       ``config_regs``
   * - ``hclk``
     - 5.0 ns
     - ``clock_mux`` next to the AHB pins
     - ``ahb_slave``
   * - ``scan_clk``
     - 10.0 ns
     - second input of both muxes
     - both trees in ``shift`` mode

``clk`` and ``hclk`` are asynchronous. Each crossing is a two-flop synchronizer
(the request, the acknowledge, ``ring_ready`` and the ring reset status toward
``hclk``), or held data that one of them qualifies (offset, write data, read data
and response). The SDC bounds each with ``set_max_delay -ignore_clock_latency``
of one ring period, so that held data settles before the synchronized request
is seen, and with ``set_false_path -hold``. It declares no clock groups. No port
is on a divided clock. The SRAM clock pins are leaves of the ``clk`` tree.

In ``shift`` mode both trees take ``scan_clk``, and paths between the two
domains are timed on one clock. The gate of ``scan_clk`` with ``test_mode`` sits
at the ``scan_clk`` pin beside the ring mux, and buffers after the AHB mux delay
the ``hclk`` tree until the mean arrival of its flops in ``shift`` mode matches
that of the ring flops within 10 ps. The same delay on ``hclk`` in ``func`` mode
costs nothing, since the AHB-Lite budgets leave 3 ns of the 5 ns period.

The tree must meet 80 ps skew and 350 ps insertion at every corner, and the
port registers must lie within 30 ps of the mean arrival. Uncertainty is 33 ps
for setup and 8 ps for hold on every clock.

Resets
~~~~~~

Both resets are asserted asynchronously and released through a two-flop reset
synchronizer. Its output falls just after the second rising edge of its clock
after the pin rises, and this edge is where the reset ends. Every other flop
uses the synchronous reset from it, because the ASAP7 scan flops have no
asynchronous reset. Valid bits, states and counters are reset. Wide payload
registers are not.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What is reset
     - What keeps running
     - Ports while in reset
   * - ``rst_n``
     - Every ring-domain flop with a reset, which covers the port flop valid
       bits, tracker, snoop queues, bank pipelines, write buffers, removed-line
       histories, staging and buffer state, ``CONTROL`` (1), ``HASH`` (0), the
       error log and the counters. After release each bank clears its 256
       sets, and ``ring_ready`` rises 256 cycles later.
     - The AHB side. ``ID`` answers. An access to any other register gets ERROR
       and changes nothing until ``STATUS`` bit 17 has reached ``hclk``.
     - Ring ports take nothing while ``rst`` is 1. Messages pass through from
       the end of ``rst``, but nothing is ejected or injected until
       ``ring_ready`` is 1.
   * - ``hresetn``
     - The AHB slave's state, its request and its view of the acknowledge
     - The whole ring domain, with every register and every transaction
     - ``ahb_hreadyout`` is 1 from the first ``hclk`` edge after ``hresetn``
       falls (the second at power-up)

``rst_n`` is the reset of the whole ring domain, with every stop of both rings
and the cluster's caches (interface specification, section Resets). A reset of
this bridge alone, with traffic passing on the rings, is not supported.

A reset of either side in the middle of an access leaves the handshake clean.
The slave's request resets to 0, and it starts a new access only after it has
seen the acknowledge low. The register side's record of the request resets to
1, so a request left high by the slave after a ring reset is not taken as a new
one. An access cut off by ``hresetn`` was either performed by the register side
or not started. The slave loads the registers that hold the access without
``hrst`` in their enable, so a request raised at an edge that ``hresetn``
falls close to always carries the new access. No asynchronously asserted reset
reaches the load of a register that crosses as qualified data
(``make check-reset-crossings``). An access cut off by ``rst_n`` before the register side
acknowledged it ends with ERROR. One acknowledged before the reset completes
with OKAY, and the reset clears what it wrote.

An access whose address phase is driven in the first cycle after the reset
ends, and so sampled at the third ``hclk`` edge after ``hresetn`` rises, is
served normally, and so is any later one. An address phase sampled at the first
or second edge after ``hresetn`` rises is held with wait states and served once
the reset ends. The bench
counts the first cycle after a reset from the end of the synchronized reset, for
``rst_n`` as for ``hresetn`` (row R21). The same holds for ring messages, which
are captured from the third ``clk`` edge after ``rst_n`` rises.

Test modes and scan
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - SDC
   * - ``func``
     - 0
     - 0
     - ``clk``, ``hclk``
     - ``constraints/func.sdc``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` on both trees, 100 MHz
     - ``constraints/shift.sdc``

Full scan uses SDFH flops, whose only output is QN, so the chains invert. The
flops are stitched by location after placement into 16 chains. Chains 0 to 14
hold the ring-domain flops, with lengths within 10% of each other, and chain 15
holds the AHB-domain flops. Once the clock tree is built, each chain keeps its
flops but is stitched again so that the flops of one clock leaf follow each
other, which leaves about 2,100 changes of leaf instead of 20,000 and spares
most of the hold buffers on scan paths (``runs/route-study.rst``). The reset synchronizers and the handshake
synchronizers stay off the chains, and no chain ends on a synchronizer's first
stage. During shift both reset pins are
held high. The synchronous reset sits on the D side of each flop, which the scan
multiplexer bypasses.

Clock gates are ICG cells behind ``clock_gate``, each with at most 64 flops. The
enable comes from a flop or from simple logic, because the ICG latches it while
the clock is low. The test enable is ``scan_en``, so every gated flop shifts.
The port flops of the ring stops load every cycle and have no gate.

Floorplan
---------

The outline is an L, 364 x 300 um. Its northeast notch, 35% of the width by 40%
of the height (x >= 236.6 um, y >= 180 um), holds the cluster's
power-management controller, and the block has no metal there. The first cut
was 320 x 255 um with the notch at (208, 153). It was replaced by this outline
from the measured area (`Area check`_), so that standard cells, taps and macros
take 48% of the L-shaped core at global placement, before the clock tree and
repair. This is the project's own figure, because the sign-off tool counts the
bounding box.

::

   y=300 +----+--------------------------------+.........................+
         |scan| row 1: banks 4 to 7             |  notch (power-management|
         |    | two facing pairs                |  controller, no metal)  |
   y=208 |    | bank logic between the rows      |                         |
   y=180 |    |                                 +C------------------------+
         |west| row 2: banks 0 to 3             |  hub: tracker, arbiter,  |
         |port| two facing pairs    AHB corner  |  buffer SRAMs, staging,  |
   y=100 |flop+---------------------------------+  global eject/inject,   |
         |    |     global corridor, 66 um          east port flops        |
   y=34  +----+--------------------+-----------------------------------------+
         |        spare            |    cluster ring stops                   |
   y=0   +-------------------------+------------- cr_ pins -----------------+
        x=0  21                   160       214 236.6                      364
         C  clk, scan_clk and rst_n at the inner corner of the L

The drawing is not to scale. Row 2 spans y 100 to 184 and row 1 y 208 to 292,
so both rows lie west of the notch.

.. list-table::
   :header-rows: 1

   * - Region
     - Place (um)
     - Contents
   * - bank array
     - x 21 to 214, y 100 to 298
     - Eight banks in two rows of two facing pairs, 24 um between rows and
       the pairs' backs abutting. In each pair the west macro is MY and the
       east one R0, so both pin edges face the 30 um channel between them.
       Two banks' logic (about 2,500 um2) needs about 4,600 um2 at the
       placement density of 0.55, almost twice a channel's 26 x 84 um of rows,
       so the rest of it sits in the 24 um band between the rows and at the
       channels' ends. Only the lookup and result buses leave the array.
   * - west strip
     - x 0 to 21, y 34 to 130
     - ``gr_eb`` input and ``gr_wb`` output port flops, next to their pins
   * - global corridor
     - x 21 to 214, y 34 to 100
     - the 904 pass-through wires of the global ring, on M4 and M6, with
       their repeaters
   * - hub
     - x 214 to 364, y 34 to 180
     - tracker, arbiter, global eject and inject, the four buffer SRAMs in a
       column at x 300 with 8 um between them and their pins facing west,
       staging, and the ``gr_eb`` output and ``gr_wb`` input port flops at the
       east edge. Its west part, 22 um wide beside the bank array, carries the
       wires between the banks and the tracker.
   * - AHB corner
     - x 214 to 237, y 150 to 180
     - ``ahb_slave``, the synchronizers and ``config_regs``
   * - cluster band
     - x 160 to 364, y 0 to 34
     - both cluster ring stops under the hub, each lane's input and output bits
       interleaved so that pass-through wires stay short
   * - spare
     - x 0 to 160, y 0 to 34
     - repeaters and filler only, no flops

The placer is free within these regions. They are the plan that the macro and
pin positions follow, not fences.

The ``gr_eb`` output flops sit at the northeast corner of the hub, just below
the north-facing edge under the notch, so that B0 can move their pins onto that
edge with short wires.

Pins
~~~~

Pins on the west and east edges use M4 and M6, and pins on the north and south
edges use M5 and M7, each at two tracks' pitch. That gives about 18 pins per um
of edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Span (um)
     - Pins
     - Edge length needed (um)
   * - west, x = 0
     - y 24 to 116
     - ``gr_eb_in_*``, ``gr_wb_out_*`` (904)
     - 50
   * - west, x = 0
     - y 120 to 130
     - ``scan_in``, ``scan_out``, ``test_mode``, ``scan_en`` (34)
     - 2
   * - east, x = 364
     - y 70 to 178
     - ``gr_eb_out_*`` just below the notch, ``gr_wb_in_*`` below them (904)
     - 50
   * - south, y = 0
     - x 160 to 364
     - every ``cr_*`` port (1,808)
     - 100
   * - north, y = 300
     - x 211 to 236
     - ``ahb_*``, ``hclk``, ``hresetn``, ``strap_stop_id`` (121)
     - 7
   * - north-facing, y = 180
     - x 237 to 241
     - ``clk``, ``scan_clk``, ``rst_n`` (3), and ``gr_eb_out_*`` in B0 (452)
       over x 241 to 364
     - 25 in B0

The AHB wires cross row 1 on M5 and M7, which the macros leave free, and the
2 ns budget allows their length. The clock root at the inner corner shortens
the longest clock path by about 90 um against a root on the north edge.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid has M1 and M2 rails, M5 and M6 straps, and M7 straps as the block's
supply pins. No metal is above M7. Each macro joins the grid through M5 straps
over its M4 supply stripes. Over the buffer SRAM column the grid is reinforced
with extra M7 straps and M6 rows, which are not pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch a net (um)
     - Where
   * - M1, M2 rails
     - 0.018
     - 0.54
     - every row
   * - M5 straps
     - 0.12
     - 5.4
     - core, and over every macro's M4 supply stripes
   * - M6 straps
     - 0.288
     - 5.4, and 2.7 over the buffer column
     - core
   * - M7 straps (pins)
     - 0.544
     - 20, VDD and VSS 10 um apart
     - core
   * - M7 straps (not pins)
     - 0.544
     - six more beside each pin strap, 0.64 um apart
     - buffer column only

The buffer column reinforcement covers the SRAMs' area (``BUFFER_COLUMN_AREA``)
widened by ``COLUMN_GRID_MARGIN`` (9 um) east and west and by
``COLUMN_GRID_END`` (4 um, half the gap between SRAMs) north and south. It
takes three pin straps (VDD at x = 293.08 and 313.08 um, VSS at 303.08 um),
each of which becomes a bundle of seven straps (``COLUMN_STRAPS`` = 3 on each
side), and adds an M6 row of each net halfway between the core rows. Every new
strap has a via to every row of its net, and every new row a via to every M5
strap of its net below it. The reinforcement takes over half of M7 over x 291
to 315 um, and doubles the share of M6 taken by supply there (from 11% to 21%).
In B0 the north-facing edge loses its M7 pin places over x 291 to 315 um, and
M5 places remain.

Every rail has an M2-to-M5 via stack on each M5 strap of its net that crosses
it. pdngen ends the core's M5 straps one rail of their net short of a macro's
halo, which leaves the last row below or above each macro with no stack: under
banks 1 and 2 that rail ran 66 um between feeds, and sign-off read 7.00% of
static drop on it (run signoff-a12). ``flow/grid_ends.tcl`` lengthens each
strap over that rail and adds the stack (61 in all: 58 on VDD and 3 on VSS).
The closing ECO's route stage runs it before it routes; the power grid stage
is to run it too at the next full run of the flow.

Feed points
^^^^^^^^^^^

The static drop is judged with feed points where the chip's M8 straps cross the
block's M7 supply pins. The chip's straps are assumed to run east to west,
VDD and VSS alternating every 20 um, so each net has a feed every 20 um in x
and every 40 um in y. Only the pins are fed, since the chip grid reaches no
other shape of the block. ``scripts/feed_points.py`` writes the points into the
``[power]`` section of ``signoff/bluebell_rb.toml``. The reinforcement leaves
them unchanged (108 on VSS, 126 on VDD).

The analysis adds 7 mW to each 256x256 macro and 2 mW to each 64x64 macro, on
top of the power that the macro's Liberty view gives for the workload. In the
whole sign-off run of run a2 that came to 9.6 mW for each bank and 7.0 mW for
each buffer SRAM, 105.0 mW of the 151.7 mW in all. Each buffer SRAM therefore
draws 10 mA from each rail over 234 um\ :sup:`2`, about twenty times the
block's mean current density.

Budget
^^^^^^

Drops of nested levels add, so the limit is shared out. The 3% per rail is this
block's own share, from the M8 crossings to the cells. The chip's grid above M8
has its own share, outside this block. Within the block the 3% is split as
follows, so that the grid script can size each level on its own.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the supply
     - At 0.7 V
   * - A: M7 straps and the vias from M8 and to M6
     - 0.5%
     - 3.5 mV
   * - B: M6 and M5 straps and their vias
     - 1.0%
     - 7.0 mV
   * - C: M2 and M1 rails and the via stacks down from M5 (for a macro, the
       M4 vias and its own stripes)
     - 1.5%
     - 10.5 mV
   * - block total, per rail
     - 3.0%
     - 21.0 mV

Sizing
^^^^^^

M7 is at its widest legal width (0.544 um), so a level that needs more M7 gets
more straps. A strap between feeds 40 um apart is 0.401 x 40 / 0.544 = 29.5
ohm. At the block's mean density (about 150 mW over 92,000 um\ :sup:`2`) each
such segment carries about 1.9 mA, and a uniformly loaded segment fed at both
ends drops I x R / 8, about 7 mV or 1%. Over the buffer column a segment of the
VSS strap carries one SRAM's 10 mA, so level A there is several times its
share. The estimate below gave 15.8 mV on VSS (4.5 times the share), so the
column's straps become bundles of seven, tied every 2.7 um through the M6 rows.
That brought level A to 9.1 mV on VSS and 4.5 mV on VDD, still over its share,
because the chip feeds each bundle at one point on its centre strap and the
current reaches the other six through the M6 rows. The total meets the limit
with 0.7% to spare, and level A at the column remains an open item.

VDD has no pin strap over the column, so each SRAM's VDD current crosses about
7.3 um of M6 from the straps at x = 293.08 and 313.08 um. An M6 strap of 0.288
um is 1.32 ohm/um, or 9.6 ohm over that distance, and with five rows an SRAM
each row carries about 1 mA, so level B on VDD came to 12.7 mV against 7.0. The
rows at half pitch halve that path's resistance, and level B on VDD fell to 6.3
mV. Level C at the SRAMs came to 4.7 mV on VSS and 5.1 mV on VDD, within 10.5
mV, so the macro grid's M5 straps stay as they are.

Elsewhere level A is over its share too (5 to 8 mV at the banks and in the
cells away from the column), but the total there is below 10 mV (1.4%). That
grid is left unchanged, to keep M7 free for the pins of the north and south
edges. By the segment figure above, meeting the split there would take two or
three M7 straps a net every 20 um.

Estimate
^^^^^^^^

The figures below are estimates for sizing, not a sign-off result. They come
from OpenROAD's ``analyze_power_grid`` on the placed database of run a3, with
the grid rebuilt by ``flow/pdn.tcl`` (before: commit 115356e, after: commit
abf335a), run as sign-off runs it: the layer resistances of the extraction
rules, the feed points above, 9.6 mW on each bank and 7.0 mW on each buffer
SRAM, and the remaining 46.7 mW spread over the standard cells by area. The
levels are found by running the analysis again with level A and then levels A
and B made ideal. Only a whole sign-off run on a routed database gives the
block's figure, and run a2's was 4.00% on VSS and 3.66% on VDD.

.. list-table:: Worst static drop, estimate on the placed database of run a3 (mV)
   :header-rows: 1

   * - Place
     - VSS before
     - VSS after
     - VDD before
     - VDD after
   * - buffer SRAMs, worst
     - 26.3 (3.76%)
     - 16.3 (2.33%)
     - 24.7 (3.53%)
     - 15.8 (2.26%)
   * - cells beside the column
     - 18.5
     - 10.1
     - 11.1
     - 6.3
   * - cells elsewhere
     - 9.9
     - 9.4
     - 6.9
     - 6.9
   * - banks
     - 9.2
     - 9.2
     - 8.1
     - 8.1

.. list-table:: Levels at the worst buffer SRAM of each case, estimate (mV)
   :header-rows: 1

   * - Level
     - Share
     - VSS before
     - VSS after
     - VDD before
     - VDD after
   * - A
     - 3.5
     - 15.8
     - 9.1
     - 6.9
     - 4.5
   * - B
     - 7.0
     - 5.9
     - 2.5
     - 12.7
     - 6.3
   * - C
     - 10.5
     - 4.7
     - 4.7
     - 5.1
     - 5.1

Area check
~~~~~~~~~~

The macros take 8 x 33.25 x 84 + 4 x 8.36 x 28 = 23,280 um\ :sup:`2`. The
outline is sized from the standard cells, taps and macros at global placement
of the frozen RTL (`RTL freeze`_).

.. list-table:: ORFS synthesis and global placement
   :header-rows: 1

   * - Figure
     - *T* = 32, first cut
     - *T* = 48, first cut (run place-a0)
     - Frozen RTL, 364 x 300 um (run freeze)
   * - Cells after synthesis, macros included
     - 102,109
     - 133,536
     - 132,673
   * - Area after synthesis, macros included
     - 37,102 um\ :sup:`2`
     - 40,930 um\ :sup:`2`
     - 40,742 um\ :sup:`2`
   * - Standard cells and taps at global placement
     - 18,913 um\ :sup:`2`
     - 21,101 um\ :sup:`2`
     - 21,008 um\ :sup:`2`
   * - L-shaped placement core
     - 69,136 um\ :sup:`2`
     - 69,136 um\ :sup:`2`
     - 92,734 um\ :sup:`2`
   * - Utilization of the L-shaped core
     - 61%
     - 64.2%
     - 47.8%

The estimate was about 50,000 cells. The banks take about 46,000 cells for
their write buffers of four 256-bit rows, their read registers, and the
five-way bypass that chooses the row for cycle 5 among the read register and
the four buffer rows. About one cell in six is the inverter behind a flop,
because the scan flops have only an inverted output. The count at 48 entries
is above the planned ceiling of 100,000 cells and within the 150,000 that the
synthesized netlist may hold.

At 48% the cells, taps and macros need a core of 44,288 / 0.48 =
92,270 um\ :sup:`2`. The outline keeps the first cut's proportions and the
notch's 35% by 40%: 364 x 300 um less the 127.4 x 120 um notch gives
94,512 um\ :sup:`2`, and the core, 1.08 um inside the die, 92,734 um\ :sup:`2`.

RTL freeze
----------

The RTL is frozen at commit 7039fd9. From then on an RTL change needs a reason
from a report, a review or a failing test, and its commit gives that reason.
At freeze the synthesized netlist has 132,673 cells, with 40,742 um\ :sup:`2`
of standard cells and macros. At global placement the standard cells and taps
take 21,008 um\ :sup:`2` and the macros 23,280 um\ :sup:`2`, which is 47.8% of
the 92,734 um\ :sup:`2` L-shaped core of the 364 x 300 um outline (run freeze,
the flow through global placement on that commit). The outline and its notch
are held by goals in the sign-off configuration.

The back-invalidation records and the line slots taken at a read's first flit
came after freeze, because the bench's workload and full-cache runs missed the
throughput goals (`Tracker size`_). Synthesis of commit 256b8f9 gives 142,673
cells and 41,924 um\ :sup:`2` with the macros, against 131,007 cells and
40,632 um\ :sup:`2` for the frozen RTL with state encodings kept. The flow
through detailed placement on that commit puts the cells and taps at
22,445 um\ :sup:`2`, 49.3% of the L-shaped core with the macros. The
line-slot credits of commit 9c25dc7 (a 6-bit count, its flag and a 2-bit
report of freed slots) came later still, after a review of the changed plan
(Bluebell-RB design review, rows R39 to R45), together with the filter bank's stage-5
row source (commit 3e32539, for the worst routed path of run a3).

The RTL is frozen again at commit 8f5e348, which merges all of these. Its
synthesis, with AO221 and AO32x1 kept out for the detailed router, gives
144,610 cells and 42,210 um\ :sup:`2` with the macros. At global placement
the standard cells and taps take 22,680 um\ :sup:`2`, which with the macros
is 49.6% of the L-shaped core, within the 2 points of the 48% target that
the floorplan check allows (the CI run of commit 8f5e348 on a clean clone).
The outline stays at 364 x 300 um.

At detailed placement, with ideal clocks and before the clock tree and its
timing repair, the worst ring-clock path misses by 243 ps. It runs from the
tracker's request register through an entry's allocation, ``data_expected``
and the staging ready into the clockwise cluster stop's grant and
``u_cr_cw.out_dat``. The frozen RTL's worst path ended in the same register and
missed by 90 ps at the same stage (run place-a3), and repair on the tree
brought that run to +1.0 ps. The cycle-2 match misses by 101 ps into a bank's
address flops through an entry's 38-bit compare, and the records' compares
pass there with 76 ps to spare. The inbound buffer's ready paths pass with
47 ps. Timing on the tree has not been measured for this commit.

Three changes after that freeze shorten the longest path classes without
changing any cycle at the ports. Each cluster entry registers whether the
arriving request is its own (commit 7765566), staging finds its free slots by
a parallel prefix (commit 08afd7a), and the inbound buffer decides its read
and direction from the stored rows (commit 94e6d05). The table gives the worst
slack of each class and its depth in cells after the launching flop. The
netlists come from ``make synth`` and are timed in OpenSTA with ideal clocks,
the SS libraries and the functional constraints, without wires, so every slack
is larger than at placement. Syntheses that differ only outside a class move
its slack by up to about 100 ps, because the mapper trades depth for area
wherever a path meets the period, so the depth is the steadier figure.
Synthesis of commit 94e6d05 gives 145,877 cells and 42,300 um\ :sup:`2` with
the macros.

.. list-table::
   :header-rows: 1

   * - Path class
     - 8f5e348
     - 94e6d05
     - c2dcc50
   * - Request register to the cluster stops' ``out_dat``
     - 222.4 ps, 28 cells
     - 378.7 ps, 21 cells
     - no path
   * - Any flop to the cluster stops' ``out_dat``
     - 222.4 ps, 28 cells
     - 345.5 ps, 22 cells
     - 414.3 ps, 19 cells
   * - Request register to the staging slots
     - 234.0 ps, 25 cells
     - 380.7 ps, 21 cells
     - 470.3 ps, 16 cells
   * - Global stops' input flop to their ``out_dat``
     - 392.4 ps, 19 cells
     - 341.8 ps, 22 cells
     - 492.3 ps, 17 cells
   * - Ejection queue pointer to the buffer SRAMs' write pins
     - 116.7 ps, 34 cells
     - 195.7 ps, 24 cells
     - 239.6 ps, 23 cells
   * - Ejection queue pointer to ``holds_slot``
     - 186.9 ps, 34 cells
     - 246.6 ps, 31 cells
     - 377.8 ps, 23 cells
   * - Record dirty bit to the credit count
     - 252.6 ps, 30 cells
     - 300.7 ps, 27 cells
     - 346.2 ps, 28 cells
   * - Bank ``init_done`` (``ring_ready`` at c2dcc50) to the error log register
     - 494.0 ps, 18 cells
     - 477.7 ps, 19 cells
     - 442.7 ps, 18 cells
   * - Entry busy bit to the cluster stops' ``out_dat`` and ``out_snp``
     - not measured
     - 345.5 ps, 22 cells
     - no path
   * - Entry busy bit to the staging slots
     - not measured
     - 352.9 ps, 23 cells
     - 476.7 ps, 19 cells
   * - Eastbound stop's input flop to its ``out_dat`` and ``out_req``
     - not measured
     - 316.4 ps, 22 cells
     - 467.0 ps, 16 cells
   * - Westbound stop's input flop to the entries' ``writeback_unsent``
     - not measured
     - 449.9 ps, 20 cells
     - 407.5 ps, 23 cells
   * - Global stops' input flop to the inbound slots' entry numbers
     - not measured
     - 407.4 ps, 20 cells
     - 421.4 ps, 18 cells
   * - Injection register valid bits to ``holds_slot``
     - not measured
     - 275.7 ps, 28 cells
     - 421.8 ps, 20 cells
   * - Bank ``init_done`` (``ring_ready`` at c2dcc50) to the staging clock gates' enables
     - not measured
     - 758.3 ps, 6 cells
     - 746.2 ps, 7 cells
   * - Worst ring-clock endpoint
     - 116.7 ps
     - 154.5 ps
     - 209.9 ps
   * - Ring-clock endpoints under 200 ps and 300 ps
     - 275 and 2,467
     - 30 and 1,446
     - 0 and 307

The global stops' class was not changed. Its path runs from the flit's
transaction number through the ``read_open`` select of the inbound buffer's
ready into the stop's grant, and its difference lies within the spread above.

The RTL is frozen again at commit 4fcd1e5, which merges the three. Through
detailed placement (run place-a8 on that commit) the standard cells and taps
take 22,704 um\ :sup:`2`, 49.6% of the L-shaped core with the macros. With
ideal clocks the worst ring-clock path misses by 100 ps, against 206 ps for
commit 8f5e348 at the same stage (run route-a7). The total negative slack,
less the four bounds on the buffer SRAMs' write clocks that ideal clocks
break, is -40.0 ns against -230.3 ns. The worst path now starts at
the registered writeback flag of a request and ends in ``u_cr_cw.out_dat``
through the staging's acceptance. Timing on the tree has not been measured for
this commit.

Run place-a8 was then given the clock tree of clock tree study 6. Before
repair, on placement parasitics at SS, setup missed by 200 ps at 3,032
endpoints, and four path classes held most of the 3,000 worst. Four changes
take them apart, again without changing any cycle at the ports, and the last
column of the table above gives the figures after all four (commit c2dcc50,
which also writes the stop's grant select in a form that Icarus reads):

* Each ring stop works out its grants twice, with the ``dat`` slot held and
  with it taken, and the ``dat`` ready selects (commit c2e50df). The global
  stops' input flop to their ``out_dat`` and ``out_req`` held 106 endpoints
  through the inbound buffer's ready.
* Each cluster entry registers ``data_expected`` a cycle ahead (commit
  39d016d), so no cluster entry's busy bit or allocation reaches the staging
  ready. The class from an entry's busy bit to the cluster stops' ``out_dat``
  and ``out_snp`` and to the staging slots held about 630 endpoints.
* ``ring_ready`` is registered from the banks' ``clearing`` flags (commit
  bd7dba7), which takes the gather of eight flops across the bank array off
  every eject and grant. Its class ended in the error log (20 endpoints) and
  in the staging clock gates' enables, where the worst reported path missed
  by 192.5 ps.
* The inbound buffer clears an entry's ``holds_slot`` bit from the read in
  flight, a cycle after the read of the slot's last flit (commit 60fdb46).
  Only an accepted ``FILL`` reads that bit, and none can be accepted for the
  entry in that cycle. The class from the injection registers' valid bits to
  ``holds_slot`` held 40 endpoints.

Synthesis of commit c2dcc50 gives 146,306 cells and 42,329 um\ :sup:`2` with
the macros. The westbound stop's writeback class reads 42 ps worse than at
94e6d05, with three cells more, which lies within the spread above. Timing on
the tree has not been measured for c2dcc50.

The RTL is frozen again at commit daeb463, which merges the four. Through
detailed placement (run route-a9) the cells and taps take 22,626
um\ :sup:`2`, 49.5% of the L-shaped core with the macros, and with ideal
clocks the worst ring-clock endpoint misses by 82 ps (a scan output against
its budget), with -6.5 ns of total negative slack less the SRAM write-clock
bounds, against -40.0 ns at 4fcd1e5. No bench assertion covers the argument behind the
``holds_slot`` change. A lockstep simulation of c2dcc50 against 4fcd1e5, built
outside the repository, compared every output at every edge over 84 bench runs
(the twelve runs with seeds 1 to 7) without a difference.

One change follows that freeze, with sign-off's rtl check of run signoff-a12
as its reason: the tracker's core injection queues no longer store the core
number's high bit, which each direction holds constant, and add it at the
queue's output (commit 2dea93e). Synthesis had replaced the stored constant
by the constant itself, so that the netlist's ``u_cr_ccw.out_snp[1]`` took no
input from the queue while the comparison with the RTL took the slot flops as
free. No cycle at the ports changes (bench figures 993, 992 and 993 per 1,000
cycles, as before). Synthesis gives 146,017 cells and 42,276 um\ :sup:`2`
with the macros, placement puts the cells and taps at 49.5% of the L-shaped
core, and sign-off's rtl check passes on the placed netlist (run route-a13).

The RTL under sign-off is that of commit 5f6ed17, with the rules of
`Outbound staging`_, `Inbound buffer`_ and `Resets`_ as they stand. It
writes one select of the ring stop of commit 8d86b2f in a form that Icarus
reads, with the same function. Synthesis of 8d86b2f gives 147,670 cells and
42,412 um\ :sup:`2` with the macros.
Its layout is a run of the flow from synthesis of this RTL (run a19,
``runs/a19.rst``), in which synthesis gives 148,741 cells.

Derived sizes and margins
-------------------------

Bench model for throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~

Throughput is measured at saturation by the bench run ``test=workload``. Its
cores keep every tag busy with reads and writebacks of uniformly random lines in
equal numbers, and it counts completed lookups, inbound flits and outbound flits
per 1,000 cycles after the first 2,000. The goal is 990 of each.

Each global hop costs two cycles (stop and link). The mean shortest path on 32
stops is 8 hops (about *N*/4, Intel Ring Interconnect, section 4), so a round
trip is 32 cycles and the home answers 36 cycles after a request leaves the
block. A cluster hop also costs two cycles, so a message takes 3 cycles on
average between a core and the bridge.

Request latency
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - -1
     - ``RD`` on ``cr_*_in``
   * - 0
     - In the input port flop, ejected into the request register
   * - 1
     - Written into its entry, with the direction to its home
   * - 2
     - Chosen among the entries waiting to send, loaded into the request
       injection queue of that direction
   * - 3
     - Granted by the global stop, loaded into the output port flop
   * - 4
     - ``RD`` on ``gr_*_out``

The latency is 5 cycles against a limit of 8 when nothing else waits, and
``test=latency`` measures 5. A ``WB`` takes the same path. A snoop miss
answers in 9 cycles (``SNP`` on ``gr_*_in`` in cycle -1, ``SRSP`` on
``gr_*_out`` in cycle 8). A ``FILL`` flit that cuts through reaches
``cr_*_out`` 4 cycles after ``gr_*_in``.

Tracker size
~~~~~~~~~~~~

Each cluster entry belongs to one tag, and a core cannot reuse a tag before the
response has reached it. Little's law must therefore count the tag's whole
round trip, from a request on ``cr_*_in`` to the next request on the same tag.
With reads and writebacks in equal numbers, the goal of 990 flits per 1,000
cycles each way is 0.99 transactions per cycle, so the tags in use must be
0.99 times the mean round trip. The plan took 58 cycles for a read and 16 for a
writeback, a mean of 37 cycles and 36.6 tags, which led to *K* = 10 (*T* = 44,
40 tags).

.. list-table:: Bench run ``test=workload``
   :header-rows: 1

   * - Entries
     - Tags
     - Flits per 1,000 cycles each way
     - Mean round trip (cycles)
   * - 32
     - 28
     - 701
     - 28 / 0.701 = 40
   * - 44
     - 32 in use
     - 797
     - 
   * - 44
     - 40
     - 948
     - 41.5 (read 64, writeback 19)
   * - 48
     - 44, of which 32 read tags
     - 963
     - read 66, writeback 20
   * - 48, four-entry inbound ejection queues
     - 44, of which 32 read tags
     - 988
     - read about 65
   * - 48, six back-invalidation entries
     - 40, of which 32 read tags
     - 964
     - read 63, writeback 20
   * - 48, line slots at the first flit, 16 records (commit 2bd3444)
     - 44, all of them read tags
     - 992 (lookups 993, outbound 994)
     - read 66, writeback 22
   * - 48, line-slot credits taken with the ``RD`` (commit 9c25dc7)
     - 44, all of them read tags
     - 992 (lookups 993, outbound 993)
     - read 66, writeback 22

The 797 was measured before the bench's cores could use more than eight tags
each, and at 40 cycles it is what 0.797 x 40 = 32 tags carry. With all ten tags
in use, each core keeps every one of them open all the time, and the same run
gives 948 to 951 over three seeds.

The goal is not met at 44 entries. The limit is the number of tags against
their round trip, which is longer than planned: a read holds its tag for 64
cycles, not 58. At a mean of 41.5 cycles the goal needs 0.99 x 41.5 = 41.1
tags, one more than 44 entries give, and 40 tags carry at most 40 / 41.5 =
0.964 transactions per cycle, or 964 flits per 1,000 cycles.

Up to commit 7039fd9 reads bound first. Each read tag owned one of the inbound
buffer's 32 line slots, so reads could use only tags 0 to 7, and at 0.495 reads
per cycle and 64 cycles they needed 31.7 of those 32 tags. More entries added
only writeback tags. The runs at 48 entries showed all 32 read tags open and
reads stopping at 32 in flight. They also showed ``FILL`` flits turned away by
a full two-entry ejection queue of the inbound buffer, each of which came back
33 cycles later and lengthened its read. Four-entry queues cut those
circulations from 224 to 16 a run. The row with six back-invalidation entries
gave up one writeback tag per core for four more of them, and at 40 tags and
41.5 cycles the run gave the 964 that the tags carry.

Both limits are now removed. A read takes a line slot at its first ``FILL``
flit, so any tag can read, and back-invalidations use records beside the
entries, so only four entries are reserved. At *T* = 48 each core has
*K* = 11 tags, 44 in all, which carry 44 / 41.5 = 1.06 transactions per cycle.
The single lookup per cycle is then the limit. It is 99% busy at the goal, so
stalls and replays may cost at most 1% of the cycles.

The last row comes from ``test=workload`` with seed 1 on commit 2bd3444, run
with the bench of commit 7039fd9 changed only to the numbering of this page
and with its cores reading on every tag. Every core kept all 11 tags open, 8.2
of them reads, with no replay, 23 ``FILL`` circulations and at most 13 line
slots busy. The row for commit 9c25dc7 comes from ``test=workload`` with the
testbench that follows this numbering (the bench of the verification branch at
commit 8058cca), run outside the repository on that RTL. Every core again kept
all 11 tags open, 8.2 of them reads, with no replay, two first flits refused
for a full ejection queue and at most 13 line slots busy, so the credits cost
the workload nothing that the run can see. The figures stand until the bench
in the repository follows this numbering and gives them again.

Back-invalidation records
~~~~~~~~~~~~~~~~~~~~~~~~~

The workload run keeps only a few lines in each core, so its filter is far
from full and it sees almost no back-invalidations. Once the four L2 caches are
full, nearly every fill evicts a line. The bench run ``test=full_caches`` at
commit 7039fd9 gave 296 evictions per 1,000 cycles against 305 fills, and a
mean of 12 cycles from a ``BINV`` on ``cr_*_out`` to the end of its
back-invalidation, because the bench's cores answer at once. A record is held
from cycle 6 of its fill, about 3 cycles before its first ``BINV`` leaves, and
``backinv_available`` counts it two cycles early, so a record is busy for
about 17 cycles. At the goal of 0.495 fills per cycle, 0.49 evictions per
cycle keep 0.49 x 17 = 8.3 records busy on average.

Fills that find every record busy replay, and each replay takes a lookup that
the goal cannot spare. Taking evictions as random arrivals, the Erlang loss
formula gives the share of them that find no record: 41% with six, 0.6% with
16 and 0.02% with 20. The six entries of commit 7039fd9 held the run to 310
lookups per 1,000 cycles with 4,110 replays. Sixteen records bring the replays
to about 0.003 per cycle by this estimate.

The same changed bench measured ``test=full_caches`` with seed 1 on commit
2bd3444, its cores reading on every tag. With 44 read tags the fills rose to
0.64 per cycle and the evictions to 0.626 per cycle, and the records were busy
12.6 at a time on average (20 cycles each) and all 16 at the peak. The 305
replays in the 4,499 cycles measured, 11% of the evictions, match the loss
formula at that load (7.5%) plus the replays of the removed-line history. The
run gave 1,276 inbound and 1,292 outbound flits per 1,000 cycles, both above
the goal of 990, and 657 lookups. At the goal's 0.49 evictions per cycle and
20 cycles a record, 9.8 records are busy and 2% of the evictions find no free
record at once (estimate).

With the line-slot credits (commit 9c25dc7, the same bench as the last row of
`Tracker size`_) the credits bound the fills at 0.60 per cycle, as `Inbound
buffer size`_ derives. ``test=full_caches`` gave 1,200 inbound and 1,233
outbound flits and 642 lookups per 1,000 cycles, with 574 evictions. The
records were busy 4.7 at a time on average and 9 at the peak, counted from
the first ``BINV`` to the last ``SACK``, and never all busy. The run replayed
one lookup per 1,000 cycles, against 68 at commit 2bd3444.

The lookups of that run cannot reach 990. Once the caches are full the
back-invalidations free the cores' lines, so the cores send few writebacks of
their own (89 in the window against 2,871 fills) and nearly every lookup is a
fill. Fills are bounded by the read tags, 44 tags over a 66-cycle round trip
or 0.67 per cycle, and the run at commit 2bd3444 gave 0.66. The credits now
bound them lower, at 0.60. The goal of 990 lookups needs the
workload's mix of one writeback or clean evict for each read.

The record count rests on how fast the cores answer a ``BINV``. The figures
above assume a core that answers in the cycle after the ``BINV`` reaches it,
as the bench's cores do. Each cycle of answer time adds a cycle to a record's
life. With the loss formula at 0.49 evictions per cycle, 16 records turn away
0.6% of the evictions at 17 cycles, 2.0% at 20, 2.7% at 21 and 4.4% at 23.
Each refusal costs at least one lookup, so the 1% stall budget of `Tracker
size`_ (about 2% of 0.49 evictions) holds for records of up to 20 cycles, that
is for cores that answer a ``BINV`` within 3 cycles of its arrival. Slower
cores cost lookups at full caches in proportion.

More records are not worth their cost at this answer time. With one number
for each record at both the home and the cores, 16 is the most that the 6-bit
transaction number allows. A home sees entry numbers 0 to 47, of which 2 and
3 are not built, and a core sees its tags 0 to 10 and ``SINV`` numbers 32 and
33, so only 48 to 63 are free on both sides. Separate numbers at the home and
at the cores would allow 18 records (numbers 2, 3 and 48 to 63 at the home),
which at 23 cycles still turn away 1.8%. Each record adds
about 60 flops (the 38-bit line and its state), about 960 in all, and a
comparator of 16 line bits in cycle 2. The entries' 38-bit comparators still
set the depth of the match, and its OR grows from 48 to 64 inputs.

Two other designs were weighed. A record in every cluster entry, so that a
fill waits only for its own entry's last eviction, needs 44 numbers at the home
where 18 are left, and its dirty ``WB`` would carry the entry's number while
the tag is in use again for another ``WB``, which the home could not tell
apart. It also costs 44 records where 16 suffice. More reserved entries take
tags from the workload: 16 back-invalidation entries at *T* = 48 would leave
28 tags, which carry 0.67 transactions per cycle. A shorter life is not
available either, because most of the 17 cycles is the cluster ring's round
trip to the cores.

Inbound buffer size
~~~~~~~~~~~~~~~~~~~

A line slot is busy from the first ``FILL`` flit of a read until its second
flit leaves it. That covers the report to the tracker, the wait for the lookup,
cycles 1 to 6 of the fill lookup and the read of the row, about 17 cycles under
the workload (estimate). At 0.495 reads per cycle
about 8.4 slots are busy on average, so 32 slots leave room for bursts and for
fills that wait on a record. The 64 rows of the four macros set the 32 slots.
The changed bench of `Tracker size`_ measured 6.3 busy slots on average and 13
at the peak in ``test=workload``, and 9.9 and 23 in ``test=full_caches`` (commit
2bd3444).

The credits are the tighter bound, because a credit is held from the ``RD``
until the slot frees. That is the home round trip of about 36 cycles plus the
slot's 17, about 53 cycles. At 0.495 reads per cycle about 26 of the 32
credits are busy on average, and the loss formula gives 4% of reads that find
fewer than two free and wait a few cycles (estimate). The 44 tags carry 1.06
transactions per cycle at the measured round trip, which leaves room for that
wait. Once the caches are full the fills rise above 0.6 per cycle, where
32 / 53 = 0.60 reads per cycle is the most the credits carry, so
``test=full_caches`` is bounded by the credits rather than by the tags. At
commit 9c25dc7 (bench of `Tracker size`_) it gave 0.60 fills per cycle, and
reads held a line slot 8.0 at a time on average and 14 at the peak. In
``test=workload`` they held 7.4 and 13. The bench does not count busy
credits. A count added to a copy of that RTL outside the repository, with
seed 1, gave 23.0 credits busy on average and 32 at the peak in
``test=workload``, with fewer than two free in 1.7% of the cycles, and 29.6
and 32 in ``test=full_caches``, with fewer than two free in 65% of the cycles.
Both runs ended with every credit returned.

The write port takes one flit per cycle. Every second flit of a line is written
(0.5 per cycle), and so is a first flit that finds no free cluster injection
register. A second flit ejected in the same cycle waits in its direction's
ejection queue. The workload run prints how many ``FILL`` flits circulated.

Outbound staging size
~~~~~~~~~~~~~~~~~~~~~

Writeback flits arrive at up to 0.99 per cycle. A slot is busy from the cycle
after it takes a flit until the global stop grants it, one cycle at least and
two to three when the global data lanes carry passing traffic. Writebacks
therefore keep two to four slots busy, and dirty snoop and back-invalidation
data share the same slots. Eight slots cover both. ``test=staging`` blocks both
global data lanes so that the slots fill and flits circulate.

Global corridor
~~~~~~~~~~~~~~~

The corridor carries the 452 eastbound wires from the west strip to the hub and
the 452 westbound wires back, 904 in all. The tracks come from the ASAP7
technology LEF.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch (um)
     - Tracks in 45 um
     - Less straps
   * - M4
     - 0.048
     - 937
     - 937 (no straps)
   * - M6
     - 0.064
     - 703
     - 578 (two 0.288 um straps every 4.32 um block 12 of 67.5 tracks)
   * - M2
     - 0.036
     - 1,250
     - not counted (rails every 0.27 um, cell pins, twice the resistance of M4)

M4 and M6 give 1,515 tracks. After the router's 25% reserve, 1,136 are usable,
232 more than the 904 wires. A 30 um corridor gives only 758 (row R10). The
narrowest corridor that fits is 904 / 0.75 / 33.7 tracks per um = 36 um, so 45 um
leaves 9 um of margin.

This count assumes that M4 loses no tracks to the via stacks that join the M2
rails to the M5 straps. If each stack blocks two M4 tracks at every rail, M4
keeps 64% of its tracks and the corridor gives (600 + 578) x 0.75 = 884 usable
tracks, 20 short. The macros block only M1 to M4, so M6 over row 2 adds
84 x 12.8 x 0.75 = 806 usable tracks, of which the row's lookup and result buses
take about 470. The rest covers the shortfall (row R19).

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers. A port path
gets the period less the external delay, and from that it loses 33 ps of setup
uncertainty, about 30 ps of flop setup (SDFHx1 at SS), up to 30 ps because its
register may be clocked that much before the mean, and about 15 ps of clock
derate on the unshared part of the tree. The 5% derate on cells and nets then
applies to what is left.

.. list-table::
   :header-rows: 1

   * - Ports
     - Period less external delay (ps)
     - After uncertainty, setup, offset and clock derate (ps)
     - Path delay before the 5% derate (ps)
   * - ``gr_*`` in A0
     - 1,111 - 500 = 611
     - 503
     - 479
   * - ``gr_*`` in B0
     - 1,111 - 610 = 501
     - 393
     - 374
   * - ``cr_*``
     - 1,111 - 400 = 711
     - 603
     - 574
   * - ``ahb_*``
     - 5,000 - 2,000 = 3,000
     - 2,892
     - 2,754

For an output the path starts at the register's clock pin and includes its
clock-to-output delay, about 60 ps at SS. Every global port path is designed
from A0 on to 360 ps before derate, which meets B0 with 14 ps to spare. The
architecture plan's 400 ps would miss B0 by 26 ps (row R20).

Inputs have no minimum delay in the requirements, so they are held with a
minimum of 0. At the FF corner a port path must then exceed the flop's hold
time, the 8 ps hold uncertainty and the register's offset after the mean, about
15 to 45 ps in all. A path from the pin to a flop placed beside it is shorter,
so each input bit that needs it gets a hold buffer, at most 1,808 in all. Each
costs about 15 ps at SS, which the targets above include.

The pass-through path is the longest one-cycle path. From a ``gr_eb`` input
flop in the west strip to its output flop at the east edge it runs about
390 um. With repeaters on M4 and M6 (about 0.35 ps/um at SS, an estimate) the
wire takes about 135 ps, the eject decode and the output multiplexer about
100 ps, and clock-to-output, setup and uncertainty about 125 ps, so it uses
about 360 of the 1,111 ps.

Clock insertion
~~~~~~~~~~~~~~~

The root is at the inner corner, (238, 180). The farthest flops are the lowest
port flops of the west strip, near (10, 35), 228 + 145 = 373 um away. The bank
channels are at most 300 um away and the cluster band 250 um.

Assume a fixed part of about 180 ps at SS for the root multiplexer, four buffer
levels, the clock gate and the leaf net. The range behind row R12 (320 to 390 ps
for 455 um) then implies 0.31 to 0.46 ps/um for the trunk. For 373 um this gives
an insertion of 295 to 350 ps against 350 ps, so the outline leaves no margin
for a trunk slower than the estimate. The near flops get delay on their
branches to keep the skew within 80 ps. The first tree (run a1) measured about
360 to 660 ps at SS, far above this estimate, because the tree builder
balanced the ungated flops against the clock-gate pins rather than the flops
behind them.

The tree is therefore built by ``flow/cts_tree.tcl``. The ring clock
multiplexer sits at the ``clk`` pin, and a root buffer drives an H-tree from
the centre of the core, with a buffer for each branch at the centre, the
halves and the quarters, to the 16 regions of about 91 x 75 um. The root and
branch buffers are BUFx12f, which are faster than a BUFx24 on a branch of
about 20 fF. Each region has a BUFx24 at its centre for every eight of its
taps, and each tap drives up to 70 fF by estimate. Below a tap there is one
cell: a clock gate, a leaf buffer or an SRAM clock buffer. Every clock gate is
cloned once for each part of its flops, cut by squares of 40 um and by an
estimated load of 28 fF, and each gate or clone sits at the median of its
part and drives it directly (an ICGx8DC, or an ICGx4 on a part of 12 fF or
less).
The clones share their gate's enable and scan enable. The ungated flops hang on
leaf buffers of up to 32 flops in squares of 20 um, and each SRAM clock pin has
one buffer beside the macro. Every flop is thus eight cells from the ``clk``
pin. All clock cells are SLVT.

The nets driven by the root, branch, region and tap buffers drive no
register. Global routing lays them on M4 to M7 with double spacing, because
in run route-a6 they ran mostly on M2 to M5 and the routed tree came 57 ps
later than its placement estimate at SS. Before repair and on the placement of
run route-a6, the tree of commit df0e016 gives 342 ps of insertion and 67 ps of
skew at SS on placement parasitics, and 291 ps and 48 ps on global-route
parasitics under the earlier rule of double width and spacing
(``runs/cts-study-6.rst``).

Routed on sign-off's parasitics, the same tree came 57 ps later (run
route-a6), because its trunk and region nets ran mostly on M3 to M5, at 19 to
36 ohm/um. Global routing therefore keeps every clock net that drives no
register on M4 to M7 (M4 joined M5 to M7 in commit 5e4129a, since with M6 as
the range's only horizontal layer the global route did not converge), and
gives the nets of the ``clk`` tree that drive only buffers, clock gates or the
clock multiplexer and span more than 20 um a rule of double spacing at each
layer's default width. That covers the trunk, region and tap nets, 131 nets in
run route-a6 and 177 in route-a12. The rule had double width as well until
commit 19bbf69; ASAP7 allows only the widths of each layer's width table and
only rectangular shapes, and the double-width nets were in 30% of the
violations left after the detailed router's second iteration in run route-a11
(``runs/route-a11.rst``). Without it, the latest clock arrival on global-route
parasitics rose from 315.9 to 381.0 ps at SS (route-a10 and route-a12).

B0
--

B0 is an ECO script on A0's routed database. Both global budgets tighten to
610 ps, so a global port path has 501 ps, and the ``gr_eb_out_*`` pins (452)
move to the north-facing edge below the notch. The ECO has these limits:

* The clock tree is frozen. No clock cell is added, moved or resized.
* A flop that moves stays on its leaf, and the skew and insertion limits still
  hold.
* The SRAMs and every other pin stay in place.
* At most 2,500 cells are added or moved.
* The result is equivalent to the unchanged RTL.

A0 is built so that B0 stays within these limits. The ``gr_eb`` output flops sit
in pin order at the northeast corner of the hub, under the new pin positions,
and every global port path already meets the B0 budget (see `Port budgets`_).
The ECO moves the 452 pins, reroutes their nets, and at most adds or resizes one
buffer on each, about 450 cells. Any setup or hold repair comes on top, within
the 2,500.

The ECO
~~~~~~~

``make b0`` builds B0 on a copy of A0's final database in ``build/flow/b0/``.
The ECO session ``eco/b0.tcl`` reads sign-off's SS and FF parasitics of A0 for
every net that it leaves alone, as the closing ECO does, and the functional
constraints of B0 (``constraints/b0_func.sdc``, which takes A0's and sets the
``gr_*`` delays to 610 ps). Shift mode keeps A0's constraints. The session sets
up the global router as the flow does, and then gives every net back the
non-default rule that it had in A0, so that the clock nets stay as they are.

The ``gr_eb_out_*`` pins keep A0's order, sorted by name with bus bits in
numerical order, which is the order in which they climbed the east edge. They
are spread evenly from west to east over the free places on y = 180 um between
x = 241 and 364 um. A free place is every second track of M5 or M7 whose pin
keeps the layer's spacing from every supply shape across it. That leaves out
the M5 straps, the M7 straps and, over x 291 to 315 um, the M7 reinforcement of
the buffer column. Each moved pin's net loses its wires and is routed again.

Repair is held to the global port paths. A port path runs from a ``gr_`` input
pin through its buffers to the first register, or back from a ``gr_`` output pin
to its register. Every other instance is set dont_touch, and so is every signal
net that has a load off the port paths, such as the scan input that shares an
output flop's inverter with the port. Inside that scope the session repairs slew
and capacitance, then setup and hold with 10 ps of margin, and legalizes the
changed cells with every other cell locked. During the timing repair every
failing endpoint off the port paths gets a false path of the session's own,
because ``repair_timing`` gives up once its worst endpoint stops improving.
These are removed after the repair and never written out. The closing ECO's
route step then routes the freed nets, and the flow's finishing writes the
netlist and GDS as the flow variant ``b0``.

.. list-table::
   :header-rows: 1

   * - Limit
     - Checked by
   * - No clock cell added, moved or resized
     - sign-off ``frozen`` (``clock_tree``)
   * - Logic, outline and every other pin unchanged
     - sign-off ``frozen`` (``logic``, ``outline``, ``pins`` but the moved ones)
   * - At most 2,500 cells added, resized or moved
     - the goal ``b0_cells_changed`` on sign-off's frozen figures, and
       ``make check-b0``, which also counts threshold-voltage swaps and removed
       cells
   * - SRAMs in place, moved registers on their clock leaves, moved pins in
       order on their edge
     - ``make check-b0``
   * - Skew and insertion at every corner
     - ``make check-clock-tree`` on B0 with its sign-off parasitics
   * - Equivalent to the unchanged RTL
     - sign-off ``equiv`` and ``rtl`` on the B0 netlist

``make signoff-b0`` runs sign-off with ``signoff/bluebell_rb_b0.toml`` and
these own checks on B0's final database.

Protocol models
---------------

Two Murphi models, ``model/messages.m`` and ``model/pipeline.m``, check the
protocol at the smallest size at which requests collide, and ``make model``
runs them. Their counterexamples are behind the stall and replay rules, the
tracker entries and the rules for the surroundings on this page, and each has a
covering bench run in the design review. The models differ from the RTL in
staging and in how two fills of one set are kept apart, and Protocol models,
section Differences from the RTL, says what that leaves unchecked.

Differences from the architecture plan
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Plan
     - Specification
     - Reason
   * - Ejection queues in each ring stop, and a tracker allocation with an
       address match for each cluster request
     - A cluster request is written straight into entry 4 + *c* x *K* + *t*.
       Ring stops have no queues, and each consumer decides whether it is
       ready.
     - The per-core tag limit already gives every request its entry, so no
       queue or allocation is needed, a request never circulates, and it
       leaves in 5 cycles (one in the request register).
   * - Pending victim held in cycles 5 to 6
     - Victims and snoop hits held for four cycles after the compare, and a
       FILL stalled while another FILL to its set is in flight
     - The match precedes the compare by three cycles
       (`Removed-line history`_, `Busy-way mask`_)
   * - Staging reserved by each writeback request
     - Eight free slots, none reserved, and a flit with no free slot circulates
     - Reservation by the writeback request deadlocks the cluster ring
       (`Reserved entries and deadlock`_)
   * - Four reserved entries, two of them for back-invalidations
     - Four reserved entries, two of them for global snoops and two not
       built, 16 back-invalidation records beside the entries, and *K* = 11
       at *T* = 48
     - Two back-invalidation entries hold fills to about 0.37 per cycle once
       the caches are full, and reserved entries take tags from the workload
       (`Back-invalidation records`_)
   * - Read entry held about 46 cycles, 32 entries
     - 64 cycles measured for a read tag's round trip, 48 entries, and a
       line slot taken at a read's first ``FILL`` flit against one of 32
       credits taken with its ``RD``
     - `Tracker size`_
   * - FILL stalls only against back-invalidation and snoop entries
     - A FILL also stalls against an entry of the same line waiting for its
       CLEAR
     - Keeps a core's ``CE`` or ``WB`` ahead of its next read of the line
   * - 24 um channel per bank pair, 320 x 255 um outline
     - 364 x 300 um outline from the frozen RTL's area, 30 um channels and a
       24 um band between the bank rows, since the channels held only part of
       the banks' logic (``runs/route-study.rst``)
     - 47.8% at global placement (`Area check`_)
   * - Global port paths designed to 400 ps
     - 360 ps before derate
     - `Port budgets`_
   * - Lookup arbiter, bank hash and address match in cycle 2
     - Candidate chosen in cycle 1 into a candidate register, match and
       ``issue_*`` in cycle 2
     - A choice among up to 46 candidates, a 38-bit multiplexer, the match over
       every entry and the wires to eight banks do not fit in one cycle

References
----------

* Intel Ring Interconnect, section 4 (bidirectional paths and hop count), for
  the mean of about *N*/4 hops that sets the home latency, and section 5
  (arbitration and in-flight priority), for the rule that traffic on the ring
  goes before injection.
* Preliminary Study on On-Chip Interconnect Architecture for Multi-Core
  Processors, section 4.1, for the hierarchical ring
  of local rings joined to a global ring, which this bridge implements for one
  cluster.
