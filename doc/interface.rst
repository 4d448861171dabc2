Bluebell-RB interface
=====================

Bluebell-RB is a stop on the cluster ring and on the global ring. This page gives
every port, message and register, and what you see at the ports when requests
meet on one address or resource. A testbench can be written from it alone.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Ring clock, 900 MHz (1.111 ns)
   * - ``rst_n``
     - in
     - 1
     - Ring-domain reset, active low, asserted asynchronously
   * - ``hclk``
     - in
     - 1
     - AHB-Lite clock, 200 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - AHB-domain reset, active low, asserted asynchronously
   * - ``scan_clk``
     - in
     - 1
     - Scan shift clock, 100 MHz
   * - ``test_mode``
     - in
     - 1
     - Selects ``scan_clk`` for both clock trees; 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs; 0 in the RTL, driven once the chains are stitched
   * - ``strap_stop_id``
     - in
     - 5
     - This bridge's stop on the global ring, an even number (home agents sit on
       the odd stops); stable from before ``rst_n`` is released
   * - ``gr_eb_in_*``, ``gr_eb_out_*``
     - in, out
     - 452 each
     - Global ring, eastbound (stop *s* - 1 to *s* to *s* + 1)
   * - ``gr_wb_in_*``, ``gr_wb_out_*``
     - in, out
     - 452 each
     - Global ring, westbound
   * - ``cr_cw_in_*``, ``cr_cw_out_*``
     - in, out
     - 452 each
     - Cluster ring, clockwise (stop 3 to 4 to 0)
   * - ``cr_ccw_in_*``, ``cr_ccw_out_*``
     - in, out
     - 452 each
     - Cluster ring, counterclockwise (stop 0 to 4 to 3)
   * - ``ahb_*``
     - in, out
     - see below
     - AHB-Lite slave, in the ``hclk`` domain

Each ring direction has four lanes, and each lane has a payload and a valid bit.
For a direction ``X_in`` the ports are ``X_in_req[71:0]``, ``X_in_req_v``,
``X_in_snp[71:0]``, ``X_in_snp_v``, ``X_in_ack[23:0]``, ``X_in_ack_v``,
``X_in_dat[279:0]`` and ``X_in_dat_v``, and the outputs are named alike. A
payload is don't-care while its valid bit is low.

The AHB-Lite ports are ``ahb_hsel``, ``ahb_haddr[31:0]``, ``ahb_htrans[1:0]``,
``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
``ahb_hmastlock``, ``ahb_hready``, ``ahb_hwdata[31:0]`` (inputs) and
``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp`` (outputs). The slave
ignores ``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock``, treats every
transfer as a 32-bit word access at ``ahb_haddr[7:2]``, and treats a burst as a
series of single transfers.

Rings
-----

Every lane moves one slot per cycle. A message on an input port is seen on the
matching output port in the next cycle but one (one cycle from input port flop
to output port flop), unless this stop ejects it. The stop ejects a message
when its valid bit is set, its destination field equals the stop's own number
(4 on the cluster ring, ``strap_stop_id`` on the global ring) and the bridge can
take it. A message for this stop that cannot be taken passes on and comes round
again. This is called circulation.

The stop injects only into a slot that is empty after ejection, so traffic
already on the ring always has priority. Each direction injects at most two
messages per cycle, on different lanes. The two grants rotate round-robin among
the lanes that have a message waiting and an empty slot: after a cycle in which
lane *k* was the last lane granted, the search starts at lane *k* + 1 (order
request, snoop, acknowledge, data).

Routing
~~~~~~~

The bridge sends every message the shorter way.

* Global ring: a message for stop *d* goes eastbound when (*d* - *s*) mod 32
  is at most 16, and westbound otherwise. A tie (16 either way) goes
  eastbound.
* Cluster ring: messages for cores 0 and 1 go clockwise, and messages for
  cores 2 and 3 go counterclockwise. Cores 0 and 1 reach the bridge
  counterclockwise, and cores 2 and 3 clockwise.
* The home agent of line address *A* is global stop ``{A[15:12], 1}`` (the odd
  stops).

While ``rst_n`` is low, and until the filter has been cleared after it (256
cycles), the stop ejects and injects nothing. Messages keep passing through
from the first cycle after the ring domain leaves reset.

