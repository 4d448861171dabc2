Runs a15 to a18: the repaired staging, inbound read and AHB slave, laid out from empty
======================================================================================

Run a15 lays out the RTL of commit f9f0463, which repairs four faults of the
RTL under sign-off until then (2dea93e): outbound staging gives each global
direction at most six of its eight slots and alternates contests between the
cluster directions, a lone counterclockwise ``WBDAT`` flit takes the lowest
free slot, the inbound buffer counts an injection register granted into an
empty ring slot as free for its read, and the AHB slave loads its held access
registers without ``hrst`` in their enable. The flow is that of run a14
(commit 842acb6; nothing under ``flow/`` or ``constraints/`` changed since).
The build folder was empty again, so every stage ran from synthesis.
Commit e0c2868 later rewrites one select in ``rtl/ring_stop.sv`` for Icarus
without changing its logic. Run a15 was stopped in the setup repair of its
global route (see below). Run a16 started again from synthesis on commit
53f0905 (that RTL, and the global route's repair without its last gasp) and
was stopped in placement, when the CI run of e0c2868 found utilization at
50.1% at global placement. Run a17 started from synthesis on commit 186c45a,
which takes the area of the repairs back, and was stopped at the start of its
tree repair, whose timing was far worse than run a15's. Run a18 starts from
synthesis on commit 5e2cb2a (see below).

Synthesis to placement ran at 4 threads, the global route at 8. CI runs of
commits 09d6f3a and e0c2868 (a clean clone, its own build folder, 4 threads)
ran beside the tree stage and the global route.

Placement and the inbound read
------------------------------

A first placement of commit 3ebbf83 showed the cost of the new read room. With
ideal clocks its worst ring-clock paths ran from ``ring_ready`` through the
cluster stop's grant, the read room, the 64-row pick and the slot entry
select into ``u_inbound_buffer.inflight_entry`` and the buffer SRAMs' read
address::

   u_inbound_buffer.inflight_entry[0]$_DFFE_PP_/D       1048.43 1274.31 -225.88 (VIOLATED)
   u_inbound_buffer.gen_sram[3].sram.macro/raddr_in[2]  1028.00 1253.23 -225.23 (VIOLATED)

The run was stopped in its tree stage. Commit f9f0463 picks the row, its
address and its entry for each set of open directions (both, clockwise alone,
counterclockwise alone) from the stored rows alone, so the grant drives only a
three-way select. On placement parasitics at SS with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Placement
     - 3ebbf83
     - f9f0463 (run a15)
   * - worst ring-clock endpoint
     - -225.9 ps, ``u_inbound_buffer.inflight_entry[0]``
     - -111.8 ps, ``g_bank[4].u_bank.sram_write``
   * - worst in ``u_inbound_buffer``
     - -225.9 ps
     - -87.5 ps (``slots_freed[0]``, 23 endpoints)
   * - worst in ``u_outbound_staging``
     - not measured
     - -39.6 ps (slot data bits, 901 endpoints)
   * - worst in ``u_cr_cw``, ``u_cr_ccw``
     - not measured
     - -50.5 ps (217 endpoints), -49.4 ps (66)
   * - ring-clock TNS
     - not measured
     - -22.3 ns

The staging slots' data select now waits on the clockwise flit's acceptance,
which includes its direction's share, where before it followed the full bits
alone; that is the class of the 901 staging endpoints.

Synthesis gave 148,872 cells and 42,538 um\ :sup:`2` with the macros (a14:
146,017 and 42,276).

Clock tree and its repair
-------------------------

The tree is built as in a14: 7,014 ungated flops on 350 leaf buffers, 16 SRAM
clock pins buffered at the pin, 1,769 units under an H-tree of 14 branch
buffers. On placement parasitics at SS the ungated flops see 284 to 337 ps,
the gated flops 279 to 341 ps and the SRAM clock pins 294 to 336 ps.

.. list-table::
   :header-rows: 1

   * - Step
     - Run a15
     - Run a14
   * - functional repair (``flow/cts_repair.tcl``)
     - setup -229.0 ps (3,243 endpoints) to -0.2 ps (1 endpoint); 448 cells
       for slew and capacitance, 471 for setup, 7,040 hold buffers, hold
       +9.4 ps; 1,226 s
     - setup -217.2 to -22.2 ps (133 endpoints); 480, 491 and 7,246 cells;
       3,589 s
   * - shift-mode hold (``flow/cts_shift_hold.tcl``)
     - -44.9 ps, 238 failing endpoints, 571 hold buffers, then +10.0 ps, none
       failing; 145 s
     - -49.7 ps, 642 failing, 1,066 buffers, then +8.9 ps; 308 s

Global route of run a15
-----------------------

The stage ran at 8 threads from about 02:33. The figures below were read from
its log while it ran; ORFS deletes the stage's temporary log when the stage is
stopped, so no copy is kept.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Run a15
     - Run a14
   * - pin access
     - 405
     - no standard-cell or macro pin without an access point, 424 unique
       instance patterns
     - 901 s, none without an access point
   * - global route
     - 387
     - no overflow after 10 extra iterations, 2.336 m of wire, 172,584 nets
     - 799 s, no overflow, 2.313 m
   * - slew and capacitance repair at a 20% slew margin
     - 319
     - 318 slew violations, 240 nets, 341 buffers, 165 resized
     - 393 s, 204 nets, 298 buffers
   * - setup repair (every failing endpoint, 50 ps margin)
     - about 3,600 when stopped
     - from -116.8 ps with 8,815 endpoints within the margin to -0.337 ps
       after about 1,200 passes on the worst endpoints (48 minutes), then the
       last gasp over the 4,193 endpoints left within the margin
     - 5,351 s with hold; 7,738 endpoints; final +10.3 ps

The last gasp held the worst slack at -0.150 ps from pass 1,260 to pass
1,400, 12 minutes, with 4,193 endpoints within the margin::

   1260+ |  0 | 781 | 216 | 4 |  84 | +0.1% | -0.150 | -103178.6 | -0.1 | 4193 | u_inbound_buffer.slots_freed\[0\]
   1400+ |  0 | 890 | 216 | 4 | 105 | +0.1% | -0.150 | -103178.6 | -0.1 | 4193 | u_inbound_buffer.slots_freed\[0\]

At that rate it would have needed hours for the rest, so run a15 was stopped
at 03:52 before the stage wrote its database. The global route now skips the
last gasp (``SKIP_LAST_GASP = 1``, commit 53f0905); the margin of 50 ps stays.

Utilization and run a17
-----------------------

The flow through global placement of commit e0c2868 (CI on a clean clone)
failed the floorplan check::

   FAIL  utilization 50.1% of the L-shaped core (46451 of 92734 um2) on .../3_1_global_place.odb, target 48% within 2 points

Run a15's own placement of f9f0463 read 50.0% (23,125 um\ :sup:`2` of cells
and taps), and synthesis of e0c2868 gave 2,227 cells more than that of
f9f0463 for a change of names alone, which is the mapper's spread. Each unit
synthesized alone with the SS libraries shows where the repairs' area went:

