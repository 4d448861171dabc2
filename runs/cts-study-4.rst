Clock tree study 4
==================

The fourth study starts from trial c9 of study 3 (``flow/cts_tree.tcl`` at
cdabc2b) and works on its clock slew, its insertion delay at SS and the timing
repair that follows the tree. Every tree was built from a copy of the flow's
``3_place.odb`` at 4 threads and measured before repair with placement
parasitics and clock wires on M5, as in study 3. ``scripts/check_clock_tree.tcl``
ran at SS, TT and FF, one corner a session. The pin classes, the clock slew at
every flop, SRAM and clock gate clock pin, and the worst slack were read at each
corner in sessions of their own, after sourcing the constraints as
``flow/cts_post.tcl`` does. The trials are named d1 to d4, and their scripts,
databases and logs stayed in a scratch folder. Trial d3 is the one that the
script now builds, and a fresh run of the committed script gave the same
latency by class at SS as the trial.

You run the stage as before::

   PLACED_DB=3_place.odb TREE_DB=4_1_cts_tree.odb openroad -no_init -exit flow/cts_tree.tcl

What changed
------------

Two changes of c9 were kept:

1. A narrow gated net whose estimated load calls for a BUFx24 (220 of the 259
   narrow nets) is split at the median of its wider side. Each half gets its own
   buffer at the median of its flops, sized by the half's load, and the gate
   drives both. The depth below the tap does not change.
2. The wide gates of a region are split at the median into groups of up to six,
   and each group has its own BUFx24 at the centre of the region. The region
   buffers rise from 25 to 42.

The tree has 1,745 new buffers, 237 more than c9.

Trials
------

.. list-table:: Latency by pin class at SS, before repair, min / mean / max (ps)
   :header-rows: 1

   * - Trial
     - Change
     - Ungated flops
     - Gated flops
     - Gate clock pins
     - SRAM clock pins
   * - c9
     - study 3's tree
     - 303 / 350 / 370
     - 318 / 355 / 385
     - 250 / 292 / 318
     - 321 / 335 / 356
   * - d1
     - c9 with the BUFx24 gated nets in two halves
     - 303 / 350 / 370
     - 317 / 356 / 392
     - 250 / 292 / 318
     - 321 / 335 / 356
   * - d2
     - d1 with wide gates twelve to a buffer at the centre of their group
     - 308 / 355 / 395
     - 316 / 360 / 409
     - 247 / 297 / 342
     - 323 / 339 / 365
   * - d3
     - d1 with wide gates six to a buffer at the centre of the region
     - 308 / 356 / 381
     - 322 / 359 / 397
     - 253 / 295 / 328
     - 328 / 339 / 361
   * - d4
     - d3 with a BUFx16f for each square of 20 um below the split gates
     - 308 / 356 / 381
     - 322 / 365 / 410
     - 253 / 295 / 328
     - 328 / 339 / 361

.. list-table:: Clock pins over 60 ps of slew, count (worst in ps)
   :header-rows: 1

   * - Trial
     - Flops at SS
     - Flops at TT
     - Flops at FF
     - Gates at SS
     - Gates at TT
     - Gates at FF
   * - c9
     - 1,118 (101)
     - 521 (100)
     - 444 (103)
     - 83 (114)
     - 75 (112)
     - 77 (116)
   * - d1
     - 14 (81)
     - 14 (80)
     - 14 (81)
     - 83 (114)
     - 75 (112)
     - 77 (116)
   * - d2
     - 14 (81)
     - 14 (80)
     - 14 (81)
     - 17 (83)
     - 9 (78)
     - 9 (81)
   * - d3
     - 14 (81)
     - 14 (80)
     - 14 (81)
     - 9 (75)
     - 9 (73)
     - 10 (75)
   * - d4
     - 0 (34)
     - not run
     - not run
     - 9 (75)
     - not run
     - not run

No SRAM clock pin and no ungated flop exceeds 60 ps in any trial measured.

.. list-table:: The clock tree check, insertion / skew / port registers from their mean (ps)
   :header-rows: 1

   * - Trial
     - SS
     - TT
     - FF
     - Worst setup at SS (failing)
     - Worst hold at SS (failing)
   * - c9
     - 385 / 82 / 23
     - 326 / 76 / 20
     - 297 / 74 / 18
     - -173 (1,804)
     - -66 (2,004)
   * - d1
     - 392 / 88 / 23
     - 326 / 76 / 19
     - 294 / 70 / 18
     - -172 (1,859)
     - -59 (1,998)
   * - d2
     - 409 / 102 / 43
     - 343 / 89 / 40
     - 310 / 83 / 39
     - -183 (2,049)
     - -64 (2,298)
   * - d3
     - 397 / 89 / 28
     - 332 / 77 / 25
     - 300 / 72 / 24
     - -175 (2,181)
     - -59 (2,332)
   * - d4
     - 410 / 102 / 28
     - not run
     - not run
     - -175 (2,107)
     - -54 (2,572)

