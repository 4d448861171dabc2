Run route-a7: the RTL frozen at 8f5e348 through the tree, global and detailed route
===================================================================================

Run route-a7 took the RTL frozen at commit 8f5e348 (line-slot credits, 16
back-invalidation records, the filter bank's new stage-5 row source) through
the flow of commit e65d9d0: the floorplan and tree of route-a6, hold repair in
shift mode after the functional repair, and global routing with the clock
trunk on M5 to M7 under a rule of double width and spacing. It ran at 4
threads up to the tree and 8 threads from global route on.

Placement
---------

The netlist has 144,610 cells after synthesis and placed at 49.6% of the
L-shaped core, as in CI. Its first global-route pass at placement overflowed
on 2,640 edges (route-a6: 518), and its demand is 7.5% above route-a6's (3.19
against 2.97 million edges). Most of that overflow is horizontal on M4 over
the east banks and over the buffer SRAMs, where the pass has no congestion
iterations. The full global route removed it (below).

Clock tree
----------

The tree of ``flow/cts_tree.tcl`` is that of route-a6. On placement parasitics
at SS it gave these arrivals, in ps:

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Earliest
     - Latest
     - Mean
   * - ungated flops
     - 6,921
     - 318
     - 386
     - 364
   * - gated flops
     - 21,501
     - 324
     - 451
     - 362
   * - clock gates
     - 393
     - 255
     - 338
     - 299
   * - SRAM clock pins
     - 16
     - 325
     - 356
     - 343

The latest flops sit behind the wide clock gates of the banks' stage-4,
stage-5 and result groups. Bank 1's stage-5 gate drives its eight squares
through one buffer beside the gate over 100 x 114 um, with 253 ps of slew at
the far square, and its flops come 181 ps after the gate. A trial that drove
up to three squares from a buffer at their centre made it worse (latest gated
flop 494 ps, mean 366 ps), because the gate then drove three long wires, and
was dropped.

Repair on the tree
------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Failing setup endpoints
     - Hold WNS (ps)
     - Cells added
     - Time (s)
   * - built tree
     - -285.6
     - -322.6
     - 3,857
     - -99.7
     - 0
     - 17
   * - design rules
     -
     -
     -
     -
     - 113
     - 262
   * - setup, worst 5% of endpoints
     - -75.8
     - -76.0
     - 2,885
     -
     - 80
     - 1,644
   * - hold, 10 ps margin
     -
     -
     -
     -
     - 6,400
     - 601
   * - after repair and legalization
     - -77.2
     - -77.1
     - 2,883
     - +9.9
     - 6,593
     - 2,822
   * - shift-mode hold
     -
     -
     -
     - -42.3 (172 endpoints) to met
     - 257
     - 111

A hold margin of 20 ps was tried first. It found 21,950 endpoints to repair on
this tree, and the run was stopped and restarted with 10 ps, leaving the rest
to the closing ECO with sign-off's parasitics.

The failing setup endpoints fall into few classes (startpoint to endpoint,
and the count among the 3,000 worst endpoints of the built tree before
repair):

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
   * - tracker request register to ``u_cr_ccw.out_dat`` and ``u_cr_cw.out_dat``
     - 559
   * - ``u_gr_eb.eject_dat`` to ``u_gr_eb.out_dat``
     - 248
   * - tracker request register to ``out_snp`` and ``out_ack`` of both cluster stops
     - 192
   * - ``u_inbound_buffer.queue_read_pointer`` to ``holds_slot`` and ``slot_busy``
     - 55
   * - tracker request register to the outbound staging slots
     - 162

The first class runs from the request register through the per-entry decode
to ``allocate``, the writeback's expected data, the outbound staging's
acceptance and the ring stop's pass or eject choice, about 40 cells and
1.26 ns with ideal clocks. Its startpoints are also about 100 ps later on the
tree than the cluster port registers. These classes are the reason for the
RTL changes of commits 7765566, 08afd7a and 94e6d05, which this run does not
contain.

Global route
------------

Global routing converged to no overflow in 13 min 44 s, with 2.30 m of wire
(route-a6: 2.09 m) and 144 nets under the trunk rule. On its parasitics:

::

   worst slack max -207.4
   worst slack min -17.9
   tns max -252695.9
   Global route: failing endpoints, setup 4883, hold 14

The worst endpoints are ``u_gr_eb.out_req[36]`` (-207 ps) and bank 3's
write-buffer rows (-173 ps). Timing repair at global route was left off, since
setup repair on the tree had taken 27 minutes for the worst 5% of the
endpoints.

Detailed route
--------------

The first iteration reached 90% of its work with 48,895 violations after
50 minutes at 8 threads (route-a6 had 54,343 at the end of its first
iteration, in 34 minutes), with the router at 41.2 GB. Other sessions held
about 9 GB of the machine's 47 GB then, and the kernel's out-of-memory killer
stopped the router at a peak of 42.7 GB::

   Out of memory: Killed process 30577 (openroad.bin) total-vm:43259784kB, anon-rss:42583268kB
   Command terminated by signal 9
   Elapsed time: 1:00:24[h:]min:sec. CPU time: user 26323.52 sys 841.46 (749%). Peak memory: 42729984KB.

The watch that should have made the router the last process to be killed
matched the ``time`` wrapper of the router's command line instead of the
router, so the router had the highest score. Route-a7 was not routed again,
because the RTL frozen at 4fcd1e5 and the tree of clock tree study 6 replace
both its netlist and its tree (run route-a8).

Not run on route-a7: detailed route to the end, the closing ECO and every
sign-off check of the layout.
