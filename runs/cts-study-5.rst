Clock tree study 5
==================

The fifth study tries to take one stage out below the region buffer of trial d3
(``flow/cts_tree.tcl`` at 3937789), so that insertion at SS comes under 350 ps,
and then works on the last clock slew misses of that tree. Every tree was built
from a copy of the flow's ``3_place.odb`` at 4 threads and measured before
repair with placement parasitics and clock wires on M5, as in studies 3 and 4.
The pin classes, the clock slew at every flop, SRAM and clock gate clock pin and
the worst slack were read in a session of their own for each corner, after
sourcing the constraints as ``flow/cts_post.tcl`` does. The gated flops are
also split by their driver: the half buffers of a narrow gate
(``clkgate_buffer``) and the square buffers of a wide gate (``clkgate``).
``scripts/check_clock_tree.tcl`` ran at SS, TT and FF, one corner a session, on
the trees that the tables name. The trials are named e1 to e3, f1 to f3, g1 and
g2, and their scripts, databases and logs stayed in a scratch folder.

No trial brought insertion at SS under 350 ps. Trial g1, which cures the flop
clock slew misses and changes no latency by more than 1 ps at SS, is the one
that the script now builds. You run the stage as before::

   PLACED_DB=3_place.odb TREE_DB=4_1_cts_tree.odb openroad -no_init -exit flow/cts_tree.tcl

Where the time goes
-------------------

The stages below the region buffer of d3 at SS, from the chains to the latest
ungated and gated flop (arrival at each input, from the measuring session)::

   clkregion_4/A        BUFx24_ASAP7_75t_SL      in  235.3 slew 105.1
   clktap_4_7/A         BUFx24_ASAP7_75t_SL      in  292.4 slew  66.8
   clkgroup_47/A        BUFx16f_ASAP7_75t_SL     in  328.2 slew  26.3
   clkleaf_218/A        BUFx16f_ASAP7_75t_SL     in  356.2 slew  26.7
   u_gr_eb.eject_snp\[61\]$_DFF_P_/CLK           in  380.9 slew  19.5

   clkregion_7/A        BUFx24_ASAP7_75t_SL      in  226.2 slew  91.9
   clktap_7_2/A         BUFx24_ASAP7_75t_SL      in  284.4 slew  76.1
   g_bank\[6\].u_bank.read_group\[0\].u_gate.u_icg/CLK    in  317.1 slew  18.8
   clkgate_buffer_116622_1/A                              in  352.7 slew  43.3
   g_bank\[6\].u_bank.read_group\[0\].stored\[58\]$_DFF_P_/CLK  in  397.3 slew  50.2

The region buffer reaches its taps in 57 ps, and each stage below a tap costs 25
to 45 ps. A narrow gated flop is the latest class because its gate drives only
one or two buffers, so the gate and its buffer take 80 ps between them against
53 ps for the group and leaf buffers of an ungated flop. The stages that fan out
least are the group buffer (up to six leaves) and the SRAM feeder (one buffer).
The buffer below a narrow gate cannot go unless the gate is cloned, so for the
narrow gates the tap in front of them is the stage to remove.

What changed
------------

A narrow gated net that needs two buffers is now cut where the estimated loads
of its two parts come closest, along its wider side, instead of at the median
flop. Each part still has one buffer at the median of its flops, and the gate
still drives two buffers, so the depth and the number of buffers do not change.
The 64 flops of the gate in front of ``clkgate_buffer_113308`` are now cut into
21 and 43.

Trials
------

.. list-table:: The trials
   :header-rows: 1

   * - Trial
     - Change from d3
   * - e1
     - ungated leaves on the taps (no group buffer), SRAM buffers on the taps
       (no feeder), narrow gates on buffers at the centre of their region as
       the wide gates are, wide gates as ICGx8DC driving their square buffers
       directly, and one trunk buffer for each region at the quarters
   * - e2
     - e1 with the wide gates left as in d3
   * - e3
     - no region buffer: the taps sit at the centre of their region and hang
       on a trunk buffer for each region at the quarters, the rest as in d3
   * - f1
     - each half of a narrow gated net whose estimated load exceeds 42 fF split
       once more, and groups of wide gates split further while their load,
       estimated from the centre of the region, exceeds 30 fF
   * - f2
     - f1 with every quarter buffer a BUFx24 and a limit of 22 fF for the
       groups of wide gates
   * - f3
     - f1 with every quarter buffer a BUFx24
   * - g1
     - narrow gated nets cut in two where the estimated loads come closest
   * - g2
     - g1 with each group of wide gates over six cut in the same way, by
       their load from the centre of the region