Each reset pin is released into its domain by a synchronizer, so a domain
leaves reset on the second rising edge of its clock after the pin rises. In
this page, the first cycle after a reset ends is the cycle after that edge.

Messages
--------

Every message starts with the same 20-bit header. A line address has 38 bits
(a 64-byte line in a 44-bit physical address).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Lane
   * - 4:0
     - Destination stop
     - all
   * - 9:5
     - Source stop
     - all
   * - 13:10
     - Opcode
     - all
   * - 19:14
     - Transaction number
     - all
   * - 57:20
     - Line address
     - request, snoop
   * - 71:58
     - Reserved, sent as 0
     - request, snoop
   * - 20
     - Dirty
     - acknowledge
   * - 21
     - Hit
     - acknowledge
   * - 23:22
     - Reserved, sent as 0
     - acknowledge
   * - 20
     - Half (0 for bytes 0 to 31, 1 for bytes 32 to 63)
     - data
   * - 21
     - Unique
     - data
   * - 22
     - Snoop data: 1 when the transaction number is a ``SNP``'s number, 0 when
       it is the bridge's entry or record number. The bridge uses all 64
       numbers, so a home must tell its own ``SNP`` numbers from the bridge's
       by this bit.
     - data
   * - 23
     - Reserved, sent as 0
     - data
   * - 279:24
     - Data
     - data

Bit 21 of a ``WBDAT`` from the bridge, and bits 21:20 of ``WBACK`` and
``CEACK``, are sent as 0.

Opcodes
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Lane
     - From, to
     - Transaction number
   * - 1
     - ``RD``
     - request
     - core to bridge, bridge to home
     - core's tag; bridge's entry
   * - 2
     - ``WB``
     - request
     - core to bridge, bridge to home
     - core's tag; bridge's entry or record number
   * - 3
     - ``CE``
     - request
     - core to bridge
     - core's tag
   * - 4
     - ``SNP``
     - snoop
     - home to bridge
     - home's number
   * - 5
     - ``SINV``
     - snoop
     - bridge to core
     - 32 + bridge's snoop entry (32 or 33)
   * - 6
     - ``BINV``
     - snoop
     - bridge to core
     - bridge's record number (48 to 63)
   * - 7
     - ``SACK``
     - acknowledge
     - core to bridge
     - the ``SINV`` or ``BINV`` number
   * - 8
     - ``SRSP``
     - acknowledge
     - bridge to home
     - the ``SNP``'s number
   * - 9
     - ``WBACK``
     - acknowledge
     - bridge to core, home to bridge
     - core's tag; bridge's entry or record number
   * - 10
     - ``CEACK``
     - acknowledge
     - bridge to core
     - core's tag
   * - 11
     - ``FILL``
     - data
     - home to bridge, bridge to core
     - bridge's entry; core's tag
   * - 12
     - ``WBDAT``
     - data
     - core to bridge, bridge to home
     - core's tag or the ``SINV``/``BINV`` number; bridge's entry or record
       number, or the ``SNP``'s number

Transactions
------------

A core names each transaction with a tag. With ``TRACKER_ENTRIES`` = *T*, each
core may use tags 0 to *K* - 1 for any request, where *K* = (*T* - 4) / 4 (11
for *T* = 48). A tag is open from the core's request until the bridge's
response reaches the core, and a core never opens a tag that is already open.
Tag *t* of core *c* always uses tracker entry 4 + *c* x *K* + *t*, so a cluster
request is always accepted as soon as it reaches the bridge and never
circulates. Entries 0 and 1 serve snoops, and the bridge's 16 back-invalidation
records are numbered 48 to 63, so no two open transactions of the bridge share
a number at a home.

Read
~~~~

1. The core sends ``RD`` (line address, tag) to stop 4.
2. The bridge sends ``RD`` to the line's home with its own entry number as
   the transaction number once the read holds one of 32 line-slot credits.
   A read without a credit waits in the bridge, and its core's request is
   still taken at once. The ``RD`` reaches ``gr_*_out`` at most 8 cycles after
   the core's ``RD`` was on ``cr_*_in``, when nothing else is waiting.
