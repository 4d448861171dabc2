Clock tree study 2
==================

The second study built the structure that study 1 proposed, on the same
placed database of run a1, with a scratch script at 6 threads, and measured
it before repair at SS and FF with placement parasitics, as study 1 did. It
was not adopted.

Structure
---------

Run b built one register tree for the ungated flops alone, and hung everything
else on it by arrival:

1. The clock multiplexer moved to the ``clk`` pin, with a BUFx16f after it.
2. The SRAM clock pins and the 379 clock-gate clock pins came off the root, so
   the tree builder saw only the 6,324 ungated flops and built no gate tree
   and no balancing for ``clk``.
3. Each gated net got one BUFx16f beside its gate, or one per group where its
   flops spread over more than 120 um (19 nets, 410 buffers).
4. The gates were gathered into 80 groups, each fed by a BUFx8, and each SRAM
   clock pin got a BUFx12f. Feeders and SRAM buffers were hung on the level-4
   or level-5 net whose arrival best matched the ungated mean, at most three
   new loads a net.

Results
-------

.. list-table:: At SS, before repair
   :header-rows: 1

   * - Tree
     - Latency (ps)
     - Mean
     - Skew
     - Worst setup (failing)
     - Worst hold (failing)
     - Clock buffers
   * - as built (run a1)
     - 433 to 570
     - 497
     - 137
     - -129 (3,874)
     - -130 (6,239)
     - 3,415
   * - run b
     - 350 to 682
     - 433
     - 333
     - -173 (2,644)
     - -287 (7,723)
     - 874

.. list-table:: Run b by pin class at SS
   :header-rows: 1

   * - Pins
     - min / mean / max (ps)
     - Worst slew (ps)
   * - ungated flops
     - 350 / 370 / 496
     - 157
   * - gated flops
     - 373 / 452 / 682
     - 452
   * - clock-gate clock pins
     - 321 / 360 / 460
     - 44
   * - SRAM clock pins
     - 356 / 404 / 486
     - 31

The structure works where nothing is overloaded: a traced flop behind a
lightly loaded feeder arrives at 365 ps against an ungated mean of 370 ps, and
the gate with its one buffer costs 25 to 30 ps. Three faults spoil the rest.
On the 19 split nets an ICGx1 drives two to four BUFx16f over 70 to 146 um,
with 224 to 447 ps of slew, so their 1,046 flops arrive at 503 to 734 ps and
start the worst setup path. Sixteen feeders and SRAM buffers found no net in
reach under the cap and were hung without it, one net ending with 12 loads
over 222 um. And the register tree itself is eight buffers deep, with two
buffers chained on each of its first two levels, so the ungated flops average
384 ps before anything is hung on it.

What follows
------------

The next tree keeps run b's structure and mends its three faults: a stronger
clock gate or a single buffer beside it for the wide gated nets, room for the
feeders on level 4 with a cap that is never dropped, and a shallower register
tree (stronger buffers or larger sink clusters). Each SRAM buffer goes at its
clock pin. Not measured: TT, the port-register spread, repair and routing.
