Clock tree study 3
==================

The third study builds the ``clk`` tree with a script of its own,
``flow/cts_tree.tcl``, on the placed database of the frozen RTL (``3_place.odb``
of the flow's build, with 27,265 scan flops, 379 ``clk`` clock gates and 16 SRAM
clock pins). Every trial ran at 4 threads and was measured before repair with
placement parasitics and clock wires on M5. ``scripts/check_clock_tree.tcl`` ran
at SS, TT and FF, one corner a session. The pin classes, the clock slew and the
worst slack and failing endpoints were read at SS, TT and FF in sessions of their
own, after sourcing the constraints as ``flow/cts_post.tcl`` does. A latency is
the midpoint of early and late at the clock pin, as the check takes it. The
trials are named c1 to c11, and their scripts and databases stayed in a scratch
folder. Trial c9 is the one that the script builds.

You run the stage on a copy of the placed database::

   PLACED_DB=3_place.odb TREE_DB=4_1_cts_tree.odb openroad -no_init -exit flow/cts_tree.tcl

It reads the SS libraries and the constraints itself, and writes the legalized
database with both trees built, before any timing repair. It takes about a
minute and 1.9 GB. It hangs every SRAM clock pin on the tree itself, so the
SRAM steps of ``flow/cts_pre.tcl`` and ``flow/cts_post.tcl`` do not apply to
it. It does no repair and adds no delay cell, so hold is left to the repair of
data paths that follows.

The tree as built
-----------------

Every cell of the ``clk`` tree is SLVT, and TritonCTS builds only the ``hclk``
tree. From the pin down, a path passes these cells:

1. The ring clock mux (an AO21x1) is moved to the ``clk`` pin at the inner
   corner, with a BUFx24 root buffer beside it.
2. An H-tree runs from the centre of the core, with one BUFx24 for each branch
   at the centre, the halves and the quarters (14 in all). The eighths carry no
   buffer.
3. Each of the sixteen regions of about 91 x 75 um that holds any load has a
   BUFx24 for its taps. Taps are BUFx24 cells, each serving up to 12 units in a
   square of 40 um.
4. A unit is two stages deep below its tap. Ungated flops hang on BUFx16f leaf
   buffers (up to 32 flops in a square of 20 um), and up to six leaves on a
   BUFx16f group buffer. A clock gate is an ICGx4 at the median of its flops,
   with one buffer beside it sized by the estimated load (BUFx12f, BUFx16f or
   BUFx24). An SRAM clock pin has a BUFx16f 3 um from the pin, fed by a BUFx12f.
5. A gated net wider than 80 um half perimeter (120 of the 379) has its ICGx4 at
   the centre of its flops, one BUFx24 beside it and a BUFx16f for each square of
   40 um (up to 24 flops). Such a gate is one stage deeper, so it hangs on a
   BUFx24 of its own at its region's centre, one level above the taps.

The tree has 1,508 new buffers (313 leaf, 83 group, 71 tap, 25 region, 14
trunk, 1 root, 32 at the SRAMs and 969 below the gates), and the 379 gates are
resized.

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
   * - c1
     - study 2's structure, register tree by TritonCTS with larger clusters
     - mean 459 before anything was hung on it
     - not built
     - not built
     - not built
   * - c2
     - scripted tree, root buffer driving 12 branches in a star
     - 257 / 347 / 377
     - 266 / 351 / 466
     - 211 / 283 / 312
     - 343 / 353 / 366
   * - c3
     - H-tree from the centre of the core
     - 368 / 411 / 436
     - 382 / 419 / 506
     - 323 / 352 / 369
     - 386 / 397 / 418
   * - c4
     - c3 with units one stage deep
     - 355 / 448 / 612
     - 369 / 465 / 593
     - 304 / 393 / 485
     - 376 / 425 / 488
   * - c5
     - c3 with SLVT cells
     - 317 / 354 / 375
     - 329 / 362 / 451
     - 280 / 304 / 320
     - 332 / 343 / 362
   * - c6
     - wide gated nets split under an ICGx8DC
     - 320 / 355 / 379
     - 328 / 365 / 442
     - 282 / 307 / 329
     - 333 / 343 / 354
   * - c7
     - one trunk buffer for each branch
     - 316 / 347 / 376
     - 322 / 357 / 438
     - 279 / 300 / 325
     - 324 / 336 / 352
   * - c8
     - wide gates with a buffer beside the gate, hung on the region's net
     - 311 / 354 / 393
     - 322 / 362 / 405
     - 251 / 297 / 336
     - 328 / 343 / 378
   * - c9
     - wide gates on a region buffer of their own
     - 303 / 350 / 370
     - 318 / 355 / 385
     - 250 / 292 / 318
     - 321 / 335 / 356
   * - c10
     - c9 with nets over 60 um split, wide gates six to a buffer
     - 325 / 369 / 407
     - 307 / 356 / 425
     - 240 / 292 / 353
     - 326 / 345 / 381
   * - c11
     - c9 with each single gate buffer at the centre of its flops
     - 303 / 350 / 372
     - 323 / 357 / 385
     - 250 / 293 / 319
     - 325 / 337 / 358