At TT and FF, trial d3 has no setup failure, and hold fails by 52 ps at TT
(3,348 endpoints) and by 60 ps at FF (5,646 endpoints).

Diagnosis
---------

**d1.** Every flop clock pin over 60 ps in c9 hung on a single BUFx24 below a
narrow gate, on nets of up to 64 flops. Splitting each such net into two
halves, each with a buffer at its own median, took the flop pins over 60 ps at
SS from 1,118 to 14. The 14 left are on one half (``clkgate_buffer_113308_1``, 32 flops) whose
flops are spread widely. The gate now drives two buffers and their wires, so the
latest gated flop moved from 385 to 392 ps (arrival at each input at SS, from
the measuring session)::

   g_bank\[6\].u_bank.read_group\[0\].u_gate.u_icg/CLK    ICGx4_ASAP7_75t_SL       in  311.5 slew  18.8
   clkgate_buffer_116622_1/A                              BUFx24_ASAP7_75t_SL      in  347.1 slew  43.3
   g_bank\[6\].u_bank.read_group\[0\].stored\[58\]$_DFF_P_/CLK    SDFHx1_ASAP7_75t_L   in  391.6 slew  50.2

**d2.** Every gate clock pin over 60 ps hung on the single buffer that drives
the wide gates of a region (21 gates on ``clkregion_gates_9``). Groups of up to
twelve with a buffer at the centre of each group took the gate pins over 60 ps
at SS from 83 to 17, but the wires to the groups loaded the branch nets. In
region 4 the input slew of the region buffer rose from 78 to 136 ps and the
ungated flops became 25 ps later, so skew reached 102 ps and the port registers
43 ps from their mean. The change was not kept.

