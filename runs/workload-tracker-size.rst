Workload and tracker size
=========================

The workload run (``test=workload``) decided ``TRACKER_ENTRIES`` and the depth
of the inbound ejection queues. Each row is one ``signoff run --only
lock,design,bench`` of the whole testbench, all twelve runs passing except
where noted.

.. list-table::
   :header-rows: 1

   * - Entries
     - RTL and bench
     - Lookups, inbound, outbound per 1,000 cycles
     - Open tags per core
     - FILL circulations
   * - 32
     - commit 11f7e58
     - 701, 703, 702
     - not printed
     - not printed
   * - 44
     - bench still sized for 8 tags (``test=staging`` failed)
     - 797, 797, 797
     - not printed
     - not printed
   * - 44
     - bench sized for any tag count
     - 948, 948, 948
     - 10.00 of 10
     - 194
   * - 48
     - same, two-entry ejection queues
     - 963, 963, 964
     - 10.44 of 11
     - 224
   * - 48
     - four-entry ejection queues, commit 439bc96
     - 982, 982, 982
     - 10.55 of 11
     - 16
   * - 48
     - staging select from the full bits (d753acd) and the bench's added
       checks
     - 988, 988, 989
     - 10.57 of 11
     - not noted

Lines from the last run::

   FIGURE lookups_per_kcycle 982
   open tags of cores 0 to 3: 10.45 10.67 10.66 10.42 of 11, reads 8.00 per core of 8 read tags
   2023 reads, 2023 writebacks and 0 clean evicts finished in the window
   cycle 7117: 21150 injections, 17 circulations (1 WBDAT, 16 FILL, 0 SNP), 16795 fillers delivered

Cause
-----

Every core keeps all its tags open, so the rate is the number of tags over
the time a tag stays open. At 32 entries (7 tags per core) the 28 tags gave
701. A read keeps its tag about 64 cycles under load (5 to request the home,
36 at the home, the fill lookup, the cluster hops and the core's turnaround)
and a writeback about 19, so 40 tags (44 entries) carry about 0.96 reads and
writebacks per cycle, which the run confirmed at 948.

At 48 entries every core has all eight read tags open, and reads stop at 32 in
flight. The limit is the inbound buffer's 32 line slots, one for each read tag,
so no entry count above 48 would help. The runs also showed FILL flits turned
away by a full two-entry ejection queue when two flits arrived back to back on
one direction while the other direction held the single write port. Each such
flit went round the global ring and came back 33 cycles later.

Fix
---

``TRACKER_ENTRIES`` is 48, the largest accepted value, because the workload
needs every read tag. The ejection queues of the inbound buffer hold four flits
each, which cut the circulations from 224 to 16 a run and raised the figures to
982.

Still open
----------

988 is below the goal of 990. Reads remain capped at 32 in flight. The next
step is to give a read a buffer line slot when its first ``FILL`` flit arrives
instead of one fixed by its tag, which removes the cap. This is listed in
``signoff/pending``.
