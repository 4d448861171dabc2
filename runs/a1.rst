A1: first pass to GDS
=====================

The first pass took the trial netlist from placement through the clock tree
and global routing into detailed routing, to see every class of violation.
It did not reach GDS. Its RTL is that of commit
d753acd, before the six back-invalidation entries and the Icarus rewrites.
Placement ran from commit 0eaa5ff at 4 threads, the later stages with the ORFS
stage scripts at 8 threads, at SS with 5% OCV, 10% on the SRAMs and 33 ps
setup uncertainty.

.. image:: a1.png

Placement (place-a1)
--------------------

The outline grew from 320 x 255 um to 364 x 300 um, with the notch kept at 35%
of the width by 40% of the height, the corridor widened to 84 um, 22 um of
cells between the bank array and the hub, and 8 um between the buffer SRAMs.
The scan flops were stitched by location after global placement::

   Scan: swapped 27277 flops for SDFH, kept 6 synchronizer flops in 3 wrappers
   Placement: global placement took 938 s
   Scan: chain 0 holds 1813 ring flops
   Scan: chain 15 holds 82 AHB flops
   Utilization after detailed placement: 47.9% of the L-shaped core (21093 um2 of cells and taps, 23280 um2 of macros, 92734 um2 of core)

.. list-table::
   :header-rows: 1

   * - Figure
     - place-a0 (320 x 255 um)
     - place-a1 (364 x 300 um)
   * - Utilization of the L-shaped core
     - 64.2%
     - 47.9%
   * - First global-route pass, total overflow
     - 41,775
     - 1,728 (M2 652, M4 873, M6 200, M7 3)
   * - Worst setup slack after detailed placement
     - +13.7 ps
     - -3,920 ps (the scan enable, see below)

The placement picture shows the cells packed at the placer's density of 0.55
in the middle and south of the core, with the west strip and the east end of
the hub thinly used.

The scan enable
---------------

With ``scan_en`` free in the flow, so that shift paths get hold repair,
``repair_design`` buffered its 27,277 loads as one chain of about 40 buffers,
and the ring clock timed it as a 5.7 ns path::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_gr_wb.eject_dat[29]$_DFF_P_
       45   53.4  139.8  117.7 5681.4 ^ place37589/Y (BUFx5_ASAP7_75t_L)
                            -4182.6   slack (VIOLATED)

The placement's -3,920 ps is this path, and timing-driven placement weighted
it. Both sign-off modes hold ``scan_en`` and ``test_mode`` by case analysis, so
the flow now bounds them by the shift period, and the AHB chain's ends are
timed against ``hclk`` instead of ``clk`` (``constraints/flow_scan.sdc``, commit
5cc5991 and later). The chain of buffers itself is still in this database.

Clock tree (cts-a1)
-------------------

TritonCTS split the root net into the clock-gate pins and the ungated
registers, built a tree for each, and balanced them with delay buffers::

   [INFO CTS-0011]  Clock net "g_bank\[0\].u_bank.buffer_entry\[0\].row_group\[0\].u_gate.clk" for macros has 379 sinks.
   [INFO CTS-0011]  Clock net "g_bank\[0\].u_bank.buffer_entry\[0\].row_group\[0\].u_gate.clk_regs" for registers has 6324 sinks.

It balanced the register tree against the clock-gate pins, not against the
flops behind the gates, so ungated flops and the SRAMs arrive up to 230 ps
after the gated flops. The SRAM clock pins hang on register leaves as planned,
but on a BUFx8 leaf with four loads and 140 ps of slew at the pin. At SS with
placement parasitics::

   Clock clk
    360.80         network latency g_bank[6].u_bank.u_sram.u_memory/clk
            661.08 network latency g_bank[7].u_bank.u_sram.u_memory/clk
            300.28 skew

The worst hold path runs from a gated write-buffer flop of bank 7 (clock at
417 ps) to that bank's SRAM (clock at 650 ps, 50 ps hold) and misses by
130 ps. After the tree, hold failed at 6,239 endpoints at SS and 9,175 at FF
(worst -121 ps at FF), 17,409 in the repair's count over both corners, and
setup at 3,874 (worst -129 ps, at the ring stops' output flops, the banks'
write-buffer rows and the inbound buffer's injection registers).

Repair of all setup endpoints left TNS near -98 ns after a quarter of an hour,
and hold repair added about 500 buffers in 4 minutes against 17,409
endpoints. Neither could finish in this session, so both were stopped, and
the tree went to routing unrepaired, as saved before repair
(``4_1_cts_tree.odb``). The settings that the next tree starts from are the
5% TNS repair in ``flow/config_tree_route.mk`` and a tree balanced at the
flops.

Global route (grt-a1)
---------------------

Global routing of the unrepaired tree took 15.6 minutes at 8 threads, most of
it in pin access, and ended without overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2495063        778229           31.19%             0 /  0 /  0
   M3             3291842       1090140           33.12%             0 /  0 /  0
   M4             2527445        623445           24.67%             0 /  0 /  0
   M6             2250771        403034           17.91%             0 /  0 /  0
   Total         15788095       3235798           20.50%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2128449 um

Repair after global routing and antenna repair were left out
(``SKIP_INCREMENTAL_REPAIR``, ``SKIP_ANTENNA_REPAIR``): ASAP7 has no antenna
rules, and a repair pass over 146,000 instances would have taken longer than
the route.

Detailed route (route-a1)
-------------------------

Detailed routing started from the global route at 8 threads. Its pin access
took 16 minutes, and its first iteration was slow and dense::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:07:23, memory = 19323.20 (MB).
       Completing 30% with 24141 violations.
       elapsed time = 00:25:43, memory = 27548.09 (MB).
       Completing 60% with 45663 violations.
       elapsed time = 01:12:34, memory = 31564.79 (MB).

At that rate the first iteration alone takes about two hours, and the later
ones could not end within the session, so the run was stopped after 80
minutes. No routed database, filler, GDS or sign-off run exists for a1. The
next pass routes the frozen RTL once the tree is rebuilt, and should reach
detailed routing with the run's time in hand: on this machine 146,000
instances need about two hours of first iteration and 32 GB.

Still open
----------

* Clock skew about 300 ps and insertion about 660 ps at SS, against 80 and
  350 ps.
* Setup (worst -129 ps) and hold (17,409 endpoints) unrepaired.
* The scan enable is a chain of buffers, about 5.7 ns at SS.
* No routed database, GDS or whole sign-off run.
