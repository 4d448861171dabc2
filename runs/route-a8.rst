Run route-a8: the RTL frozen at 4fcd1e5 with the tree of clock tree study 6
===========================================================================

Run route-a8 took the RTL frozen at commit 4fcd1e5 through the flow of commit
7d0708e: the tree of clock tree study 6 (each clock gate cloned for every part
of its flops, one stage fewer, BUFx12f on the trunk), hold repair in both
modes on the tree, and global routing with the trunk rule. It ran at 4 threads
up to the tree and 8 threads from global route on.

Placement
---------

Synthesis gives 145,877 cells and 42,300 um\ :sup:`2` with the macros. At
detailed placement the cells and taps take 22,704 um\ :sup:`2`, 49.6% of the
L-shaped core with the macros, and the first global-route pass overflows on
2,412 edges. With ideal clocks the worst ring-clock path misses by 100 ps, from
the registered writeback flag of a request to ``u_cr_cw.out_dat[107]``
(route-a7's netlist: 206 ps).

Clock tree
----------

The tree clones 393 clock gates into 1,459 gates and drives 6,967 ungated
flops from 351 leaf buffers under 1,826 units on the taps. On placement
parasitics at SS, before repair, in ps:

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Earliest
     - Latest
     - Mean
     - Route-a7, latest and mean
   * - ungated flops
     - 6,967
     - 284
     - 330
     - 310
     - 386, 364
   * - gated flops
     - 21,501
     - 280
     - 335
     - 310
     - 451, 362
   * - clock gates
     - 393
     - 261
     - 305
     - 284
     - 338, 299
   * - SRAM clock pins
     - 16
     - 294
     - 334
     - 313
     - 356, 343

Eleven buffers after the AHB mux bring the AHB flops to 354 ps in shift mode,
against 363 ps for a sample of 500 ring flops.

Repair on the tree
------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Failing setup endpoints
     - Hold WNS (ps)
     - Cells added
     - Time (s)
   * - built tree
     - -200.0
     - 3,032
     - -70.4 (3,017 endpoints)
     - 0
     - 17
   * - design rules
     -
     -
     -
     - 388
     - 309
   * - setup, worst 5% of endpoints
     - +0.1 in the repair's own count
     - 0
     -
     - 38 (715 resized, 618 of them to another threshold voltage)
     - 1,775
   * - hold, 10 ps margin
     -
     -
     -
     - 7,533
     - 563
   * - after repair and legalization
     - -0.5 (TNS -1.3 ps)
     - 4
     - +9.4
     - 7,962
     - 2,946
   * - shift-mode hold
     -
     -
     - -50.4 (325 endpoints) to +9.9
     - 843
     - 175

Before repair the failing setup endpoints were led by one class: from a
tracker entry's busy flop through its allocation, the expected data and the
staging's acceptance into the cluster stops' ``out_dat`` and ``out_snp``
(626 of the 3,000 worst), followed by the global eastbound stop's pass or
eject choice (106). The live busy term is what remains of the first class of
route-a7 after commit 7765566.

The clock tree check on the repaired tree, on placement parasitics
(``make check-clock-tree DB=build/flow/4_cts.odb``), passes every item at every
corner::

   ok    insertion delay 334 ps at SS, limit 350 ps (latest g_bank[3].u_bank.stage5_line[12]$_DFF_P_/CLK)
   ok    skew 55 ps at SS, limit 80 ps
   ok    3616 port registers within 19 ps of their mean arrival 311 ps at SS, limit 30 ps
   ok    insertion delay 278 ps at TT, limit 350 ps
   ok    skew 51 ps at TT, limit 80 ps
   ok    insertion delay 251 ps at FF, limit 350 ps
   ok    skew 49 ps at FF, limit 80 ps

No net below the 1,461 gates drives more than 64 flops (the most is 39). These
are estimates before routing. The limits are judged with sign-off's
parasitics of the routed database.

Global route
------------

Global routing converged to no overflow in 14 min 4 s, with 2.38 m of wire and
175 nets under the trunk rule. On its parasitics the setup slack fell far
below the tree's estimate::

   worst slack max -302.1
   worst slack min -7.6
   tns max -364420.7
   Global route: failing endpoints, setup 4588, hold 18

The worst endpoints are the request outputs of both global stops
(``u_gr_eb.out_req[36]`` at -302 ps, ``u_gr_wb.out_req[6]`` at -296 ps). A
global stop passes a flit from its input register at one edge to its output
register at the other in one cycle, and its pass or eject choice sits between
them. The placement spreads those registers across the block (at detailed
placement and tree, in um):

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - x range (mean)
     - y range (mean)
   * - ``u_gr_eb.eject_dat``
     - 280
     - 65 to 334 (247)
     - 29 to 84 (47)
   * - ``u_gr_eb.out_dat``
     - 281
     - 316 to 361 (347)
     - 39 to 146 (113)
   * - ``u_gr_eb.out_req``
     - 73
     - 322 to 360 (349)
     - 68 to 118 (90)
   * - ``u_gr_wb.eject_dat``
     - 280
     - 232 to 361 (342)
     - 62 to 105 (87)
   * - ``u_gr_wb.out_dat``
     - 281
     - 178 to 337 (268)
     - 51 to 99 (81)
   * - ``u_gr_wb.out_req``
     - 73
     - 129 to 340 (211)
     - 88 to 112 (98)

The westbound output registers lie far from their pins on the west edge, and
the eastbound input registers far from theirs, so each stop's one-cycle pass
crosses most of the block's width between its registers, and its port paths
carry the rest. The placement estimate hid that, since the tree's repair
buffered the placement estimate of those wires. The cause is left to the next
pass: the stop's pass or eject choice on a short cone from its own input
registers (the second class of the RTL's path list), and the port registers
held near their edges.

Detailed route
--------------

The first iteration reached 60% of its work with 35,909 violations after
31 minutes at 8 threads, with the router alone on the machine at 40.5 GB
(route-a7 had 31,263 at 60%). At that pace the route would have ended after
the session's time, so it was stopped there, and the machine went to the
placement and tree of the RTL frozen at daeb463, which replaces this netlist.
The same iteration gave route-a6 54,343 violations in 34 minutes, so the
cloned gates and the trunk rule did not change the router's first-pass load
noticeably.

Not run on route-a8: detailed route to the end, the closing ECO and every
sign-off check of the layout.
