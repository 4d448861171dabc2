Functional ECO of the inbound read room on run a18's routed database (rtl-eco-a18)
==================================================================================

The RTL of commit 8d86b2f counts an injection register granted into a ring
slot whose message the bridge takes as free for the inbound buffer's read.
Run a18 laid out the RTL before it (5e2cb2a), and a new layout run from
synthesis to sign-off takes longer than a session, so the change was made as
a functional ECO on run a18's routed database as the router left it
(``make pre-eco`` at commit f14ef51, copied into the ECO's base folder by
``make eco-base``). ``make rtl-eco`` runs the ECO's stages, and ``make swap``
and ``make final`` (``SWAP_FROM=rtl_eco``) finish it.

Finding the nets
----------------

Synthesis renames the combinational nets, so the ECO script names the nets of
the base netlist that carry the RTL's signals. ``scripts/eco_find_nets.py``
gives every register, input and SRAM output of the base netlist a random
value, evaluates its gates and a Yosys netlist of the RTL of 5e2cb2a with the
named wires kept, and lists the nets whose values equal each wire or its
inverse::

   python3 scripts/eco_find_nets.py --rtl <RTL of 5e2cb2a> --netlist build/flow/eco_base/final.v \
     u_inbound_buffer.read_open_to u_inbound_buffer.read_room_held u_inbound_buffer.queue_pressed \
     u_inbound_buffer.inflight_to u_inbound_buffer.inject_v u_inbound_buffer.grant

   u_inbound_buffer.read_open_to[0]: 2 nets equal _090484_ net33464; 4 inverted _090483_ net33602 _090485_ net32479
   u_inbound_buffer.read_room_held[0]: 1 nets equal _090445_; 1 inverted _090446_
   u_inbound_buffer.inflight_to[1]: 1 nets equal _090495_; 1 inverted _090520_
   u_inbound_buffer.grant[1]: 11 nets equal _054807_ net33780 ... _054808_ net30758; 22 inverted ...

A match under random values is not a proof: a net that ABC simplified with
the help of its loads can equal the wire on nearly every state. The first ECO
took ``_054807_`` as the counterclockwise stop's data grant, and sign-off's
equiv and rtl checks failed on 151 registers and 28 SRAM read inputs of the
inbound buffer. In the base, ``_054807_`` reaches the stop's ``out_dat``
multiplexers only through ``_054808_`` (``_054807_ AND _054806_``), so
``_054808_`` is the grant on every state and ``_054807_`` is not. Each net that
the ECO uses was then read in the netlist down to its gates, and the ECO
script checks the driver of each before it edits.

Two forms
---------

The first form added the term ``grant AND (exactly two entries reserved) AND
(no queue head pressing)`` to each direction's ``read_open_to`` with an AO31
on the stop's grant (8 cells). Sign-off's equiv and rtl checks passed on it,
but OpenSTA on the base's sign-off parasitics (the edited nets on their global
routes) read setup -145.5 ps at SS on 197 endpoints, against -34.6 ps on 23
for the base. The staging's data ready reaches the read decision through the
stop's grant and four more gates::

   Startpoint: u_cr_cw.eject_dat[15]$_DFF_P_
   Endpoint: u_inbound_buffer.slots_freed[0]$_SDFF_PN0_
    976.5 v _211379_/Y (NOR2x2_ASAP7_75t_SL)       the counterclockwise stop's ready
   1083.9 ^ _211643_/Y (AND2x2_ASAP7_75t_SL)        its data grant
   1117.8 ^ eco_rtl_1_open/Y (AO31x2_ASAP7_75t_L)
   1212.4 ^ place30667/Y (BUFx6f_ASAP7_75t_SL)      read_direction
   1478.1 data arrival, 1332.7 required, slack -145.5

The second form, which ``flow/rtl_eco.tcl`` now makes, splits each grant at
the ready: the grant into a taken slot without the ready joins the room terms,
and a copy of the gate that makes the ready selects at the last gate, an AO21
for ``read_open_to`` and an AOI21 for its inverse (13 cells, 6 loads moved).
On the same parasitics it reads -34.6 ps at SS on 48 endpoints: the base's own
worst endpoint (``u_gr_eb.out_dat[167]``) and inbound endpoints down to
-34.1 ps (``slots_freed[0]``). Sign-off's equiv check (against the synthesis
of the plain form) and rtl check (against the RTL of 8d86b2f) pass on it.

