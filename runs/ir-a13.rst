Run ir-a13: IR drop of route-a13's routed database with the grid ends
=====================================================================

Run ir-a13 is sign-off's ir check alone (``signoff run
signoff/bluebell_rb.toml -j 8 -D final=build/flow/pre_eco --only ir --out
build/signoff/ir-a13``, commit d72b797) on the routed database of run
route-a13, finished as the router left it (``make pre-eco``), before the
closing ECO. It is the first sign-off of a grid whose power grid stage adds
the via stacks at the ends of the M5 straps (``flow/grid_ends.tcl``, commit
c5a2781): that stage added 58 stacks on VDD and 3 on VSS in route-a13's
``2_4_pdn`` log.

The check extracted the database, ran its gate-level activity and power
runs, and solved each rail statically with the same feed points as before
(126 on VDD and 108 on VSS). It took 1,014 s beside the closing ECO's repair
rounds at 4 threads. Its items::

    drop/VDD  pass  2.317 % (at most 3), 16.2 mV at u_inbound_buffer.gen_sram[2].sram.macro (304.18, 125.952)
    drop/VSS  pass  2.6009 % (at most 3), 18.2 mV at clkleaf_154 (301.752, 4.32)
    pending/drop/*  fail  nothing fails under the pending row bluebell_rb:ir:drop/*: remove the row

Before and after:

.. list-table::
   :header-rows: 1

   * - Run
     - VDD
     - VSS
   * - signoff-a12 (route-a12, no stacks at the strap ends)
     - 7.00% (49 mV, top row under banks 1 and 2)
     - 2.77%
   * - ir-a13 (route-a13, 61 stacks at the strap ends)
     - 2.32% (16.2 mV, at the buffer SRAM of slot 2)
     - 2.60% (18.2 mV, bottom row at x 302 um)

The worst VDD point moved from the rail under banks 1 and 2 to the buffer
SRAM column, where signoff-a12 read 2.3% outside the gap, so the strap ends
were the whole cause of the 7.00%. The pending row of the ir item is removed.

The closing ECO's route stage runs the same procedure again before it
routes. On route-a13's database it added 4 more VDD stacks (its log: ``VDD 4
M2-to-M5 via stacks added at the ends of 253 M5 straps``), so running the
procedure on its own output is not a no-op; the final database therefore has
4 VDD stacks more than the one measured here. Where those 4 sit and why the
power grid stage's pass left them was not analysed.