3. The home answers with two ``FILL`` flits (half 0 and half 1, in either
   order), each with the bridge's entry number and the unique bit that it
   grants. A home that records this bridge as holding the line unique snoops
   the bridge first, because the bridge forwards a ``RD`` without a filter
   lookup and another core of the cluster may hold the line modified.
4. The bridge holds the flits in one of its 32 line slots, which the read
   takes at its first flit and gives up, with its credit, once the second is
   on its way to the core. The credit guarantees the slot, so a ``FILL`` flit
   is never refused for want of one. The bridge does the filter lookup that
   records the core in the line's entry, and sends both flits to the core with
   the core's tag, the half and the unique bit. The second flit that the core receives is always sent after
   that lookup.
5. The transaction ends when the core has both flits. There is no other
   response.

Writeback
~~~~~~~~~

1. The core sends ``WB`` (line address, tag) and then two ``WBDAT`` flits with
   the same tag, one for each half, on the same direction and each in a later
   cycle than the ``WB``. A flit that finds no staging slot open to it
   circulates and is taken later, in any order. The flits for one global
   direction hold at most six of the bridge's eight staging slots, so a slow
   global lane never holds back the flits for the other one.
2. The bridge sends ``WB`` to the home with its entry number, and then both
   flits with that number. The home may see the flits before the ``WB`` and
   must match them by source stop and transaction number. It may also see
   them after a later ``RD`` or ``SRSP`` of the line, so it serves no read of
   the line and finishes no snoop of it until both flits have arrived.
3. The bridge clears the core's presence bit, and once both flits have been
   sent to the home it sends ``WBACK`` with the core's tag to the core. The
   writeback is posted: the bridge does not wait for the home.
4. The home answers ``WBACK`` with the bridge's entry number. The bridge
   discards it.

Clean evict
~~~~~~~~~~~

The core sends ``CE`` (line address, tag). The bridge clears the core's presence
bit and answers ``CEACK`` with the tag.

Global snoop
~~~~~~~~~~~~

1. A home sends ``SNP`` (line address, its own number) to the bridge. Snoops
   may circulate when the bridge's two snoop queues (one for each direction,
   two deep) are full. A home that has answered a read of the line from this
   bridge injects the ``SNP`` no earlier than the first ``FILL`` flit of that
   answer. It needs no acknowledgement from the bridge for this.
2. The bridge looks the line up. On a miss it answers ``SRSP`` with hit 0 and
   dirty 0, and nothing enters the cluster.
3. On a hit the bridge removes the line's entry from the filter and sends
   ``SINV`` to every core in the presence vector, with 32 plus its snoop entry
   number. Each such core answers ``SACK`` with the same number, and dirty 1
   if it held the line modified. A core that answers dirty then sends both
   halves as ``WBDAT`` flits with that number. A core that no longer holds the line answers dirty 0.
4. When every ``SACK`` is in, and both flits have been sent on if one was
   dirty, the bridge sends ``SRSP`` with hit 1 and the dirty bit. Flits go to
   the home before the ``SRSP``, with the ``SNP``'s number.

Back-invalidation
~~~~~~~~~~~~~~~~~

A fill that finds its set full (all eight ways valid) evicts one valid way that
no open transaction is using, chosen at random, and takes one of the bridge's
16 back-invalidation records for it. The bridge sends ``BINV`` to every core in
the victim's presence vector, with the record's number (48 to 63), and the
cores answer as for ``SINV``. If one answers dirty, the bridge sends ``WB`` to
the victim's home with the record's number, then both flits, and discards the
home's ``WBACK``. The record ends once the global ring has granted that ``WB``
and both flits, and only then can its number be used again. A home therefore
gets a record number's flits in the order of that number's ``WB`` requests,
and a ``SNP`` of the victim waits until the ``WB`` has left. A core may receive
``BINV`` for a line that it has already evicted, and must answer it. The read whose fill chose the victim does not wait
for the back-invalidation, and its core may use the tag again at once.