.. list-table:: The clock tree check and timing at SS, before repair
   :header-rows: 1

   * - Trial
     - Insertion (ps)
     - Skew (ps)
     - Port registers from their mean (ps)
     - Worst setup (failing)
     - Worst hold (failing)
   * - c2
     - 466
     - 209
     - 41
     - -216 (1,463)
     - -153 (2,866)
   * - c3
     - 506
     - 139
     - 30
     - -161 (1,374)
     - -126 (1,907)
   * - c5
     - 451
     - 133
     - 24
     - -149 (1,264)
     - -120 (1,622)
   * - c6
     - 442
     - 122
     - 24
     - -151 (1,453)
     - -65 (1,619)
   * - c7
     - 438
     - 122
     - 22
     - -157 (1,542)
     - -79 (1,848)
   * - c8
     - 405
     - 94
     - 37
     - -177 (1,415)
     - -76 (2,257)
   * - c9
     - 385
     - 82
     - 23
     - -173 (1,804)
     - -66 (2,004)
   * - c10
     - 425
     - 118
     - 42
     - -167 (2,786)
     - -95 (2,583)
   * - c11
     - 385
     - 82
     - 24
     - -177 (1,890)
     - -54 (1,986)

Trial c9 at the other corners:

.. list-table:: Trial c9 at TT and FF, before repair
   :header-rows: 1

   * - Figure
     - TT
     - FF
   * - Ungated flops, min / mean / max (ps)
     - 250 / 289 / 308
     - 224 / 259 / 276
   * - Gated flops
     - 261 / 295 / 326
     - 232 / 264 / 297
   * - Gate clock pins
     - 209 / 244 / 267
     - 188 / 221 / 241
   * - SRAM clock pins
     - 265 / 277 / 297
     - 236 / 248 / 267
   * - Insertion and skew from the check
     - 326 and 76 (pass)
     - 297 and 74 (pass)
   * - Port registers from their mean
     - 20
     - 18
   * - Flop clock pins over 60 ps of slew
     - 521 (worst 100 ps)
     - 444
   * - Worst setup, worst hold (failing)
     - +42.5, -58.4 (2,972)
     - +79.6, -64.3 (5,624)

The check's lines for c9 at SS::

   OPEN  insertion delay 385 ps at SS, limit 350 ps (latest g_bank[6].u_bank.read_group[0].stored[51]$_DFF_P_/CLK) (listed in signoff/pending as clock_tree_insertion_ss)
   OPEN  skew 82 ps at SS, limit 80 ps (from 303 ps at g_bank[7].u_bank.sram_write$_SDFF_PN0_/CLK to the latest g_bank[6].u_bank.read_group[0].stored[51]$_DFF_P_/CLK) (listed in signoff/pending as clock_tree_skew_ss)
   ok    3616 port registers within 23 ps of their mean arrival 350 ps at SS, limit 30 ps (u_gr_eb.out_dat[109]$_DFF_P_/CLK)
   ok    0 of 1360 nets below 381 clock gates drive more than 64 flops, the most 64 on clkgate_buffer_105077

Diagnosis
---------

**c1.** The mended structure of study 2 was tried first. With the gates and
SRAMs off the root, TritonCTS built the register tree over the 6,316 ungated
flops in clusters of 40 within 50 um, with BUFx16f and BUFx24 and a buffer every
80 um, and it was still eight or nine buffers deep::

   [INFO CTS-0012]     Minimum number of buffers in the clock path: 8.
   [INFO CTS-0013]     Maximum number of buffers in the clock path: 9.

Its mean latency was 459 ps before any gate was hung on it. Most ungated flops
are port flops along the west, east and south edges, so the tree reaches little
of the bank array, where most gates are. The first feeder there found no net in
reach with room under the cap of two loads and 12 fF, wire included, and the
script stopped rather than drop the cap
(``no tree net with room for a load at (66.873, 258.201)``). The register tree
was therefore built by script from c2 on, with taps wherever there is a load.

**c2.** The first scripted tree grouped every load into units two stages deep
and drove 63 taps from 12 branches, each fed by a repeater from the root. The
means of the flop and SRAM classes came within 6 ps of one another, but the root
drove 12 long wires (101 fF), and the far repeater's output came 121 ps after
the root's::

      12  100.7   69.8   43.0   77.9 ^ clkroot/Y (BUFx24_ASAP7_75t_L)
       1   15.6   26.9  121.0  199.0 ^ clkspoke_1/Y (BUFx24_ASAP7_75t_L)

The ungated flops spread over 120 ps, and the port registers were 41 ps from
their mean.