The RTL takes the same split: each cluster stop gives its data grant with the
slot held and with it taken, and the buffer decides the read for each outcome
of the two stops' readies. Sign-off's rtl check proved the netlist of the
first form equal to that RTL, so the two forms have the same cycles at the
ports. Placements of both forms from an empty build folder (build folders of
their own under ``/var/cache``, the placement stages as committed, ideal clocks) gave:

.. list-table::
   :header-rows: 1

   * - RTL form
     - Inbound endpoints among the 10 worst
     - Worst ring-clock endpoint
     - TNS with the SRAM write-clock bounds
   * - plain (the full grant in the room)
     - 9, worst ``slots_freed[1]`` at -62.4 ps
     - -107.1 ps (``scan_out[14]``)
     - -71.1 ns
   * - split at the ready (8d86b2f)
     - none
     - -131.4 ps (``g_bank[4].u_bank.sram_enable``)
     - -65.5 ns

Hold in shift mode
------------------

The closing ECO's shift round (``flow/eco.tcl``) then repaired hold with the
base's parasitics: -20.2 ps at SS on 12 endpoints before, +10.9 ps at SS and
+10.0 ps at FF after, with 262 hold buffers, and freed the wires of 938 nets.
Its functional round was left out: on the edited base its slew repair met
RSZ-0074 on 50 nets in turn, each costing a pass, and stopped at that limit,
with no pin over the slew or capacitance limit to repair.

Route of the changed nets
-------------------------

The route (``flow/eco_route.tcl`` with ``ECO_ROUTE=changed``, 8 threads)
kept the wires of every net that the ECO left alone and routed the rest from
their guides. Three times the router stopped with DRT-1231 on a scan pin of a
register that the ECO had not touched, and the script freed the wires of the
named net and started again; after the third the script stops, as written::

   [ERROR DRT-1231] Pin u_tracker.cluster\[7\].entry.line\[31\]$_DFF_P_/SE does not have access point
   ECO route ( 1025 s): the router stopped with DRT-1231, freed the wires of 1 more nets, attempt 2
   [ERROR DRT-1231] Pin g_bank\[1\].u_bank.history_slot\[2\].stored\[26\]$_DFF_P_/SE does not have access point
   ECO route ( 3376 s): the router stopped with DRT-1231, freed the wires of 1 more nets, attempt 3
   [ERROR DRT-1231] Pin g_bank\[0\].u_bank.stage5_line\[7\]$_DFF_P_/SI does not have access point
   Error: eco_route.tcl, 73 DRT-1231

The third attempt's first iteration took 41 min 30 s at a peak of 42.1 GB
and left 6,081 violations, and its second left 3,186 after 40 min 11 s; it
stopped 2 min 41 s into the third, 2 h 47 min after the start.
The closing ECO of run eco-a12 met the same stop on the same kind of pin,
which is why the closing ECO routes every signal net again
(``ECO_ROUTE=all``, 2 h 28 min at eco-a13). ``pin_access`` alone on the
ECO's database before the route (a scratch session, 4 threads) gives each of
the three pins a preferred access point; 5,000 of its 569,191 signal pins have
none, and the 40 that it listed are all SRAM pins. The cause within the
router was not found.

Route of every signal net
-------------------------

