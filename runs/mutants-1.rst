First mutant run
================

The first mutant run, ``signoff run signoff/bluebell_rb.toml --only
lock,design,bench,mutants`` on commit 439bc96, took 414 s and failed both
bars::

   FAIL  mutants      0 of 2 items passed, 414 s
           fail all: 63.333 % (at least 85), 19 of 30 caught (2 others proved equivalent)
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Survivors
     - What the bench missed
   * - 2, 23
     - A clock gate's test enable stuck at 0. These show only in shift mode,
       so the configuration now holds ``scan_en`` and ``test_mode`` at 0 under
       ``[[inserted]]``, which sets such mutants aside
   * - 4, 29
     - A fill or clear that leaves a wrong presence or unique bit, seen only
       as an extra ``SINV`` or ``BINV`` to a core that never held the line
   * - 6, 96, 98, 28
     - Requests on the wrong direction, on an open tag, ``RD`` on a tag above
       7, and a stray ``WBDAT``: each must be refused with error code 4, and
       the bench sent none of them
   * - 27
     - A read with data arrived no longer blocks snoops; no run put a ``SNP``
       in that window
   * - 90, 104, 105
     - Victim choice stuck to one way; the bench checked only that a victim is
       legal, not that every eligible way gets chosen
   * - 93
     - The ``SRSP`` direction of a snoop miss from an eastbound home
   * - 3, 9, 25, 31, 107
     - Round-robin order of stored rows, the AHB slave's launch during reset,
       write-buffer counting, a replayed snoop kept as removed, and a result
       register enable (power only)

The bench was then extended: cluster messages that no core may send (a
``RD`` on tags 8 and up, a request on the wrong direction or on an open tag,
a stray ``WBDAT``), code 5 for every way of every bank, eight single-bank
writeback rounds, exact snoops after three-core sharing and after forced
evictions in every bank, and the snoop-after-fill race for every core and tag.
The runs take 13.2 s together. The run after it, on commit d753acd with those
bench changes, gave::

   FAIL  mutants      1 of 2 items passed, 403 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 2 set aside)

The control draw passes at 18 of 20. Mutants 2 and 23 were set aside by the
``[[inserted]]`` hold, and two new ones were drawn in their place. The five
survivors of the whole-design draw, and why no test from the specification
catches them:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Reason
   * - 3, inbound read pointer bit 2
     - Changes only which stored row is read first; the order of fills of
       different transactions is free
   * - 6, source check on the counterclockwise lane
     - A request from core 2 or 3 on that lane matches no entry and is
       refused with code 4 all the same
   * - 9, AHB launch during ``hrst``
     - Differs only on the first ``hclk`` edge of a reset, when the request is
       already forced low
   * - 25, write-buffer count of bank 6, entry 2
     - The bank never needs more than three of its four rows, so the miscount
       overwrites nothing
   * - 33, step 7 of the victim search in bank 2
     - A fill whose only free way sits at that step replays and takes it later;
       the replay count has no specified value

The miss stays in ``signoff/pending``. The remaining choices are a proof that
6, 9 and 25 change no output.