**c3.** An H-tree from the centre of the core gives every region the same
length of wire. The ungated spread fell from 120 to 68 ps, and the port
registers came within 30 ps, but each trunk stage drove a fork of two long
wires, at 56 to 67 ps a stage, and the mean rose to 411 ps::

       2   38.4   32.6   56.3  129.9 ^ clktrunk_0_21/Y (BUFx24_ASAP7_75t_L)
       2   32.9   31.6   67.1  197.0 ^ clktrunk_1_10/Y (BUFx24_ASAP7_75t_L)
       4   43.6   41.7   55.6  252.6 ^ clktrunk_2_9/Y (BUFx24_ASAP7_75t_L)
       5   34.7   35.2   60.7  313.4 ^ clktrunk_4_5/Y (BUFx24_ASAP7_75t_L)

The latest flop was on the widest gated net (``g_bank[4]`` result group, 158 x
42 um), whose single buffer at the median of its flops left 357 ps of slew at
the far end.

**c4.** Cutting the units to one stage, with an ICGx8DC driving each compact
gated net directly, does not fit this netlist. By the estimate of flops and
Steiner length, 290 of the 379 gated nets exceed 45 fF, so most gates needed
buffers and went on the region nets, whose load then delayed the ungated flops
to 612 ps. The change was dropped, and c4 was measured by the script's own
report only.

**c5.** SLVT cells for the whole ``clk`` tree, the mux included, took 48 to 57
ps off the mean of each class, for about 1,900 cells against the SLVT limit.

**c6.** Splitting the 120 nets wider than 80 um under an ICGx8DC at their centre
took the worst gated slew at SS from 354 to 101 ps and hold from -120 to -65 ps.
Those gates still ran about 55 ps later than the others, because the ICGx8DC
drove several buffers over long wires.

**c7.** One trunk buffer for each branch, instead of one for each node, took
about 8 ps off every class. The trunk is bound more by the wire on M5 than by
the forks.

**c8.** The wide gates went back to an ICGx4 with one BUFx24 beside it, driving
the buffers of the squares, and moved one level up onto the region's net to
make up for the extra stage. The gated tail fell from 438 to 405 ps, but the
added wires on the region nets slowed their taps, and the port registers went to
37 ps from their mean.

**c9.** A BUFx24 of their own in each region for the wide gates took that load
off the taps. Every flop and SRAM clock pin now lies within 82 ps at SS, the port
registers within 23 ps, and skew and insertion pass at TT and FF.

**c10.** To bring the clock slew under 60 ps at TT, the nets from 60 to 80 um
were split too (216 wide gates in all), and the wide gates of each region were
grouped six to a BUFx24 at their centre. The flop clock pins over 60 ps at TT
fell from 521 to 61 (worst 68 ps), but the buffers for the wide gates (69 region
buffers against 25 in c9) loaded the branch nets of the H-tree, so the ungated flops rose to 325 to 407 ps, skew
to 118 ps and the port registers to 42 ps from their mean. The change was not
kept.

**c11.** The single buffer of a narrower gated net moved from the median of its
flops to the centre of their bounding box, to shorten the wire to the far flops.
Latency did not change, but the flop clock pins over 60 ps at TT rose from 521
to 1,382 (worst 129 ps), because most flops of such a net lie close together
near the median. The change was not kept.

Still open
----------

* Insertion at SS is 385 ps against 350. A path has the mux, the root, four
  trunk stages, the region buffer, the tap and two unit stages, and the wire of
  the H-tree on M5 costs about 45 to 55 ps a stage. TT (326 ps) and FF (297 ps)
  pass.
* Skew at SS is 82 ps against 80, from ``g_bank[7].u_bank.sram_write`` at 303 ps
  to ``g_bank[6].u_bank.read_group[0].stored[51]`` at 385 ps.
* Clock slew at TT exceeds the 60 ps of sign-off on 521 flop clock pins, all on
  45 gated nets with a single BUFx24 (worst 100 ps), and on 75 gate clock pins
  (worst 112 ps). Splitting more nets cures the slew (c10), but its extra
  buffers must then hang below the regions, not beside them on the trunk.
  Moving the buffer to the centre of the net makes it worse (c11).
* Before repair, setup fails by 173 ps at SS on 1,804 endpoints. The worst path
  runs 1,123 ps from ``u_tracker.arbiter.issue_line[3]`` (clock at 387 ps late)
  to ``g_bank[7].u_bank.sram_write``, the earliest flop. Hold fails by 66 ps at
  SS and 64 ps at FF (5,624 endpoints at FF).

With the tree of c9, ``scripts/check_cells.py`` counts 10,794 SLVT cells of
142,151 (7.6%, limit 35%).

Not measured: timing repair on the tree, global and detailed routing,
parasitics from SPEF, the ``hclk`` tree's skew (the check reports ``clk``
only, and TritonCTS warned ``CTS-0179 No paths found`` for the AHB flops), and
the shift mode through the clock muxes.