.. list-table:: Latency by pin class at SS, before repair, min / mean / max (ps)
   :header-rows: 1

   * - Trial
     - Ungated flops
     - Narrow gated flops
     - Wide gated flops
     - Gate clock pins
     - SRAM clock pins
   * - d3
     - 308 / 356 / 381
     - 322 / 364 / 397
     - 323 / 349 / 384
     - 253 / 295 / 328
     - 328 / 339 / 361
   * - e2
     - 289 / 349 / 376
     - 295 / 340 / 377
     - 327 / 357 / 401
     - 258 / 280 / 305
     - 311 / 326 / 347
   * - e3
     - 284 / 336 / 368
     - 305 / 345 / 382
     - 328 / 357 / 404
     - 256 / 283 / 313
     - 310 / 321 / 339
   * - f1
     - 308 / 358 / 381
     - 322 / 365 / 404
     - 324 / 350 / 384
     - 254 / 297 / 328
     - 328 / 340 / 363
   * - f2
     - 311 / 364 / 395
     - 322 / 371 / 414
     - 326 / 355 / 387
     - 257 / 302 / 338
     - 328 / 344 / 369
   * - f3
     - 308 / 358 / 381
     - 322 / 366 / 409
     - 324 / 350 / 384
     - 254 / 297 / 328
     - 328 / 340 / 363
   * - g1
     - 308 / 356 / 381
     - 322 / 364 / 396
     - 323 / 349 / 384
     - 253 / 295 / 328
     - 328 / 339 / 361
   * - g2
     - 308 / 357 / 381
     - 322 / 364 / 400
     - 326 / 349 / 384
     - 256 / 295 / 325
     - 328 / 339 / 361

Trial e1 built and legalized its tree, but the script's own report stopped on
a clock arrival that was not a number (``domain error: argument not in valid
range``) once the ICGx8DC cells were in the tree. The cause was not looked into,
and e1 was not measured.

.. list-table:: Clock pins over 60 ps of slew at SS, count (worst in ps), the
   spread of flop and SRAM clock pins, and timing before repair
   :header-rows: 1

   * - Trial
     - Flops
     - Gates
     - Latest, skew (ps)
     - Region level buffers
     - Worst setup (failing)
     - Worst hold (failing)
   * - d3
     - 14 (81)
     - 9 (75)
     - 397, 89
     - 42
     - -174.5 (2,181)
     - -59.4 (2,332)
   * - e2
     - 14 (81)
     - 57 (77)
     - 401, 112
     - 88
     - -170.2 (2,343)
     - -81.4 (2,697)
   * - e3
     - 14 (81)
     - 107 (101)
     - 404, 120
     - 99
     - -170.0 (2,033)
     - -95.0 (2,471)
   * - f1
     - 0 (57)
     - 6 (76)
     - 404, 96
     - 45
     - -174.5 (2,240)
     - -71.6 (2,401)
   * - f2
     - 0 (57)
     - 4 (61)
     - 414, 103
     - 60
     - -174.3 (2,451)
     - -90.9 (2,720)
   * - f3
     - 0 (57)
     - 6 (76)
     - 409, 101
     - 45
     - -174.5 (2,239)
     - -68.2 (2,410)
   * - g1
     - 0 (54)
     - 9 (75)
     - 396, 88
     - 42
     - -174.6 (2,179)
     - -71.1 (2,374)
   * - g2
     - 0 (54)
     - 13 (75)
     - 400, 92
     - 41
     - -172.9 (2,210)
     - -76.4 (2,409)

The region level buffers are those on the trunk nets below the quarters. They
are region buffers and buffers for groups of gates, except in e3, where they are
taps and buffers for groups of wide gates.