.. list-table::
   :header-rows: 1

   * - Unit (um\ :sup:`2`)
     - 2dea93e
     - f9f0463
     - 186c45a
   * - ``inbound_buffer``
     - 2,251
     - 2,353 (three row picks, three entry selects)
     - 2,279 (a pick per direction, one entry select after the row select)
   * - ``outbound_staging``
     - 1,633
     - 1,741 (a direction compare for each of 62 numbers)
     - 1,677 (the entries' own east bits from the tracker)

Its first form synthesized to 146,211 cells and 42,352 um\ :sup:`2` with the
macros (151,099 and 42,745 for e0c2868), and the flow through global placement
in a build folder of its own put the cells and taps at 22,857 um\ :sup:`2`,
49.8% of the L-shaped core (28 of 28 floorplan items pass). Commit 186c45a
itself gives 146,799 cells and 42,386 um\ :sup:`2` (run a17). The first form
took each entry's east bit alone, which is stale in the cycle before a cluster entry holds its
writeback's line, and ``test=full_caches`` caught ``WBDAT`` flits sent the long
way; the tracker now gives the request register's direction until the entry
is busy, as ``entry_dest`` does.

Run a17 placed 186c45a at 49.9% (22,956 um\ :sup:`2` of cells and taps),
but with ideal clocks its ring-clock paths missed by 234.3 ps, with -533.5 ns
in all, against run a15's -111.8 ps and -22.3 ns. On placement parasitics at
SS, of the 5,000 worst endpoints 2,215 lay in the staging slots and 1,590 on
the buffer SRAMs' write pins::

   u_inbound_buffer.gen_sram[0].sram.macro/waddr_in[5]                  1028.00 1262.34 -234.34 (VIOLATED)
   u_outbound_staging.gen_slot[7].gen_group[2].bits[7]$_DFF_P_/D   (worst in staging)   -131.24

The write-port path ran from the read pointer through both row encoders and
the distance compare that chose the direction with both open, then the
cut-through room, into the SRAM write address and data. The staging path ran
from the tracker's request register through the home direction compare and
the east select into the staging acceptance and the slots' data select. The
tree stage began at -265.5 ps with 5,837 failing endpoints (a15: -229.0 ps,
3,243), and the run was stopped there. Commit 5e2cb2a takes the direction
with both open from a one-hot pick of all stored rows again, as before the
repairs, and registers the home direction in the tracker's request register
beside the line.

Run a18
-------

Run a18 takes commit 5e2cb2a from synthesis: 148,780 cells and
42,545 um\ :sup:`2` with the macros, 49.9% at global placement (22,960
um\ :sup:`2` of cells and taps; the CI run of 5e2cb2a on a clean clone gives
the same). On placement parasitics at SS with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Placement
     - f9f0463 (a15)
     - 186c45a (a17)
     - 5e2cb2a (a18)
   * - worst ring-clock endpoint
     - -111.8 ps (a bank's ``sram_write``)
     - -234.3 ps (buffer SRAM write address)
     - -151.1 ps (a bank's ``bank_ready``)
   * - ring-clock TNS
     - -22.3 ns
     - -533.5 ns
     - -23.2 ns
   * - failing endpoints in staging, the cluster stops, the buffer
     - 901, 283, 23
     - 2,215, 754, 1,590 (of the 5,000 worst)
     - 0, 0, 694 (worst -75.4 ps, buffer SRAM write address)

The tree is built as before (7,016 ungated flops on 339 leaf buffers, an
H-tree of 14 branch buffers over 1,716 units; on placement parasitics at SS
the ungated flops see 278 to 332 ps, the gated ones 280 to 339 ps and the SRAM
clock pins 299 to 333 ps).

.. list-table::
   :header-rows: 1

   * - Step
     - Run a18
     - Run a15
   * - functional repair (``flow/cts_repair.tcl``)
     - setup -204.0 ps (2,269 endpoints) to -3.2 ps (1 endpoint,
       ``scan_out[14]``); 403 cells for slew and capacitance, 413 for setup,
       7,768 hold buffers, hold +9.5 ps; 1,606 s
     - -229.0 ps (3,243) to -0.2 ps (1); 448, 471 and 7,040 cells; 1,226 s
   * - shift-mode hold (``flow/cts_shift_hold.tcl``)
     - -52.0 ps, 43 failing endpoints, 55 hold buffers, then +10.0 ps, none
       failing; 189 s
     - -44.9 ps, 238 failing, 571 buffers, then +10.0 ps; 145 s

The global route started at 05:31 at 8 threads. The figures below were read
from its log while it ran.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Run a18
     - Run a15
   * - pin access
     - 507
     - no standard-cell or macro pin without an access point
     - 405 s, the same
   * - global route
     - 583
     - no overflow after 11 extra iterations, 2.305 m of wire, 171,139 nets
     - 387 s, no overflow, 2.336 m
   * - slew and capacitance repair at a 20% slew margin
     - 422
     - 355 slew violations, 264 nets, 390 buffers, 186 resized
     - 319 s, 240 nets, 341 buffers
   * - setup repair (every failing endpoint, 50 ps margin, no last gasp)
     - about 2,300
     - from -144.3 ps with 11,880 endpoints within the margin to +29.5 ps
       after 1,200 passes, 1,273 endpoints still within the margin; 227
       buffers, 1,984 resized (1,694 to another threshold voltage), pins
       swapped on 84, 4 cloned
     - -116.8 ps to -0.15 ps, stopped in the last gasp
   * - hold repair at a 10 ps margin (setup and hold repair 3,717 s in all)
     - from -25.0 ps on 710 endpoints, 1,058 hold buffers; the worst endpoint
       (``u_tracker.invalidation[4].entry.line_unique``) held it at -5.2 ps
       for about 200 iterations before it moved on
     - not reached
   * - after the incremental routes, ``flow/grt_post.tcl``
     - 
     - setup +8.4 ps, hold +10.0 ps, none failing
     - not reached

The stage took 1 h 31 min (5,464 s, peak 6.6 GB) and wrote ``5_1_grt.odb`` at
07:00, too late in the session for the detailed route, which has not run.

What followed
-------------

The detailed route of run a18, its finishing, the swap round, the final
database and its whole sign-off run (final-a18) are in ``final-a18.rst``.
No layout figure in this record is a sign-off figure: the slacks here are the
flow's own OpenSTA reports on placement and global-route parasitics.
