Protocol models
===============

Two Murphi models check the coherence protocol of the bridge. The message
model runs the protocol of the interface specification between two cores, the
bridge and one home, with every message delivered after an arbitrary delay
except where an ordering rule below holds. The pipeline model runs the filter
lookup pipeline cycle by cycle, with its tables, stalls and bypasses. Both are
checked with Rumur, at the smallest size at which requests collide. Both were
written before the RTL, which departs from them in staging and in how two fills
of one set are kept apart (see `Differences from the RTL`_). Both follow the
line slot credit that a read takes when its ``RD`` leaves, and the message
model follows a back-invalidation record that frees only once the global ring
has granted its ``WB``. Both changes were modelled from the specification
before their RTL was read.

Running the models
------------------

You need the Debian package ``rumur``. The build does not install it, so run
``apt-get install -y rumur`` once. Then run::

    make model

Each run translates a model to C, compiles it with ``cc -O2 -mcx16`` and
checks it with four threads and a limit of five minutes. Everything goes to
``build/model/``: the generated C, the verifiers and one log per run. The
target fails when a run finds an error, misses a cover point or runs out of
time, and prints the first line of the error. The full trace is in the log.

The three runs below were measured with ``make model`` on commit f17341b and
the models of this change, on the project machine while other jobs ran. The
times are for the check alone. Translating and compiling the three models
takes about one more minute.

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States
     - Check time
   * - ``messages``
     - 2 cores with 1 tag each, 2 lines, 1 way, 1 snoop entry, 1
       back-invalidation record, 1 line slot credit, 1 staging pair, both
       starts
     - 6,016,464
     - 88 s
   * - ``messages_one_core``
     - 1 core with 2 tags, otherwise as above
     - 4,803,402
     - 43 s
   * - ``pipeline``
     - 1 bank, 1 set of 2 ways, 3 lines, 1 core with 3 reads, 2 line slot
       credits, 2 snoop entries, 2 back-invalidation records, write buffer of
       4 rows, snoop queue of 2
     - 2,920,774
     - 229 s

``make model`` ran the three models again on commit c65d362, whose RTL
changes the tracker's core injection queues but not the protocol or the
models: the same state counts, with check times of 78, 35 and 200 s, all
passed.

The pipeline run is the closest to the limit. With two reads and one slot it
took 27 s, but two fills could then never be in the pipe together, which the
counterexample of ``FILL_HISTORY`` needs.

The ``messages_one_core`` run is the message model with ``CORE_COUNT`` set to
1 and ``TAG_COUNT`` set to 2 by ``sed``. The order of one core's requests
needs a core with two requests open, and this is the only such size that fits
the limit. Two cores with two tags each were still growing past 8 million
states after four minutes.

To see a counterexample, set one of the constants that the sections below
name and run, for example::

    make model-trace MODEL=pipeline SET=VICTIM_HISTORY=3

The target prints the failed check and the rules of the trace, and succeeds
when the model fails.

Message model
-------------

The file ``model/messages.m`` holds these agents.

* Cores with a cache state per line (invalid, shared, exclusive, modified),
  tags, and a queue of requests and ``SACK`` messages toward the bridge. A
  core reads, evicts clean, writes back, writes an owned line, and answers
  ``SINV`` and ``BINV``.
* The bridge with a filter of one set, the cluster entries, the snoop entry,
  the back-invalidation record, the snoop queue, one line slot credit and one
  staging pair, which a writeback or a snoop entry or record of a unique line
  claims before it takes data. A read's ``RD`` waits in its entry until the
  credit is free, takes it as it leaves, and frees it when the bridge sends
  the data to the core. The bridge may refuse a ``FILL`` at any time, which
  stands for a full ejection queue, and the refused ``FILL`` comes round
  again. A record's ``WB`` enters the request lane's injection queue and is
  granted in a later step of its own, so the lane can stall it for any time.
  The record is given the lowest free number. Lookups are single steps here,
  in the order that the tracker lets them happen.
* One home for both lines. It answers ``RD`` with ``FILL``, snoops the
  cluster first when the cluster holds the line unique, takes writebacks at
  any time, and stands for every other cluster: it may snoop the cluster and
  write the line at any time.

Data is kept as a freshness bit on every copy, in the caches, in flight and in
memory, so that every write marks all other copies stale.

The model starts twice, once with two lines that differ in address bits 23:8
and once with two lines that share them. In the second start a busy record of
either line stalls the ``SNOOP`` and ``FILL`` lookups of both, as the tracker's
16-bit compare of records does.