**d3.** With the group buffers left at the centre of the region, in groups of up
to six, the gate pins over 60 ps at SS fell to 9 (worst 75 ps, on two groups of
``clkregion_gates_8``). The 17 extra inputs on the branch nets still cost 5 to
11 ps at the far regions (region 4's input slew rose from 78 to 105 ps), and
insertion at SS went from 392 to 397 ps. Skew and insertion pass at TT and FF.

**d4.** A BUFx16f for each square of 20 um below the split gates, as the ungated
flops have, cured the last flop pins (worst 34 ps at SS), but the gate then
drove several buffers over the whole net, and the latest gated flop moved to
410 ps::

   u_inbound_buffer.gen_queue\[0\].gen_entry\[3\].gen_group\[2\].gate.u_icg/CLK ICGx4_ASAP7_75t_SL in 311.5 slew 26.0
   clkgate_buffer_125011_4/A                              BUFx16f_ASAP7_75t_SL     in  380.9 slew 119.6

The change was not kept. For d4 the measuring session and the check ran at SS
only, to leave time for the repair runs.

**Insertion at SS.** No trial recovered the SS insertion. The chain to the
latest ungated flop of d1 shows where the time goes::

   clkroot/A            BUFx24_ASAP7_75t_SL      in   27.2 slew  51.5
   clktrunk_0_7/A       BUFx24_ASAP7_75t_SL      in   72.0 slew  57.4
   clktrunk_1_3/A       BUFx24_ASAP7_75t_SL      in  124.1 slew  72.1
   clktrunk_2_2/A       BUFx24_ASAP7_75t_SL      in  174.0 slew  59.9
   clkregion_4/A        BUFx24_ASAP7_75t_SL      in  227.4 slew  78.1
   clktap_4_7/A         BUFx24_ASAP7_75t_SL      in  282.0 slew  65.8
   clkgroup_47/A        BUFx16f_ASAP7_75t_SL     in  317.6 slew  26.2
   clkleaf_218/A        BUFx16f_ASAP7_75t_SL     in  345.7 slew  26.7
   u_gr_eb.eject_snp\[61\]$_DFF_P_/CLK                     in  370.3 slew  19.5

The ``clk`` pin lies near the inner corner of the L, about 85 um from the centre
of the core, and the H-tree adds 249 um to every region. For the regions in the
southwest corner that sum (334 um) is their Manhattan distance from the pin, so
a shorter trunk would not reach them sooner. The root to the region buffer takes
200 ps (0.6 ps/um) with a BUFx24 every 75 to 91 um of M5, where the wire
resistance (19.3 ohm/um) outweighs the buffer's own. By an Elmore estimate,
which was not built, a root driving the 176 um to the half nodes itself would be
about 20 ps slower than the two stages it replaces. The region, tap and two
unit stages below add 143 ps. Insertion at SS can come down to 350 ps only with
one stage fewer below the region buffer or with the ``clk`` pin nearer the
centre of the core. Neither was tried.

Repair on the tree
------------------

The tree of d3 was repaired as ``flow/cts_post.tcl`` would repair it, in a
session for each kind, with the slow (SS) and fast (FF) corners defined. Each
session sourced ``constraints/func.sdc`` with ``::clock_tree_built`` set to 1,
freed the scan enable, sourced ``constraints/flow_scan.sdc``, set the clock wires
on M5 and estimated placement parasitics. Setup repair ran as
``repair_timing -setup -setup_margin 0 -repair_tns 5``, and hold repair as
``repair_timing -hold -hold_margin 10`` on the unrepaired tree. Each session ran
under a time limit (15 minutes for setup and 20 minutes for hold, loading
included). Both were stopped at their limit, so no repaired database was written,
``detailed_placement`` did not run, and the figures below are those of the
repair's own progress table at the iteration where it stopped. The hold session
peaked at 2.9 GB, and the setup session was seen at 3.0 GB.

.. list-table:: Repair of the d3 tree
   :header-rows: 1

   * - Figure
     - Setup repair
     - Hold repair
   * - Endpoints reported as violating at the start
     - 2,181 (109 repaired, 5%)
     - 13,053, with the 10 ps margin
   * - Worst slack at the start (ps)
     - -174.5 at SS
     - -58.8, both corners
   * - Total negative slack at the start (ns)
     - -107.3
     - -84.6
   * - Run time before the stop
     - 12.7 minutes, 385 iterations
     - 17.8 minutes, about 5,880 iterations
   * - Worst slack at the stop (ps)
     - -35.4
     - -22.0
   * - Total negative slack at the stop (ns)
     - -99.0
     - -0.78
   * - Cells changed at the stop
     - 184 resized, 5 buffers inserted, 4 removed, 11 pin swaps
     - 6,985 buffers inserted (1.6% more area)

The setup repair cut the worst slack to -35 ps within its first 120 iterations
and then stalled. Its worst endpoint moved from ``g_bank[7].u_bank.sram_write``,
the earliest flop of the tree (308 ps at SS), to the ring output flop
``u_cr_cw.out_dat[191]``. The hold repair inserted about 1.2 buffers an
iteration, mostly on scan inputs (``SI``), and its total negative slack fell
steadily::

        0 |       0 |       0 |            0 |    +0.0% | -58.767 | -84578.719 | g_bank[0].u_bank.stage4_line[2]$_DFF_P_/SI
     2000 |       0 |    2648 |            0 |    +0.6% | -22.023 | -28911.094 | g_bank[0].u_bank.stage4_line[2]$_DFF_P_/SI
     4000 |       0 |    5024 |            0 |    +1.1% | -22.023 | -5482.688 | g_bank[0].u_bank.stage4_line[2]$_DFF_P_/SI
     5880 |       0 |    6985 |            0 |    +1.6% | -22.023 | -777.721 | g_bank[0].u_bank.stage4_line[2]$_DFF_P_/SI

Its worst endpoint, the scan input of ``g_bank[0].u_bank.stage4_line[2]``, has
stayed at -22.0 ps since iteration 1,430, so the repair does not improve that
path, and the cause was not looked into. Over the last 30 iterations before the
stop, the total did not change.

Worst slack at SS and FF after repair was therefore not measured. The figures
before repair at each corner are in the tables above (d3).

Still open
----------

* Insertion at SS is 397 ps against 350, and skew at SS is 89 ps against 80,
  from ``g_bank[7].u_bank.sram_write`` at 308 ps to
  ``g_bank[6].u_bank.read_group[0].stored[58]`` at 397 ps. Both pass at TT
  (332 and 77 ps) and FF (300 and 72 ps), and the port registers are within 28
  ps of their mean at SS against a limit of 30.
* Clock slew above 60 ps remains on 14 flop clock pins (one half net,
  ``clkgate_buffer_113308_1``, worst 81 ps) and on 9 or 10 gate clock pins (two
  groups of ``clkregion_gates_8``, worst 75 ps) at every corner. Splitting the
  half that is left, or a fourth group in region 8, are the obvious next trials,
  but each adds load that makes some class later.
* Timing repair did not finish in the time given to it, and no repaired
  database exists. A full run needs more than 12.7 minutes for setup and more
  than 17.8 minutes for hold on this tree. Setup stalled at -35 ps, and hold at
  -22 ps on the scan input of ``g_bank[0].u_bank.stage4_line[2]``.

Not measured: the timer's skew for ``hclk``, routing, parasitics from SPEF, and
the shift mode through the clock muxes.