Ordering and conflicts
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - ``SNP`` for a line whose ``FILL`` data has reached the bridge
     - The snoop waits until the core has both flits, then hits and
       invalidates that core
   * - ``SNP`` for a line whose ``RD`` is open and none of whose ``FILL``
       flits has reached the bridge
     - The snoop does not wait for the read. It misses, or hits on the cores
       that hold the line, and the read is ordered after it. The outcome
       follows the state in the cycle in which the snoop's lookup is finally
       taken. A ``FILL`` flit of the read that arrives while the snoop is
       stalled for any reason (a busy bank, a record, a false match, a full
       queue) orders the read first, and the snoop then waits for it and
       hits that core. The home must accept either outcome
   * - ``SNP`` injected by the home in the same cycle as, or later than, the
       first ``FILL`` flit of a read of that line from this bridge
     - Both take the same way round and every lane moves one stop per cycle,
       so the flit reaches the bridge first or in the same cycle. The snoop
       waits for that read as in the first row
   * - ``SNP`` for a line under back-invalidation
     - The snoop waits until the back-invalidation ends, then misses
   * - ``SNP`` that arrives while a fill chooses that line as victim
     - The snoop waits (replays) until the back-invalidation record exists,
       then waits for it as above
   * - ``SNP`` or ``FILL`` lookup for a line whose address bits 23:8 equal
       those of a line under back-invalidation
     - The lookup waits until that back-invalidation ends, as for the same
       line. A ``FILL`` that arrives meanwhile can change a snoop's outcome,
       as in the row on an open ``RD`` above.
   * - Two ``SNP`` for one line
     - Taken in arrival order, one at a time. A home sends the second only
       after the ``SRSP`` of the first.
   * - ``FILL`` lookup for a line under back-invalidation or snoop
     - The lookup waits until that record or entry ends
   * - Two fills into one set
     - A way is never chosen as victim from a read's fill lookup until that
       read's second flit is granted. The second fill takes another way or
       waits
   * - Fills that need a victim while all 16 records are busy
     - The lookup replays until a record is free. The read's second flit
       leaves only after it, and its first may already have left. A record
       that frees goes to the next fill lookup that needs one, and replaying
       fills have no age order.
   * - Reads while 31 or 32 line-slot credits are taken
     - The ``RD`` waits in the bridge until two credits are free, then goes to
       its home. Reads of one direction alone therefore hold at most 31
       credits, and 32 are reached only when both directions send an ``RD``
       in the same cycle. A ``SNP`` of the line does not wait for a read
       whose ``RD`` has not left. Every ``FILL`` flit of a read with an
       ``RD`` at its home finds a line slot.
   * - ``CE`` or ``WB`` for a line under ``SINV`` or ``BINV``
     - Order is free; both clear the core's bit, and the core answers the
       ``SINV`` or ``BINV`` as for a line it no longer holds
   * - Two lookups of one set in consecutive cycles
     - The second sees the first one's update
   * - Requests of one core
     - Reach the bridge in order and are never reordered before their lookups
   * - Responses to different cores, or of different transactions
     - Order is free
   * - Flits of one line
     - Order is free; each carries its half. The home sends both the same
       way round, so they never reach the bridge on both directions in the
       same cycle
   * - Messages from the bridge to a core
     - The core takes every one on arrival and never lets one circulate,
       so a core sees ``FILL``, ``SINV`` and ``BINV`` in the order the bridge
       sent them on one direction
   * - Messages from the bridge to a home
     - The home takes every one on arrival, in order, so a ``WB`` reaches the
       home before a later ``SRSP`` for the same line
   * - ``SACK`` and an earlier request of the same core
     - The request is taken first, also when both arrive in the same cycle
   * - ``SNP`` for a line with a ``WB`` whose request has not yet left the
       bridge
     - The snoop waits until every such ``WB`` request has been sent, and an
       ``SRSP`` is never sent ahead of one
   * - ``SNP`` for a line whose ``FILL`` flit could not be taken and
       circulates
     - The snoop waits as if the data had reached the bridge, so it cannot
       overtake that ``FILL``
   * - ``SNP`` from a home that answers the bridge's ``RD`` of the line only
       after the ``SRSP``
     - The snoop is answered without the ``FILL``. A home that has sent one
       ``FILL`` flit of a read sends the other without waiting for an
       ``SRSP``, because a snoop of the line waits for both
   * - ``SINV`` or ``BINV`` for a line that the core writes back first
     - The core may hold its ``SACK`` until its ``WB`` has its ``WBACK``, and
       then answers dirty 0. The bridge completes the ``WB`` without waiting
       for the ``SACK``

Registers
---------