The checks are these.

.. list-table::
   :header-rows: 1

   * - Check
     - Failing condition
   * - Ownership
     - Two cores hold a line with one of them exclusive or modified, or a core
       holds a line that the home counts as absent, or a core owns a line
       that the home did not grant unique
   * - Data
     - A core holds stale data, the home serves stale data, or a writeback or
       snoop answer carries stale data
   * - Inclusion
     - A core holds a line that has no presence bit and no snoop entry or
       back-invalidation record waiting for that core, or owns a line whose
       filter entry is not unique
   * - Line slot credit
     - The credits taken differ from the reads whose ``RD`` has left, or more
       reads hold one than there are credits
   * - Unexpected message
     - Any message that its receiver does not expect in its state, such as a
       ``FILL`` for no open read or a ``SACK`` dirty for a line that was not
       unique (error code 5)
   * - Deadlock
     - At any point the cores and the home may stop starting work. From then
       on every open transaction must end, and a state in which nothing can
       happen before that is a deadlock
   * - Cover
     - A snoop hits a dirty line, a back-invalidation finds a dirty line, a
       snoop waits behind a fill, a fill lookup waits behind a
       back-invalidation, an ``RD`` waits for the line slot credit, a snoop waits
       behind a refused ``FILL``, a lookup waits behind a record of the other
       line, and a snoop crosses a writeback

The model leaves out the following.

* A second home and the second global direction.
* The two halves of a ``FILL`` or ``WBDAT``. Each travels as one message, so
  the rule that at most one fill flit goes out before the lookup is checked
  only by the bench. For the same reason the model has no second flit that
  finds its read's slot by entry number, no westbound side that needs two
  free slots, and no requirement that both flits of a read come the same way
  round. The bench's ``test=capacity`` covers these.
* The home's ``WBACK`` to the bridge, the error log, counters and reset.
* Snoop queue overflow, since at most two snoops are open.
* A second writeback with the same entry number while the home still receives
  the first one. The model holds it back instead.
* The snoop entries, records, line slot credits and staging pairs beyond one
  each. With one way a second record is never needed, so the lowest free
  number is always number 0. Reuse of that number while the home still
  receives its last use is covered.
* The rule that an ``RD`` is offered only while two credits are free. It lets
  both global directions load an ``RD`` in one cycle, and the model has one
  direction and one credit, which an ``RD`` takes while it is free.
* The order of ``RD`` messages behind a record's ``WB`` in the request lane.
  An ``RD`` goes to the home as soon as it has its credit, so the model also
  lets it overtake a queued ``WB``.
* Lines that share bits 23:8 with some lines but not with others, which needs
  three lines.

Pipeline model
--------------

The file ``model/pipeline.m`` holds one bank with one set of two ways: the
SRAM row, a write buffer of four rows, the lookups in cycles 3, 4 and 5, the
result register, the pending victims and the recent fills. It also holds the
tracker's tables: three reads, clean evicts and writebacks that want a
``CLEAR`` lookup, the snoop queue, two snoop entries and two back-invalidation
records, and two line slots. The RTL has 16 records and 32 slots. The model
keeps two of each, the fewest with which two fills can be in the pipe while a
third read's data is refused, so it covers only the races in which at most two
records take part. Each step of the clock rule is one cycle.

A read takes one of the two slot credits when its ``RD`` leaves, and waits
while none is free. Its first flit always finds its slot, and it holds the
slot until its last flit leaves. A first flit refused for a full ejection queue
is not modelled, because it stalls snoops as accepted data does and only
delays the fill lookup, which the arbiter's free choice already covers.
A record is created in cycle 6 with a flag, chosen either way, that says
whether its line shares bits 23:8 with every other line. A record with the
flag set stalls the ``SNOOP`` and ``FILL`` lookups of every line in cycle 2,
and one without it stalls those of its own line.

.. list-table::
   :header-rows: 1

   * - Cycle
     - What the model does
   * - 2
     - The arbiter picks one candidate or none, after the address match and
       stall against the tracker as it stood at the start of the cycle, and
       only while ``bank_ready`` holds. A fill takes the busy-way mask of
       reads whose fill is recorded.
   * - 3
     - The address flops drive the SRAM. The macro samples the address at the
       end of the cycle.
   * - 4
     - The data read is captured at the end of the cycle. A write buffer
       drain can use the port at that edge when no lookup is in cycle 3.
   * - 5
     - The row is the newest write buffer row, else a row written since the
       read, else the row read. Compare, pending victim replay, victim choice
       among valid ways outside the busy mask and the recent fills, new row
       into the write buffer.
   * - 6
     - The tracker takes the result at the end of the cycle, so that an entry
       it creates is seen by the match from cycle 7.