The route stage now destroys the wires of every signal net (171,588) and
routes them again from their guides, as the closing ECO does
(``ECO_ROUTE=all``, commit 28477aa). ``make rtl-eco`` at commit 4dcbb70 (the
RTL text of 5f6ed17, so the key of the stages changed and the edit, the
shift round and the synthesis ran again) started at 21:50 with ``-j2``, the
synthesis beside the edit and the shift round, and nothing else heavy: the
edit 69 s (13 cells, as before), the shift round
385 s (262 hold buffers; hold in shift mode -20.2 ps at SS and -1.9 ps at FF
before, +10.9 ps and +10.0 ps after, on the base's parasitics), and the
route from 21:58 at 8 threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Elapsed
     - Result
   * - pin access
     - 8 min 49 s
     - no DRT-1231 stop
   * - iteration 0
     - 56 min 28 s
     - 60,597 violations, peak 41.4 GB
   * - iterations 1, 2, 3
     - 1 h 0 min 58 s, 44 min 19 s, 18 min 29 s
     - 9,208, 6,578, 159 violations; peak 42.0 GB
   * - iterations 4 to 7
     - 4 min 1 s
     - 12, 2, 2, 0 violations

The router ended with no violation after 3 h 4 min 24 s (peak 42.0 GB),
with 1.982 m of signal wire (M2 348 mm, M3 615 mm, M4 451 mm, M5 273 mm, M6
261 mm, M7 35 mm) and 2,073,971 vias, against 1.981 m and 2,068,228 vias in
route-a18. With the filler the stage ended at 01:13 (11,679 s). The script
joined 4 strap ends of the grid (``flow/grid_ends.tcl``) before the route.

Timing of the routed database
-----------------------------

``make rtl-eco`` then finished the routed database (12 minutes; a first
attempt under ``make -j2`` stopped when ORFS merged the GDS beside
``do-finish``, before the DEF existed, so the late ORFS stages now run with
``-j1``), and ``make swap`` extracted it by sign-off (into the build folder;
the SPEF files were written in 2 minutes, and the parasitics check passed at
SS, TT and FF with every net whole, 1,193 s). The swap round's summary of
that database (OpenSTA in the flow, functional mode, sign-off's SS and FF
parasitics)::

   ECO swap: before: setup -160.9 ps at SS, 167.6 at FF; hold 13.1 ps at SS, 3.8 at FF;
     failing endpoints 487 setup, 0 hold; pins over slew 10, over capacitance 0; 469033 instances

Hold now passes in functional mode at both corners, but setup is 126 ps
worse than on the base's parasitics. A session of OpenSTA on the same
database and SS parasitics (a scratch script, SS alone) lists 487 failing
endpoints: 263 in ``u_cr_ccw``, 178 in ``u_inbound_buffer``, 17 in
``u_tracker`` and 29 elsewhere. The worst path runs from the
counterclockwise stop's eject register through the staging's ready to the
ECO's copy of the ready::

   Startpoint: u_cr_ccw.eject_dat[14]$_DFF_P_
   Endpoint: u_inbound_buffer.slots_freed[0]$_SDFF_PN0_
   Fanout    Cap   Slew  Delay   Time
        3    5.8   86.1   47.8  877.1 v _143570_/Y (AOI21x1_ASAP7_75t_SL)
        5   24.6  314.4  152.8 1030.0 ^ _211374_/Y (INVx1_ASAP7_75t_L)
        2    1.9   27.1   96.2 1126.1 ^ eco_rtl_1_ready/Y (OR2x2_ASAP7_75t_L)
        2    1.9   27.7   31.5 1157.6 ^ eco_rtl_1_open/Y (AO21x1_ASAP7_75t_L)
   1510.8 data arrival, 1349.8 required, slack -160.9

``_211374_``, an INVx1, drives the counterclockwise ready (``_054592_``) to
its four loads in the stop and the staging and to the ECO's
``eco_rtl_1_ready``, which sits by the inbound buffer: routed, the net holds
24.6 fF and its transition reaches 314 ps. The 10 pins over the slew limit
at SS (320 ps) lie on three nets: ``eco_rtl_1_ready/A`` (324.4 ps) on that
one; ``eco_rtl_1_extra/A`` (326.2 ps), ``_211643_/B``, ``place33781/A`` and
``place33774/A`` on ``_054807_``, the counterclockwise grant into a taken
slot, which a NOR2x1 drives and to which the ECO added ``eco_rtl_1_extra``;
and five pins (worst 328.5 ps) on ``net40673``, a BUFx6f's net that the ECO
did not touch, whose loads were not read further. On the base's parasitics
the ECO's nets had only their global routes, which hid these loads. The edit
needs stronger drivers for the two ECO nets, or buffers ahead of the ECO's
loads, before the route; the swap round can only swap them to SLVT.

Sign-off checks of the routed database
--------------------------------------

No final database after the swaps exists (below), so sign-off judged the
routed and finished database of the functional ECO in two runs with
``--only`` (``-D final=build/flow/rtl_eco/finished``; the synthesis of
5f6ed17's RTL for equiv): run routed-rtl-eco-a18 (routing and ir, ``-j 4``,
beside the swap round) and run routed-rtl-eco-a18-b (every layout and netlist
check but routing, ir, clocks, exceptions, constrained and sdc, ``-j 8``).
The bench, mutant and coverage checks of the same RTL ran in CI (run ci34).
Clocks, exceptions, constrained and sdc read the timing audit, which took
1 h 41 min in final-a18, and were left out for time; their last figures are
final-a18's. Excerpts of both runs' output are in
``rtl-eco2-a18-signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routing
     - every item passes: 0 of 173,136 signal nets open, no short, no rule
       violation, 1.982 m of wire
   * - ir
     - VDD 2.31% (16.2 mV at the buffer SRAM of slot 2), VSS 2.69% (18.8 mV
       at ``clkleaf_75``)
   * - parasitics (in ``make swap``'s extraction)
     - SS, TT and FF pass: every net whole
   * - lvs
     - every item passes (no open)
   * - slack
     - setup func -161.0 ps at SS (487 endpoints), +150.3 at TT, +172.7 at
       FF; every hold item passes (func +21.1 / +16.9 / +6.0 ps, shift
       +3.8 / +15.8 / +6.0 ps at SS / TT / FF)
   * - equiv, rtl, gatesim, crossings, structure, size, grid, placement,
       macros, power, corners
     - pass
   * - electrical
     - slew fails at SS in both modes: 10 pins over 320 ps, worst
       ``_158024_/A2`` 328.5 ps (the three nets named above); the other 11
       items pass
   * - drc
     - every item passes (222 of 1,110 windows, as the check draws them)

The own checks on the same database with sign-off's parasitics of it:
``make check-cells`` passes (SLVT 5.3%, 8,981 of 168,923 standard cells);
``make check-clock-tree`` fails the skew limit of 80 ps (89, 83 and 81 ps at
SS, TT and FF, from ``g_bank[7].u_bank.sram_enable`` to
``u_tracker.invalidation[15].entry.line[8]``) and the port register limit of
30 ps (42, 36 and 34 ps, worst ``u_gr_eb.out_dat[278]``), with insertion at
341, 289 and 265 ps within 350. The same check at SS on run a18's routed
database (the ECO's base, its own parasitics) reads the same 89 ps, 42 ps
and 341 ps, so the miss comes with a18's tree and not with the ECO's route;
no earlier run measured a18's tree with this check.

The swap round
--------------

``make swap`` on the routed database (``flow/eco_swap.tcl``) read setup at
SS as -160.9 ps (487 endpoints), and after each of its four setup passes,
with sign-off's parasitics read again, -65.6 (94), -47.3 (58), -32.6 (35) and
-27.1 ps (34); one slew driver swap then left no pin over the slew limit.
Its check of the instances then stopped it, as written, after 4,378 s::

   Error: eco_swap.tcl, 140 the swap round changed _136280_ from INVx1_ASAP7_75t_L ... to INVx2_ASAP7_75t_L ...

The resizer's ``-sequence vt_swap`` sized one inverter up, which changes its
layout, so no swap list was written, and ``make final`` and a sign-off run of
a final database did not run. Even with the swaps, setup stays 27 ps short
until the ECO's two nets get stronger drivers.

The swap round's open nets
--------------------------

Sign-off found 251 open nets on run a18's final database, 249 of them nets of
the 114 cells that the swap round swapped. In the swap session's database
(``eco/5_swap.odb``) all 346 signal pins of those cells lie on nets
without a wire, against none in the routed database it read: the resizer,
which needs the global router set up on a routed database, takes the wires of
every net of a cell that it swaps. ``flow/eco_swap.tcl`` now only decides and
lists the swaps, and ``flow/eco_swap_apply.py`` makes them on the routed
database with ``swapMaster`` and stops if a net of a swapped cell has no wire.
On run a18's list and routed database it kept the wires of all 249 nets; on
the swap session's database with the list reversed it stopped::

   ECO swap apply (    3 s): all 249 nets of the swapped cells keep their wires
   ECO swap apply: 249 nets of swapped cells have no wire: net40644 net40643 net53087 _000046_ _096092_ ...

The swap round also repeats its setup pass, with sign-off's parasitics read
again, while the pass reduces the failing endpoints, at most four times.

Drivers of the ECO's nets (run rtl-eco3-a18)
--------------------------------------------

``flow/rtl_eco.tcl`` at commit 79450d3 places the ready copy and the taken
gate of each direction beside the driver of their first input, in the
cluster stop's logic, instead of beside the read room about 100 um away, so
each base net gains only a short branch and an ECO cell drives the long
wire. Those cells are SLVT: an OR2x4 (counterclockwise) and a NAND2x2
(clockwise) for the ready, a NAND2x2 for the clockwise taken grant and a
BUFx4f on the counterclockwise one (``_054807_``); the read room's AO21 and
AOI21 are SLVT as well. The edit makes 14 cells. The same commit keeps the
swap round's resizer to threshold-voltage swaps (below).

``make rtl-eco`` ran from 04:51 (``-j2``, the synthesis beside the edit):
the edit 62 s, the shift round 320 s (262 hold buffers; hold in shift mode
-20.2 ps at SS and -1.9 ps at FF before, +10.9 ps and +10.0 ps after, on the
base's parasitics), and the route of every signal net from its guides at 8
threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Elapsed
     - Result
   * - pin access
     - 6 min 59 s
     - no DRT-1231 stop
   * - iteration 0
     - 48 min 37 s
     - 61,004 violations, peak 41.6 GB
   * - iterations 1, 2, 3
     - 55 min 47 s, 35 min 33 s, 16 min 9 s
     - 9,143, 6,568, 153 violations; peak 42.2 GB
   * - iterations 4 to 8
     - about 3 min
     - 5, 2, 1, 1, 0 violations

The router ended with no violation after 2 h 39 min 21 s (peak 42.2 GB),
with 1.982 m of signal wire (M2 348 mm, M3 615 mm, M4 451 mm, M5 273 mm, M6
261 mm, M7 35 mm) and 2,072,519 vias; the stage took 10,055 s with the
filler. Finishing took 12 min. ``make swap`` extracted the finished database
by sign-off (parasitics 3 of 3 items passed, 826 s).

Sign-off's routing and ir checks on that routed database (run
routed-rtl-eco3, ``--only routing,ir``, ``-j 4``,
``-D final=build/flow/rtl_eco/finished``) passed: 0 of 173,137 signal nets
open, no short, no rule violation, nothing above M7 (2,070 s); IR drop VDD
2.31% (16.2 mV at the buffer SRAM of slot 2) and VSS 2.69% (18.9 mV at
``clkleaf_75``) (1,569 s).

The swap round's summary of the routed database (functional mode, sign-off's
SS and FF parasitics)::

   ECO swap: before: setup -113.9 ps at SS, 165.2 at FF; hold 13.1 ps at SS, 3.6 at FF;
     failing endpoints 253 setup, 0 hold; pins over slew 0, over capacitance 0; 469034 instances

No pin is over the slew limit, and the counterclockwise ready path, whose
endpoints in ``u_cr_ccw`` made 263 of the 487 in run rtl-eco2-a18, no
longer fails. The worst path (OpenSTA, the scratch script of the section
above on this database) now runs through the counterclockwise taken grant::

   Startpoint: ring_ready$_SDFF_PN0_
   Endpoint: u_inbound_buffer.slots_freed[0]$_SDFF_PN0_
   Fanout    Cap   Slew  Delay   Time
        4   13.9  130.2   64.8  956.8 v _211642_/Y (NOR2x1_ASAP7_75t_L)
        1   23.0   56.3   46.3 1003.1 v eco_rtl_1_taken/Y (BUFx4f_ASAP7_75t_SL)
        2    1.8   22.8   73.5 1076.6 v eco_rtl_1_extra/Y (AND3x1_ASAP7_75t_L)
        2    1.9   22.9   28.2 1104.8 v eco_rtl_1_open/Y (AO21x1_ASAP7_75t_SL)
   1457.5 data arrival, 1343.7 required, slack -113.9

Of the 253 failing endpoints, 166 lie in the inbound buffer, 31 in the
tracker, 24 in the filter banks and 8 in the westbound global stop.

The swap round (``make swap`` at commit 79450d3, 1,600 s) read, after each
setup pass with sign-off's parasitics read again, -69.1 ps (98 endpoints),
-59.6 (93), -56.3 (90) and -56.4 ps (90). No cell was sized to another
footprint, so none had to be given its master back, and no swap was undone
for hold. It swapped 848 cells to SLVT, and ``flow/eco_swap_apply.py`` made
the swaps on the routed database with all 1,723 nets of those cells keeping
their wires. ``make final`` finished the result (``build/flow/final``).

On that database with the same SS parasitics (the wires did not change), all
90 failing endpoints lie behind the ECO's read room in the inbound buffer: 61
stored rows, 17 read inputs of the buffer SRAMs, 6 ``inflight_entry``, 3
``read_pointer``, 2 ``slots_freed`` and ``inflight_frees``. The worst path
runs through the clockwise ready::

   Startpoint: u_cr_cw.eject_dat[14]$_DFF_P_    clock at 363.4 ps (clktap_3_10: 98.6 ps on 49.5 fF)
   Endpoint: u_inbound_buffer.inflight_entry[1]$_DFFE_PP_    clock at 278.5 ps
   Fanout    Cap   Slew  Delay   Time
        5    8.4   39.7   33.6  953.5 v _143686_/Y (AO31x2_ASAP7_75t_SL)
        2   19.7  120.8   55.2 1008.7 ^ eco_rtl_0_ready/Y (NAND2x2_ASAP7_75t_SL)
        2    1.8   26.9   53.1 1061.8 ^ eco_rtl_0_open/Y (AO21x1_ASAP7_75t_SL)
   1397.0 data arrival, 1340.6 required, slack -56.4

Every cell on it is SLVT. The ECO's NAND2x2 drives the 100 um wire to the
read room with a 120.8 ps transition, on which the AO21 takes 53.1 ps, and
the launch register's clock arrives 85 ps after the capture register's
(9.0 ps of it removed as common path), the spread that ``make
check-clock-tree`` reports for the tree of run a18. What is left needs a
repeater on each long ECO wire (or the read room's gates moved to the
ready's side), and the tree's spread narrowed; both change wires, so they
need another route.

``make check-clock-tree`` with sign-off's parasitics of the routed database
(run rtl-eco3-a18; the swap list names no clock-tree buffer or clock gate) reads skew 88, 81 and 80 ps
at SS, TT and FF (the check prints whole picoseconds, and the FF figure is
over the limit before rounding), port registers within 42, 36 and 35 ps of
their mean arrival, and insertion 340, 289 and 265 ps, against 89 / 83 / 81,
42 / 36 / 34 and 341 / 289 / 265 in run rtl-eco2-a18. The earliest clock pin
is still ``g_bank[7].u_bank.sram_enable`` (252 ps at SS) and the latest a
tracker invalidation register.

Sign-off checks of the final database (run final-rtl-eco3)
----------------------------------------------------------

Sign-off judged the final database (``build/flow/final``) with ``--only``
and ``-j 10``: every check but bench, coverage, mutants, frozen, clocks, sdc,
constrained, exceptions, rebuilt, levels, goals, faults and record, which
were left out for time (the bench, mutants and coverage of the same RTL ran
in CI, runs ci34 and ci36). It took 3,662 s, the routing check last. The
output is in ``final-rtl-eco3-signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup func -56.4 ps at SS (90 of 60,994 endpoints, 2.359 ns in all),
       +184.9 at TT, +280.8 at FF; every hold item passes (func +20.2 /
       +17.4 / +3.7 ps, shift +2.2 / +15.3 / +3.7 ps at SS / TT / FF)
   * - electrical
     - every slew and capacitance item passes in both modes (worst slew
       316.8 ps at SS against 320); the two rows of ``signoff/pending`` for
       slew, under which nothing failed any more, failed as stale, and were
       removed
   * - routing
     - every item passes: 0 of 173,137 signal nets open, no short, no rule
       violation
   * - ir
     - VDD 2.31%, VSS 2.69%
   * - lock, design, size, structure, placement (44.7%), equiv, grid, lvs,
       gatesim, power (161.4 mW), macros, crossings, rtl, parasitics,
       corners, drc
     - pass
   * - antenna
     - not applicable: the kit has no antenna rules

The setup miss is the one open item of these checks; its row in
``signoff/pending`` gives the figure and the cause above.

Repeaters on the long wires and the registers of failing paths (run rtl-eco4-a18)
--------------------------------------------------------------------------------

``flow/rtl_eco.tcl`` at commit 312fb2e adds an SLVT buffer halfway along each
of the four long wires of the ECO (a BUFx6f on each ready wire, a BUFx4f on
each taken wire) and a BUFx6f halfway along the base wire of ``place33455``,
which lay about 90 um from its five loads in the cluster stop's ready logic;
the edit makes 19 cells. ``flow/eco_swap.tcl`` at that commit swaps, after
the resizer's passes, the launch and capture registers of each path still
failing at SS to SLVT (the don't-use list keeps the scan flops from the
resizer), and ``flow/eco_swap_shift.tcl`` times the swap list in scan shift
mode and leaves off any swapped cell on a failing shift-mode hold path. On
run rtl-eco3-a18's list of 848 swaps (scratch run of the shift session, 481
s) it read shift-mode hold +12.2 ps at SS and +3.7 ps at FF and kept every
swap; sign-off's worst shift-mode hold item on that database (+2.2 ps at SS)
is an input port path, which the flow's session does not time in the same
way, and its second worst (+12.2 ps) equals the session's.

``make rtl-eco`` ran from 11:20 (``-j2``, the synthesis beside the edit):
the edit 62 s, the shift round 365 s (262 hold buffers; hold in shift mode
-20.2 ps at SS and -1.9 ps at FF before, +10.9 ps and +10.0 ps after, on
the base's parasitics), and the route of every signal net from its guides at
8 threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Elapsed
     - Result
   * - pin access
     - 9 min 34 s
     - no DRT-1231 stop
   * - iteration 0
     - 50 min 11 s
     - 60,916 violations
   * - iterations 1, 2, 3
     - 55 min 29 s, 38 min 5 s, 16 min 55 s
     - 8,947, 6,336, 167 violations
   * - iterations 4, 5, 6
     - 2 min 38 s
     - 11, 2, 0 violations

The router ended with no violation after 2 h 43 min 26 s (peak 42.4 GB),
with 1.981 m of signal wire (M2 348 mm, M3 614 mm, M4 451 mm, M5 272 mm, M6
261 mm, M7 35 mm) and 2,072,131 vias; the stage took 10,475 s with the
filler. Finishing took 11 min, and sign-off's extraction of the finished
database 1,060 s (parasitics 3 of 3 items passed; a CI run beside it).

The swap round's summary of the routed database (functional mode, sign-off's
SS and FF parasitics)::

   ECO swap: before: setup -115.2 ps at SS, 164.3 at FF; hold 12.0 ps at SS, 2.8 at FF;
     failing endpoints 229 setup, 0 hold; pins over slew 8, over capacitance 0; 469041 instances

The worst path through each long wire before the swaps (OpenSTA scratch
session on that database with sign-off's SS parasitics):

.. list-table::
   :header-rows: 1

   * - Through
     - Worst slack (ps)
   * - counterclockwise taken grant (``eco_rtl_1_taken``)
     - -115.2
   * - clockwise ready (``eco_rtl_0_ready``)
     - -87.9
   * - counterclockwise ready (``eco_rtl_1_ready``)
     - -79.4
   * - clockwise taken grant (``eco_rtl_0_taken``)
     - -50.3
   * - the repeater on ``place33455``'s wire
     - -35.2

The repeaters on the ECO's wires gained little: from the output of
``_211642_`` to that of the AND3 that takes the counterclockwise taken grant,
the BUFx4f, its wire, the repeater, the second wire and the AND3 took 123.4
ps, against 119.8 ps for the BUFx4f, the whole wire and the AND3 in run
rtl-eco3-a18; from the input of the clockwise ready NAND2x2 to the output of
the read room's AO21 the path took 101.5 ps, against 108.3. The routed wires
were not resistive enough for a repeater's own delay to pay. The repeater on
``place33455``'s wire took the paths through it off the top of the list (its
worst was -35.2 ps before the swaps). The worst path starts at ``ring_ready``
(147, 190 um) and crosses the block through base buffers at (223, 190),
(223, 74), (276, 4) and gates at (344, 4) before it reaches the taken grant at
(229, 23): the base placement of A0's cluster stop logic, which the ECO's
grant term now joins to the read room at (251, 101).

The swap round (``make swap`` at commit 312fb2e, 2,488 s for the functional
session, with a CI run beside its first pass) read, after each setup pass
with sign-off's parasitics read again, -44.3 ps (79 endpoints), -37.1 (57)
and -37.1 ps (57), and it stopped after the third pass since the count did
not fall. It then swapped 53 launch and capture registers to SLVT: -29.6 ps
(30 endpoints). One driver of a net over the slew limit was swapped, which
left 5 pins over the limit. No swap was undone for hold in functional mode;
854 cells keep their SLVT twin.

``flow/eco_swap_shift.tcl`` (396 s) read shift-mode hold +9.3 ps at SS and
+6.0 ps at FF before and with the 854 swaps, and kept them all;
``flow/eco_swap_apply.py`` made them on the routed database with all 1,726
nets of those cells keeping their wires, and ``make final`` finished the
result (``build/flow/final``, 10 minutes). ``make check-cells`` on it: 5.8%
SLVT (9,848 of 168,929 standard cells); ``scripts/check_floorplan.py``
passes 28 of 28 items; ``make sim-scan`` on its netlist passes 21 of 21 and
``make sim-reset`` passes.

Sign-off of the final database (run final-rtl-eco4)
----------------------------------------------------

The whole sign-off run of the final database (``signoff run
signoff/bluebell_rb.toml -j 12 --record``) started at 15:55. Its console
output up to the time of writing is in ``final-rtl-eco4-signoff.txt``; the
checks that had ended by then:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup func -29.6 ps at SS (30 of 60,994 endpoints, 0.322 ns in all),
       +146.7 ps at TT and +170.4 ps at FF (both an output port path to
       ``scan_out[12]``); every hold item passes (func +20.0 / +16.7 /
       +6.0 ps, shift +0.7 / +16.4 / +6.0 ps at SS / TT / FF; the shift
       figure at SS is the input port path from ``ahb_hwdata[5]``)
   * - electrical
     - 4 pins over the slew limit at SS and 5 at FF in each mode, worst
       ``_221700_/B`` at 321.5 ps against 320 at SS (323.1 ps at FF): loads
       of ``net40781``, whose driver ``place40782`` (a BUFx6f, already SLVT)
       reaches 41 AO21 inputs over about 36 by 17 um; the same base net read
       316.8 ps at worst in run final-rtl-eco3, before the route laid it
       again; every capacitance item passes
   * - lock, size, structure, design, bench, grid, coverage, equiv,
       placement, gatesim, lvs, mutants, power, rtl, crossings, drc, macros,
       parasitics, corners
     - pass
   * - frozen, rebuilt, antenna
     - not applicable (nothing frozen, no rebuilt view, no antenna rules in
       the kit)

The 30 failing endpoints (sign-off's SS timing table) all lie in the inbound
buffer: 16 stored rows, 5 read inputs of the buffer SRAMs, 6
``inflight_entry``, 2 ``slots_freed`` and ``inflight_frees``. 26 are
launched by ``u_cr_cw.eject_dat[14]`` and 4 by ``u_cr_ccw.eject_dat[14]``,
both still LVT: the register step swaps the registers of the worst path to
each endpoint once, and these two became the worst launch registers only
after the registers that it did swap. The worst path::

   Startpoint: u_cr_cw.eject_dat[14]$_DFF_P_    clock at 361.7 ps (clktap_3_10: 97.2 ps on 49.4 fF)
   Endpoint: u_inbound_buffer.inflight_entry[1]$_DFFE_PP_    clock at 278.3 ps (SLVT)
   Fanout    Cap   Slew  Delay   Time
        1    8.7   61.6   38.2  971.1 ^ eco_rtl_0_ready/Y (NAND2x2_ASAP7_75t_SL)
        2   10.9   27.7   32.3 1003.4 ^ eco_rtl_0_ready_repeater/Y (BUFx6f_ASAP7_75t_SL)
        2    1.8   23.4   33.1 1036.4 ^ eco_rtl_0_open/Y (AO21x1_ASAP7_75t_SL)
   1374.5 data arrival, 1344.9 required, slack -29.6

The scratch session on the final database shows the same path crossing
from the base buffer ``place33452`` at (145, 22 um) to ``place33451`` at
(224, 31 um) (28.4 ps of wire, then 47.3 ps in the BUFx3) before the ECO's
ready crosses to the read room at (251, 101 um). What is left needs the two
LVT launch registers swapped (a second register step), a repeater on
``place33452``'s wire like the one on ``place33455``'s, and the tree's
spread narrowed; the last two change wires and need another route.