Trials f1 and g1 at all three corners, with the check:

.. list-table:: Trials f1 and g1 at SS, TT and FF, before repair
   :header-rows: 1

   * - Figure
     - f1
     - g1
   * - Insertion and skew from the check, SS (ps)
     - 404 and 96 (open)
     - 396 and 88 (open)
   * - Insertion and skew from the check, TT (ps)
     - 336 and 81 (open)
     - 329 and 74 (pass)
   * - Insertion and skew from the check, FF (ps)
     - 302 and 74 (pass)
     - 296 and 68 (pass)
   * - Port registers from their mean, SS / TT / FF (ps)
     - 30 / 26 / 25
     - 28 / 25 / 24
   * - Flop clock pins over 60 ps, SS / TT / FF
     - none (worst 57 / 56 / 57 ps)
     - none (worst 54 / 51 / 51 ps)
   * - Gate clock pins over 60 ps, SS / TT / FF
     - 6 / 5 / 9 (worst 76 / 74 / 77 ps)
     - 9 / 9 / 10 (worst 75 / 73 / 75 ps)
   * - Worst setup at TT and FF (ps)
     - +51.6, +71.3
     - +56.4, +100.7
   * - Worst hold at TT and FF (failing)
     - -64.4 (3,637), -75.2 (6,000)
     - -59.1 (3,421), -58.8 (5,587)

.. list-table:: Trial g1 by class at TT and FF, min / mean / max (ps)
   :header-rows: 1

   * - Class
     - TT
     - FF
   * - Ungated flops
     - 255 / 296 / 318
     - 228 / 265 / 288
   * - Narrow gated flops
     - 265 / 301 / 329
     - 235 / 269 / 296
   * - Wide gated flops
     - 266 / 290 / 324
     - 237 / 262 / 295
   * - Gate clock pins
     - 212 / 248 / 277
     - 191 / 225 / 252
   * - SRAM clock pins
     - 270 / 281 / 303
     - 239 / 252 / 273

For d3 at TT and FF, see study 4 (insertion and skew 332 and 77 ps at TT, 300
and 72 ps at FF, 14 flop pins and 9 or 10 gate pins over 60 ps).

Diagnosis
---------

**e2.** The leaves and the SRAM buffers on the taps each saved a stage, and the
narrow gates on buffers at the region centre reached their clock pins sooner
(every gate between 258 and 305 ps, where the narrow gates of d3 took 281 to
328 ps). The means of the ungated, narrow gated and SRAM classes fell by 7 to
24 ps. The cost is at the end of the trunk wire. To keep the clock slew of a
group of gates near 60 ps, the groups were split until each one's estimated
load, wire from the region centre included, was under 35 fF. That gave 74 group
buffers beside the 14 region buffers, 88 region level inputs against 42. Each
input adds 2.3 fF at the far end of an 82 um M5 wire of about 1.6 kOhm, or
about 4 ps. In region 9, which had at least twelve group buffers, the clock
reached the region buffer at 246 ps with 156 ps of slew (235 ps and 105 ps at
region 4 in d3)::

   clktrunk_2_11/A      BUFx24_ASAP7_75t_SL      in  170.5 slew  64.6
   clkregion_9/A        BUFx24_ASAP7_75t_SL      in  246.3 slew 155.8
   clktap_9_7/A         BUFx24_ASAP7_75t_SL      in  307.3 slew  70.8
   clkleaf_129/A        BUFx16f_ASAP7_75t_SL     in  349.8 slew  39.5
   u_tracker.answer_inject\[0\].picker.priority_mask\[16\]$_SDFFE_PN1P_/CLK  in  376.3 slew 20.5

The trunk buffer for each region did not make up for it, and 57 gate clock pins
still exceeded 60 ps (worst 77 ps). The wide gated flops, which kept all their
stages, became the latest class at 401 ps. Insertion rose from 397 to 401 ps
and skew from 89 to 112 ps.