Reads, evictions, snoops, refused data coming round and the end of reads,
snoop entries and records arrive nondeterministically, at most one in a cycle.
The checks are these.

.. list-table::
   :header-rows: 1

   * - Check
     - Failing condition
   * - Stale row
     - The row that a lookup uses in cycle 5 differs from the newest row of
       the set
   * - Snoop miss
     - A snoop misses a line that the core still holds (design review R2)
   * - Victim
     - A victim way has a read whose fill is done and whose data has not all
       gone to the core (design review R6)
   * - Inclusion
     - The core holds a line that the newest row does not record and that no
       snoop entry, record or result in cycle 6 covers
   * - Deadlock
     - From every state, a state with no open lookup, no open entry and no
       open record can still be reached
   * - Cover
     - A lookup uses a row written after its read, a snoop replays on a
       pending victim, a fill takes a victim, every slot credit is taken while
       a read waits for its data, a fill waits behind a record of another
       line, and three lookups are in the pipe at once

The model leaves out the following.

* A second core, so the presence vector has one bit and a fill never hits a
  way that another core holds. The message model covers those outcomes.
* The unique bit, the hash and every set but one.
* The second snoop queue, and the ``SRSP`` that cannot be queued.
* More than one outside event in a cycle, so first flits never arrive on both
  global directions in one cycle.
* A first flit refused for a full ejection queue (see above).
* The threshold of two free credits for an ``RD``. With two credits it would
  keep a single read in flight, so an ``RD`` here takes a credit while one is
  free.
* Lines that share bits 23:8 with some lines but not with others. A record
  matches its own line or every line.
* Fairness: a lookup that can replay forever while another path ends it is
  not reported.

Rules the protocol needs
------------------------

Each rule below is a constant of a model, set as shown in the checked
protocol. Set otherwise, it gives the counterexample of the same name further
down.

.. list-table::
   :header-rows: 1

   * - Constant
     - Rule
     - Where it is kept
   * - ``SNP_AFTER_FILL``
     - A ``SNP`` that the home sends after a ``FILL`` for the same line reaches
       the bridge after that ``FILL``
     - The home injects no ``SNP`` for a line earlier than the first ``FILL``
       flit of each read of the line that it answered before, and a ``FILL``
       flit that the bridge refuses stalls later snoops of the line as an
       accepted one does
   * - ``SRSP_AFTER_WB``
     - The home takes a writeback request before a later ``SRSP`` of the same
       line, and finishes a snoop only after every writeback of that line it
       has taken
     - The home takes every bridge message on arrival, and the bridge lets no
       ``SRSP`` of the line leave before the global ring has granted the
       ``WB`` request
   * - ``WB_AFTER_WB``
     - Two writebacks with the same entry number reach the home in order,
       flits included
     - The bridge sends ``WBACK`` to the core only after the ``WB`` request
       and both flits have been granted, and the home takes them on arrival
   * - ``SINV_AFTER_FILL``
     - A ``SINV`` or ``BINV`` reaches a core after the ``FILL`` flits that the
       bridge sent to it before
     - The cores take every message from the bridge without letting it
       circulate
   * - ``SACK_AFTER_REQUEST``
     - The bridge takes a core's ``SACK`` after that core's earlier requests
     - Neither circulates, and a request and a ``SACK`` ejected in one cycle
       are taken request first
   * - ``SNOOP_WAITS_FOR_WB``
     - A snoop lookup, and a snoop entry's ``SRSP``, wait while a writeback
       entry of the line has not sent its ``WB`` request
     - Tracker match against writebacks whose ``WB`` request is not yet
       granted, and the snoop entry's ``SRSP`` hold
   * - ``FILL_WAITS_FOR_CLEAR``
     - A fill lookup waits while a writeback or clean evict of the same line
       has not done its ``CLEAR`` lookup
     - Tracker match
   * - ``REFUSED_FILL_STALLS_SNOOP``
     - A snoop lookup waits while a read of the line has had its first
       ``FILL`` refused, as it does once the ``FILL`` is accepted
     - The inbound buffer reports a refused first flit on ``fill_refused_*``,
       and the tracker stalls a ``SNOOP`` against that read
   * - ``VICTIM_HISTORY`` = 4
     - The bank replays a lookup that matches a victim chosen in the last 4
       cycles
     - Filter bank, whose history also holds lines removed by snoop hits
   * - ``FILL_HISTORY`` = 4
     - The bank never takes as victim a way that a fill wrote in the last 4
       cycles
     - Not in the RTL, which stalls a FILL instead (see `Differences from the
       RTL`_)
   * - ``RECORD_FREES_AT_WB_GRANT``
     - A back-invalidation record of a dirty line ends only once the global
       ring has granted its ``WB``
     - Tracker, which frees the record on the grant
   * - ``BYPASS_WRITTEN_ROW``
     - The lookup in cycle 5 also sees a row that the write buffer drained
       after its read
     - Filter bank