Registers are 32 bits wide at the byte offsets below from the slave's base.
``ID`` is in the ``hclk`` domain and answers in every state. The others are in
the ring domain, and an access to them is carried by a four-phase handshake,
with wait states. While the ring domain is in reset or clearing the filter, an
access to a ring-domain register gets an ERROR response and changes nothing.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0xB1BE_0001
   * - 0x04
     - ``CONTROL``
     - RW
     - Bit 0: event counters run (reset 1). Bit 1: write 1 to clear every
       counter; reads 0
   * - 0x08
     - ``HASH``
     - RW
     - Bits 26:0: the tag bits folded into the bank number (reset 0)
   * - 0x0C
     - ``STATUS``
     - RO
     - Bits 14:0: valid filter entries. Bit 16: tracker empty (no open entry
       or record and no snoop waiting). Bit 17: filter cleared after reset.
       Bits 29:24: open tracker entries (snoop and cluster entries, records
       not counted)
   * - 0x10
     - ``ERROR_LOG``
     - RO
     - Bits 3:0: code of the first error since clear. Bits 15:8: error count,
       saturating at 255. Bit 31: an error is logged
   * - 0x14
     - ``ERROR_INFO``
     - RO
     - First error's detail: the AHB offset (codes 1 to 3), or the message's
       header bits 19:0 (codes 4 and 5)
   * - 0x18
     - ``ERROR_CLEAR``
     - WO
     - Any write clears ``ERROR_LOG`` and ``ERROR_INFO``; reads 0
   * - 0x20 to 0x3C
     - ``COUNTER0`` to ``COUNTER7``
     - RO
     - Event counters, wrapping at 2^32

Bits not named read 0, and writes to them are ignored.

Counters: 0 completed filter lookups, 1 inbound flits (global ring to cluster
ring), 2 outbound flits (cluster ring to global ring), 3 replayed lookups, 4
``BINV`` messages sent, 5 snoop hits, 6 snoop misses, 7 circulations (messages
for this stop that could not be taken).

Error codes: 1 ``HASH`` write refused, 2 unmapped offset, 3 write to a
read-only register, 4 ring message with an unexpected opcode, tag, entry or record
number, 5 ``SACK`` with dirty 1 for a line that no core held unique. Every
error gets an ERROR response (codes 1 to 3) or is dropped (codes 4 and 5), and
is logged. Ring errors (codes 4 and 5) in the same cycle count as one, and the
log keeps one of them. A ``SACK`` of code 5 counts as a clean answer. Its dirty
bit is dropped, and any flits that follow it are dropped with code 4. The log
is in the ring domain, so an access refused while the ring domain is not ready
is not logged. For codes 1 to 3, ``ERROR_INFO`` bits 7:0 hold the word offset
(``ahb_haddr[7:2]`` and two zero bits).

Events and errors reach the counters and the log two ring cycles after they
happen. A counter clear drops the events of its own cycle, and an error in the
cycle of an ``ERROR_CLEAR`` is logged as the first error after it. An access to
a ring-domain register takes four wait states or more, and ``ID`` takes none.
Because an access to ``STATUS`` before the filter is cleared gets ERROR, bit
17 is always read as 1.

Bank hash
~~~~~~~~~

The line address *A* has set index *A*\[7:0], tag *A*\[37:11] and bank
*A*\[10:8] XOR *F*, where *F* is the XOR of the nine 3-bit groups of
(tag AND ``HASH``). A write to ``HASH`` is accepted only while ``STATUS``
shows no valid filter entry and an empty tracker. Otherwise the slave answers
ERROR, logs code 1 and keeps the old value. Software changes the hash only
after the cluster's caches are flushed.

Resets
------

``rst_n`` resets the whole ring domain: every stop on both rings and the
cluster's caches are reset with it, so clearing the port flops' valid bits
loses no traffic that matters. The filter then clears itself, and ``STATUS``
bit 17 rises when it is done. The AHB side learns of it through a
synchronizer, so an access within three ``hclk`` cycles after that still gets
ERROR. ``hresetn`` resets only the AHB side: the
registers of the ring domain keep their values, and an access in the first
cycle after ``hresetn`` rises is served normally. A reset of either side in
the middle of an access leaves the handshake clean: the access that was cut
off either completed or had no effect, and the next access completes
normally.