**e1.** A wide gate keeps a stage more than the others, because it drives its
square buffers through a BUFx24 beside it. An ICGx8DC drives 46 fF in 39 ps
with 61 ps of slew at SS (68 ps and 120 ps for the ICGx4, from the library), so
it could drive the squares itself. Its clock pin is 5.9 fF against 2.2 fF,
however, so the buffers at the region centre would take fewer gates each. The
tree of e1 could not be timed, as said above.

**e3.** Taking the region buffer out instead, with the taps moved to the centre
of the region and hung on a trunk buffer for each region, took the ungated
flops to 368 ps and the SRAM pins to 339 ps. The taps then drive wires across
half a region to their gates, so 107 gate clock pins exceeded 60 ps (worst
101 ps), and the taps of region 4 saw 152 ps of slew at their inputs. The wide
gated flops stayed the latest, at 404 ps.

**Why a stage fewer does not reach 350 ps.** The region buffers are reached at
226 to 235 ps at SS, so every class has about 115 ps below them. A narrow gate
and its buffer need 80 ps of that, which leaves about 35 ps to bring the clock
from the region centre to the 16 to 18 narrow gates of a region, spread over
91 x 75 um. A buffer at the centre can do that for only a few gates within
60 ps of slew, and each further buffer at the centre slows its whole region by
about 4 ps. The trials lost at the trunk what they gained below it. Reaching
350 ps at SS would need a faster trunk (clock wires on a layer of lower
resistance than M5), the ``clk`` pin nearer the centre of the core, or narrow
gates that drive their flops directly, which means cloning the clock gates.
None of these was tried.

**f1 to f3.** The 14 flop pins over 60 ps in d3 are on
``clkgate_buffer_113308_1``, one half of a 64-flop net (49 x 21 um). Its
estimated load, 43.5 fF, is not exceptional, since eight halves exceed 42 fF
(the largest 44.4 fF). Splitting every half over 42 fF once more took the flop
pins over 60 ps to none at every corner, but the gate of each such net then
drives three or four buffers, and the latest of them moved from 397 to 404 ps
(409 ps with BUFx24 quarters in f3)::

   g_bank\[2\].u_bank.buffer_entry\[0\].row_group\[3\].u_gate.u_icg/CLK   in  321.5 slew  26.1
   clkgate_buffer_108716_1/A                                              in  365.5 slew  59.0
   g_bank\[2\].u_bank.buffer_entry\[0\].row_group\[3\].stored\[50\]$_DFF_P_/CLK  in  404.3 slew  44.0

Splitting the groups of wide gates by load added three buffers in f1 and took
the gate pins over 60 ps at SS from 9 to 6, with 9 left at FF. The limit of
22 fF in f2 added 18 buffers and took them to 4 (worst 61 ps), but slowed every
region level input, so skew at SS rose to 103 ps. Trial f1 moved the skew at TT
from 77 to 81 ps, over its limit, so none of the three was kept.

**g1.** Cutting each net where the two estimated loads come closest, rather than
at the median flop, leaves each gate with its two buffers and gives the spread
half fewer flops. Every flop clock pin came under 60 ps at every corner (worst
54 ps at SS), and the latest gated flop moved from 397 to 396 ps. Skew at TT
fell from 77 to 74 ps and at FF from 72 to 68 ps. The worst hold before repair
at SS went from -59.4 to -71.1 ps, while at FF it stayed at -58.8 ps with fewer
failing endpoints (5,587 against 5,646).

**g2.** The same cut for the groups of wide gates, by their load from the
region centre, made 27 groups instead of 28 and raised the gate pins over 60 ps
at SS from 9 to 13. The change was not kept, and the slow gates of region 8
(``clkregion_gates_8_1`` and ``clkregion_gates_8_2``) remain.

Hold on a scan input
--------------------