Decisions
---------

The specification left these points open. The models take them as follows, and
the RTL now does the same.

* The home is serialized per line. It answers a cluster ``RD`` with a snoop of
  the cluster when the cluster holds the line unique, grants unique only when
  no one else holds the line, takes writebacks at any time and never sends a
  second ``SNP`` for a line before the ``SRSP``. The specification lists this
  among the rules for the surroundings.
* "The snoop waits until the core has both flits" is kept as "until the
  bridge has sent both flits", which is enough only with
  ``SINV_AFTER_FILL``.
* A ``WB`` request does not wait for staging. In the model, with the pair
  claimed first, a snoop entry for a unique line that holds the only free pair
  waits for a ``WB`` request that waits for a pair, and the bridge stops. The
  RTL has no claims at all.
* A ``WBDAT`` flit must find its writeback expecting data. The core sends each
  flit in a later cycle than the ``WB``, and the RTL sets ``data_expected``
  from the cycle in which the ``WB`` is in the request register.
* A ``WBDAT`` flit to the home carries either the ``SNP`` number or the
  bridge's entry or record number. The models keep them apart, and the RTL
  marks snoop data with data header bit 22, which a home needs because its
  ``SNP`` numbers may equal record numbers.
* The SRAM samples its address at the end of cycle 3 and a drain may write at
  the end of cycle 4, which is why the row written since the read must be
  bypassed.
* Tracker entries created from a result are seen by the address match from
  cycle 7, and a read's fill is in the busy-way mask from cycle 7.
* A refused ``FILL`` may be refused again each time it comes round, so a
  ``SNP`` injected behind it can reach the bridge first. The message model lets
  the bridge refuse any ``FILL`` at any time. With slot credits only a full
  ejection queue refuses one.
* The partial compare of records on line bits 23:8 delays a lookup, and a
  ``FILL`` that arrives meanwhile can change a snoop's outcome, which follows
  the state when the lookup is finally taken. The models check both with
  lines that share those bits and with lines that do not.

Differences from the RTL
------------------------

The models were written for the architecture plan and have not been brought up
to the RTL in two places. What follows is not model-checked.

**Staging.** The message model still has one staging pair, which a writeback
claims when its entry opens and a snoop entry or back-invalidation record of a unique
line claims before its data, and it takes a writeback's data only after the
``WB`` request and the claim. The RTL has eight slots with no claims, of
which the flits of one global direction hold at most six. A flit whose entry
expects data takes a free slot when its direction holds fewer than six, and
otherwise it circulates. This leaves unchecked:

* freedom from deadlock between staging and the cluster data lane, which rests
  on ``test=staging`` and on the argument in Bluebell-RB specification, section
  Reserved entries and deadlock,
* that dirty snoop and back-invalidation data, which now compete with
  writeback flits for slots and can circulate, are always taken in the end,
* a home that receives a writeback entry's flits before its ``WB`` request,
  which the RTL allows (119 writebacks in the 32-entry workload run). A
  record's flits may reach the home first in the model too.

**Two fills of one set.** The pipeline model keeps the ways that fills wrote in
the last four cycles (``FILL_HISTORY``) and never takes one as victim. The RTL
has no such history. A FILL stalls in cycle 2 while another FILL to the same
bank and set is in cycles 3 to 6, and the first fill's way enters the busy-way
mask from its cycle 7. The stall is checked only by
``test=case +case=r6_two_fills``. The RTL's history also holds lines removed
by snoop hits, and the model's holds victims only, so the model does not check
design review row R15.

Counterexamples
---------------

