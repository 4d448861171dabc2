Run route-a9: the RTL frozen at daeb463 through placement and tree
==================================================================

Run route-a9 takes the RTL frozen at commit daeb463 (the second round of
path-class changes) through the flow of commit 5ee17f5, which is that of
route-a8 with the closing ECO's procedures shared with B0. It ran at 4
threads up to the tree.

Placement
---------

Synthesis gives 146,306 cells and 42,329 um\ :sup:`2` with the macros. At
detailed placement the cells and taps take 22,626 um\ :sup:`2`, 49.5% of the
L-shaped core with the macros, and the first global-route pass overflows on
1,875 edges (route-a8: 2,412). With ideal clocks:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-a7 (8f5e348)
     - route-a8 (4fcd1e5)
     - route-a9 (daeb463)
   * - Worst ring-clock endpoint (ps)
     - -206
     - -100
     - -82
   * - Total negative slack, less the four SRAM write-clock bounds (ns)
     - -230.3
     - -40.0
     - -6.5

The worst endpoint is now ``scan_out[14]``, a scan output whose chain ends in
an eastbound global output register (``u_gr_eb.out_dat[278]``), against its
555 ps budget, and then a bank's SRAM write enable (-77 ps). Neither belongs to
the classes of route-a7 and route-a8.

Clock tree
----------

The tree clones 393 clock gates into 1,440 and drives 7,013 ungated flops from
341 leaf buffers. On placement parasitics at SS, before repair, in ps:

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Earliest
     - Latest
     - Mean
   * - ungated flops
     - 7,013
     - 289
     - 334
     - 311
   * - gated flops
     - 21,501
     - 281
     - 343
     - 311
   * - clock gates
     - 393
     - 261
     - 312
     - 286
   * - SRAM clock pins
     - 16
     - 298
     - 338
     - 316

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
     - -218.0 (TNS -59.7 ns)
     - 2,055
     - -65.9 (2,794 endpoints)
     - 0
     - 17
   * - design rules
     -
     -
     -
     - 446
     - 287
   * - setup, worst 5% of endpoints
     - +0.5 in the repair's own count
     - 0
     -
     - 16 (291 resized)
     - 447
   * - hold, 10 ps margin
     -
     -
     -
     - 7,124
     - 447
   * - after repair and legalization
     - +0.5
     - 0
     - +9.6
     - 7,587
     - 1,427

Setup repair took 7 minutes, against 30 for route-a8's netlist, since the
failing endpoints' total was a third as large. On placement parasitics the
repaired tree meets setup and hold at both corners. Hold repair in shift mode
then found one endpoint at -54.8 ps and added 141 cells in 160 s.

Global route
------------

The global route put the trunk rule on 177 nets and was in its second round
of extra congestion iterations (24 of 50) after 34 minutes when the session's
time ran out (route-a8 converged after 14 minutes). Its result, the detailed
route, the closing ECO and sign-off were not reached.

