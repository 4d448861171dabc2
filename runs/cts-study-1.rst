Clock tree study 1
==================

Four trial trees were built on the placed database of run a1 (``3_place.odb``)
to find why the first tree missed skew and insertion, each at 3 threads and
measured before repair at SS with placement parasitics and clock wires on M5.
Latency is taken midway between early and late at the register clock pin, as
the sign-off command takes it, and skew leaves the clock-gate and SRAM pins
out. None of the trials was adopted. The scripts and databases stayed in a
scratch folder.

The tree as built
-----------------

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - ungated flops
     - 6,324
     - 488 / 509 / 570
     - 293 / 304 / 358
   * - gated flops
     - 20,875
     - 433 / 494 / 561
     - 251 / 293 / 344
   * - clock-gate clock pins
     - 379
     - 341 / 408 / 475
     - 201 / 243 / 280
   * - SRAM clock pins
     - 16
     - 394 / 531 / 608
     - 246 / 331 / 391

Skew over the flops is 137 ps at SS and 107 ps at FF. The tree has 3,415 clock
buffers, 2,949 of them BUFx12f, and 2,046 dummy loads.

Diagnosis
---------

The 561 ps of a late ungated register (``u_cr_ccw.out_req[19]``) split into
63 ps for the port and 92 um of wire to the clock multiplexer, 72 ps for the
multiplexer (an AO21x1 that stayed at (178, 146) while the pin is at
(238, 180)), 119 ps of delay buffers, 242 ps for an eight-level register
H-tree and 65 ps for the leaf.

1. The tree builder makes the 379 clock gates a tree of their own and clusters
   them four at a time over up to 168 um, so the gate pins arrive between 341
   and 475 ps, and each gated net gets its own two-level tree::

      [INFO CTS-0011]  Clock net "g_bank\[0\]...u_gate.clk" for macros has 379 sinks.
      [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 168.0 um.

2. It then delays the register tree to the latest gated branch::

      [INFO CTS-0033] Balancing latency for clock clk
      [INFO CTS-0036]  inserted 88 delay buffers

3. The SRAM clock pins were hung after balancing on the nearest leaf of either
   tree. Five banks went onto clock-gate leaves built for a few 2 fF gate
   pins, and bank 7 onto a register leaf that then drove 46.5 fF with 141 ps
   of slew at the pin.

Trials
------

.. list-table:: At SS, before repair
   :header-rows: 1

   * - Trial
     - Change
     - Range (ps)
     - Mean
     - Skew
     - Worst setup (failing)
     - Worst hold (failing)
     - Clock buffers
   * - as built
     - none
     - 433 to 570
     - 497
     - 137
     - -129 (3,874)
     - -130 (6,239)
     - 3,415
   * - 1
     - multiplexer moved to the pin with a BUFx16f after it, gate clusters of
       8 within 40 um
     - 442 to 569
     - 510
     - 127
     - -130 (2,437)
     - -98 (8,164)
     - 3,505
   * - 2
     - gates taken off the root before the tree and hung beside the nearest
       leaf buffer afterwards, one BUFx12f per gated net and per SRAM
     - 346 to 667
     - 458
     - 321
     - -217 (1,726)
     - -214 (10,164)
     - 759
   * - 3
     - multiplexer fix, ICGx4 for ICGx1, one BUFx12f per SRAM, stock
       arguments
     - 400 to 578
     - 474
     - 177
     - -123 (3,659)
     - -135 (7,954)
     - 3,504
   * - 4
     - trial 3 with longer buffer distances
     - 472 to 625
     - 540
     - 153
     - -138 (4,195)
     - -143 (8,713)
     - 3,964

In trial 1 the multiplexer fix cut the root from 135 to 71 ps, and the
balancer spent the gain on nine more delay buffers. Trial 2 gave the lowest
ungated latency (mean 375 ps) from one register tree without balancing, but
the gates piled onto a few nets (66 loads, 175 fF on one), and one buffer
could not drive a spread-out gated net (139 ps of slew). Trial 3 halved the
clock-gate delay and narrowed the SRAM spread from 394 to 608 ps to 475 to
570 ps.

What follows
------------

Options of the tree builder alone will not reach 80 ps and 350 ps, because the
shape of the tree around the clock gates sets the figures (study 2 tried the
structure below). The next tree keeps
three changes that each mended a measured fault (the multiplexer at the pin
with its own buffer, one buffer for each SRAM clock pin, and a stronger clock
gate), and builds one register tree with the gates on it, capping the gate
pins on each net above the leaves and building the gated nets as single-level
leaves (``clock_tree_synthesis -clk_nets``). Not tried: ``-no_insertion_delay``,
``-sink_clustering_levels``, ``-obstruction_aware``, larger register clusters,
BUFx24 or SLVT clock buffers, a trunk placed by hand, repair, routing, the
clock slew at TT and the port-register spread of the trials.