Each counterexample below ends with the bench run that covers it and its row
in the design review. Lines are A, B and C, which share one set.

**SNP overtakes FILL** (``SNP_AFTER_FILL``, message model)

1. Core 0 sends ``RD`` A. The home answers both ``FILL`` flits, shared, and
   then sends ``SNP`` A for another cluster.
2. The ``SNP`` reaches the bridge before the flits. The lookup misses and the
   bridge answers ``SRSP`` hit 0.
3. The flits arrive, the fill lookup records core 0 and core 0 installs A.
4. The home lets the other cluster write A. Core 0 keeps a stale copy.

Covered by ``test=case +case=snoop_fill`` (rows R28 and R29). The scenario
``snoop_refused_fill`` delivers the snoop while the flit circulates after a
full ejection queue refused it.

**SRSP overtakes WB at the home** (``SRSP_AFTER_WB``, message model)

1. Core 1 reads A unique and writes it.
2. Core 1 writes back A. The bridge sends ``WB`` A and does the ``CLEAR``
   lookup.
3. The home snoops A. The lookup misses and the bridge answers ``SRSP`` hit 0.
4. The ``SRSP`` reaches the home before the ``WB``, and the home serves the
   old data.

Covered by the bench's home agents, which check for the newest dirty data when
an ``SRSP`` arrives, in ``test=full_filter`` (row R30).

**Entry number reused** (``WB_AFTER_WB``, message model)

1. Core 1 owns A and B modified. It writes back A with tag 0. The bridge sends
   ``WB`` A and both flits, frees the entry and answers ``WBACK``.
2. Core 1 writes back B with tag 0 at once. The home sees a second ``WB`` with
   the same source and number while the flits of the first may still
   circulate, and cannot tell which flits belong to which.

Covered by every bench run, in which the homes count writebacks that share a
number (row R27).

**BINV overtakes the last FILL flit** (``SINV_AFTER_FILL``, message model)

1. Core 1 sends ``RD`` A and core 0 sends ``RD`` B. The home answers both.
2. The fill lookup of A records core 1, and the bridge sends both flits to
   core 1, which ends the read.
3. The fill lookup of B finds the set full and takes A as victim, since A no
   longer has an open read. The bridge sends ``BINV`` A to core 1.
4. The ``BINV`` reaches core 1 before the last flit. Core 1 answers ``SACK``
   dirty 0, then installs A, which the filter no longer holds.

A snoop that waits until both flits are sent fails the same way with
``SINV``.

Covered by the bench core's check that no ``SINV`` or ``BINV`` falls between
the halves of its fill, in ``test=case +case=r6_two_fills`` and
``test=full_filter`` (row R31).

**SACK overtakes WB at the bridge** (``SACK_AFTER_REQUEST``, message model)

1. Core 0 reads A unique and writes it. Core 1 sends ``RD`` A, and the home
   snoops the cluster.
2. Core 0 writes back A, then gets ``SINV`` A and answers ``SACK`` dirty 0.
3. Taken first, the ``SACK`` ends the snoop with ``SRSP`` hit 1 dirty 0, and
   the home fills core 1 with the old data.

Covered by ``test=full_filter``, in random traffic only (row R26).

**SRSP before the bridge's own WB** (``SNOOP_WAITS_FOR_WB``, message model)

1. Core 1 owns A modified and writes it back. The bridge does the ``CLEAR``
   lookup while the ``WB`` request still waits to be injected.
2. ``SNP`` A misses and its ``SRSP`` hit 0 leaves first. The home serves the
   old data.

Covered by ``test=full_filter``, in random traffic only (row R25).

**Late CLEAR of another core** (``FILL_WAITS_FOR_CLEAR``, message model)

1. Core 0 reads A unique, writes it and writes it back. Core 1 sends ``RD``
   A.
2. The home takes the writeback and fills core 1 unique, while core 0's
   ``CLEAR`` lookup has not run.
3. The fill lookup hits the way that still shows core 0 and records unique 0,
   while core 1 installs A exclusive.
4. A later snoop finds A not unique and expects no data, so core 1's dirty
   ``SACK`` raises error code 5 and its data is lost.

Covered by ``test=full_filter``, in random traffic only (row R17).

**Late CLEAR of the same core** (``FILL_WAITS_FOR_CLEAR``, one-core run and
pipeline model)

1. Core 0 holds A shared, sends ``CE`` A with tag 0 and ``RD`` A with tag 1.
2. The fill lookup goes before the ``CLEAR`` lookup, and the ``CLEAR`` then
   removes core 0's new presence bit. Core 0 holds A untracked.