Study 4's hold repair stopped improving at -22.0 ps on the scan input of
``g_bank[0].u_bank.stage4_line[2]``. Its path was read on d3 before repair, at
SS and at FF in sessions of its own. The launching flop,
``g_bank[5].u_bank.buffer_set[7]``, is an ungated flop, and its ``QN`` drives
the scan input directly, with no logic between them. The capturing flop hangs
on the square buffers of the wide gate ``g_bank[0].u_bank.u_stage4_gate``,
the latest class of the tree. At FF the data arrives at 260.9 ps and is
required at 319.6 ps::

   clkleaf_289/Y (BUFx16f_ASAP7_75t_SL)                       228.4   launch leaf
   g_bank[5].u_bank.buffer_set[7]$_DFFE_PP_/QN                260.9   data at the scan input
   g_bank[0].u_bank.u_stage4_gate.u_icg/CLK                   236.4
   clkgate_buffer_106716/Y (BUFx24_ASAP7_75t_SL)              268.2
   clkgate_106716_2/Y (BUFx16f_ASAP7_75t_SL)                  314.6
   g_bank[0].u_bank.stage4_line[2]$_DFF_P_/CLK                317.5   capture clock
   hold time 6.3, uncertainty 8.0, pessimism removed 12.1    -58.8   slack

So 89 ps of clock skew between the two flops meets a data path of 32 ps. At SS
the same path has -42.5 ps of hold slack. Its setup slack is 988 ps at SS, and
the worst setup path through the launching flop's output has 553 ps at SS, so
setup does not limit the repair on this path.

Hold repair then ran on g1 as study 4 ran it, with SS and FF defined and
``repair_timing -hold -hold_margin 10``, in a session that reported the path
afterwards. A first run on d3 was stopped after 2,990 iterations, and a run on
g1 with ``-max_buffer_percent 2`` ended at that limit after 10 minutes (3,089
buffers, 0.7% more area) with an error that skipped the report. Both reached
-22.023 ps on this scan input (at iteration 1,430 on d3 and 1,340 on g1) and
kept it to the end. The run that was read, on g1 with ``-max_buffer_percent
1.5``, took 8 minutes and 2.9 GB and inserted 2,319 buffers (0.5% more area).
Hold failures over both corners fell from 5,569 to 3,901 endpoints, the worst
from -58.8 to -22.0 ps and the total from -80.7 to -30.9 ns. No setup endpoint
changed (2,175 failing, worst -174.6 ps).

After the repair, exactly one hold buffer sits between the two flops::

   corner  QN        hold39105/Y (HB4xp67_ASAP7_75t_L)  SI      hold slack   setup slack
   FF      259.5     297.6 (+38.1)                      297.7   -22.0        +999.4
   SS      366.9     443.2 (+76.3)                      443.3   +31.7        +910.1

The buffer added 38 ps at FF, and a second one in series would clear the 10 ps
margin with more than 900 ps of setup slack left at both corners. The repair
nevertheless inserted no second buffer on this net in the rest of each run (up
to 1,560 iterations), while it kept repairing other endpoints. The violation
comes from the 89 ps of clock skew between an early ungated flop and the latest
gated class, and one hold buffer is what the repair gave it. Setup slack does
not stop the second buffer, and the log gives no reason for it, so the cause
inside the repair was not found. Placing a second hold buffer on this net by
hand and timing it, or repairing this endpoint alone with the repair's debug
output, would show it. Neither was run.

Still open
----------

* Insertion at SS is 396 ps against 350, and skew at SS is 88 ps against
  80, from ``g_bank[7].u_bank.sram_write`` at 308 ps to
  ``u_inbound_buffer.gen_inject[0].gen_entry[0].gen_group[1].bits[39]`` at
  396 ps. Both pass at TT (329 and 74 ps) and FF (296 and 68 ps). No change
  below the region buffer recovered them.
* Clock slew above 60 ps remains on 9 or 10 gate clock pins at every corner, all
  below ``clkregion_gates_8_1`` and ``clkregion_gates_8_2`` (worst 75 ps). More
  group buffers cure them (f2), at the cost of skew at every corner.
* Timing repair on the tree has not been run to completion. Hold repair on g1
  stalls at -22.0 ps on the scan input of ``g_bank[0].u_bank.stage4_line[2]``
  after one hold buffer, with no reason in the log.

Not measured: trials e2, e3, f2, f3 and g2 at TT and FF and with the check (they
failed at SS in the measuring session), trial e1, the timer's skew for
``hclk``, routing, parasitics from SPEF, and the shift mode through the clock
muxes.