Covered by ``test=full_filter``, in random traffic only (rows R3 and R17).

**SNP passes a refused FILL** (``REFUSED_FILL_STALLS_SNOOP``, message model)

1. Core 1 sends ``RD`` A. The home answers it unique.
2. The bridge refuses the ``FILL``, which goes round the ring again. Another
   cluster's request makes the home send ``SNP`` A, which reaches the bridge
   before the ``FILL`` comes back.
3. The snoop lookup misses, and the bridge answers ``SRSP`` hit 0.
4. The ``FILL`` comes round and is accepted. The fill lookup records core 1,
   which installs A exclusive while the home counts the cluster as holding no
   copy.

Only a full ejection queue refuses a ``FILL`` flit, since a read holds its
slot credit from its ``RD``. Covered by ``test=case +case=snoop_refused_fill``,
in which 20 fills fill both ejection queues behind a blocked cluster data lane,
the first flit of a read of the line comes westbound and is refused, and the
``SNP`` arrives 12 cycles behind it. The core must hold no copy once its read
and the ``SRSP`` are done.

**Record freed before its WB** (``RECORD_FREES_AT_WB_GRANT``, message model)

1. Core 1 reads B unique and writes it. A fill of A takes B as victim, and the
   bridge sends ``BINV`` B.
2. Core 1 answers ``SACK`` dirty with its data. The record queues its ``WB``
   and sends the data, and frees while the request lane still holds the
   ``WB``.
3. The home snoops B. No record stalls the lookup, which misses, and
   ``SRSP`` hit 0 reaches the home ahead of the ``WB``. The home lets another
   agent read its stale copy.

Covered by ``test=case +case=record_writeback_stall``, which holds the
request lane toward the victim's home while the record's flits leave and a
``SNP`` of the victim waits, and by the bench's check that a record number is
not reused before its ``WB`` has left (row R39). ``make model-trace
MODEL=messages SET=RECORD_FREES_AT_WB_GRANT=false`` on commit f17341b found
this trace in 20 s.

**Snoop after a short pending victim history** (``VICTIM_HISTORY`` = 2 or 3,
pipeline model)

1. The core holds A in way 0, and ``SNP`` A waits in the snoop queue.
2. A fill of B, issued in cycle T, takes way 1. A fill of C, issued in cycle
   T + 1, finds the set full in cycle T + 4 and takes A as victim.
3. The snoop is issued in cycle T + 4 or T + 5, the fill's cycles 5 and 6,
   before the back-invalidation record exists. It compares three or four cycles after
   the victim was chosen. With 2 or 3 cycles of history it misses, and
   ``SRSP`` hit 0 goes out while the core still holds A.

The architecture keeps a victim pending only in cycles 5 and 6. Four cycles
are needed, and are enough.

Covered by ``test=case +case=r2_snoop_victim``, with the snoop on each of 13
cycles around the fill (row R2).

**Victim with an open read** (``FILL_HISTORY`` = 0 or 3, pipeline model)

1. The core holds A in way 0.
2. A fill of B, issued in cycle T, takes way 1 in cycle T + 3, and its read
   stays open. The tracker records the fill at the end of cycle T + 4.
3. A fill of C, issued in cycle T + 1 with an empty busy-way mask, finds the
   set full in cycle T + 4 and takes way 1 as victim. The ``BINV`` for B can
   reach the core before its data.

The busy-way mask alone does not close design review R6 for two fills back to
back. Four cycles of recent fills are needed, and are enough.

Covered by ``test=case +case=r6_two_fills``, with the second fill 1 to 8
cycles after the first (rows R6 and R14). The RTL stalls the second fill
instead of keeping a history of filled ways.

**Row drained after the read** (``BYPASS_WRITTEN_ROW``, pipeline model)

1. A fill compares in cycle T, and its row enters the write buffer at the end
   of the cycle.
2. A snoop issued in cycle T - 1 samples the SRAM at the end of cycle T, its
   cycle 3, before that row is written. The buffer drains at the end of cycle
   T + 1, when no lookup is in cycle 3.
3. In cycle T + 2 the snoop compares with an empty buffer and a stale row
   read. Only the written-row register holds the fill's row.

Covered by ``test=case +case=r6_two_fills`` and ``test=full_filter``, whose
lookups of one set fall a few cycles apart, without aiming at this cycle.
