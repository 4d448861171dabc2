B0 by ECO on the routed database of route-a6 (b0-a6)
====================================================

B0 moves the 452 ``gr_eb_out_*`` pins to the north-facing edge below the notch
and tightens both global budgets to 610 ps. ``make b0`` runs it as an ECO on a
copy of A0's final database (the specification, section B0). No final database
of A0 exists yet, so the ECO was tried on the final files of run route-a6. That
database holds the first frozen netlist (commit 7039fd9), older than the RTL
frozen at commit 8f5e348, and has not had the closing ECO. Every figure on this
page comes from that older netlist and none is a figure of B0.

Run
---

The ECO session ran from a copy of ``eco/b0.tcl`` as committed in 281e8a1, with
4 threads::

   ECO_IN=<route-a6>/flow/final/final.odb ECO_OUT=<run>/1_eco.odb ECO_SPEF= \
   B0_PIN_EDGE=180 B0_PIN_SPAN='241 364' openroad -threads 4 eco/b0.tcl

``ECO_SPEF`` was empty, so every net was timed on its estimate from the global
route and not on sign-off's parasitics of route-a6, because the session was
kept under 6 GB while another run's detailed route held 40 GB of the machine.
It peaked at 5.5 GB. A first session that read the SPEF files reached 5.6 GB
before it had read both, and was stopped. The session took 9 min 19 s.

The pin move found 1,243 free M5 places and 901 free M7 places on y = 180 um
between x = 241 and 364 um, beside 107 M5 and 36 M7 supply shapes, and spread
the 452 pins over them. After the move, the failing global port paths were all
westbound outputs on the west edge, whose pins do not move. They fail because
the output budget tightens by 110 ps. The moved eastbound outputs all met::

   ECO b0: after the pin move: global ports: setup -52.7 ps at SS (9 failing), hold 3.9 ps at FF (0 failing)
   gr_wb_out_req[59] (output)            848.42  901.08  -52.66 (VIOLATED)
   gr_wb_out_req[66] (output)            848.42  900.54  -52.12 (VIOLATED)
   gr_wb_out_dat[240] (output)           848.42  889.70  -41.28 (VIOLATED)

Repair was held to 5,336 instances and 6,240 nets of the global port paths::

   [INFO RSZ-0038] Inserted 9 buffers in 50 nets.
   [INFO RSZ-0051] Resized 28 instances: 9 up, 1 up match, 0 down, 18 VT
   ECO b0: after setup repair, with 2165 failing endpoints off the port paths hidden: global ports: setup 11.3 ps at SS (0 failing), hold 3.9 ps at FF (0 failing)
   [INFO RSZ-0032] Inserted 81 hold buffers.
   ECO b0: after repair: global ports: setup 11.3 ps at SS (0 failing), hold 10.0 ps at FF (0 failing)
   ECO b0 (  549 s): 90 cells added, 4 resized, 12 swapped to another threshold voltage, 89 moved or reconnected, 0 removed; freed the wires of 89 of 274 changed nets

The 81 hold buffers bring input paths that met hold by less than the 10 ps
margin up to it. Legalization moved 106 cells by at most 3.4 um with 146,560
cells locked.

.. list-table:: ECO session on route-a6 (ps; failing endpoints in parentheses; global-route estimates)
   :header-rows: 1

   * - Figure
     - After the pin move
     - After repair
   * - Global ports, setup at SS
     - -52.7 (9)
     - +11.3 (0)
   * - Global ports, hold at FF
     - +3.9 (0)
     - +10.0 (0)
   * - Whole block, setup at SS
     - -105.0 (1,890)
     - -105.0 (1,881)
   * - Whole block, hold at FF
     - -27.4 (86 at SS and FF)
     - -27.4 (86)
   * - Pins over the slew limit
     - 58
     - 55

The whole block's misses are route-a6's own, which the closing ECO repairs in
A0. The B0 session leaves them alone.

Cause and fix
-------------

The first sessions let ``repair_timing`` see every endpoint, with everything
off the port paths set dont_touch. It found 2,174 failing endpoints, worked
on the worst one, a bank 3 write-buffer row that it could not touch, and stopped
after 1,200 iterations with three ports still at -9.2 ps::

   [INFO RSZ-0094] Found 2174 endpoints with setup violations.
       final |       0 |      22 |        0 |      0 |     0 |    +0.0% | -104.954 |  -107201.5 |   -77563.7 |   2172 | g_bank\[3\].u_bank.buffer_entry\[2\].row_group\[1\].stored\[63\]$_DFF_P_/D
   ECO b0: after setup repair: global ports: setup -9.2 ps at SS (3 failing), hold 3.9 ps at FF (0 failing)

The session now gives the failing endpoints off the port paths a false path of
its own during each repair and removes it afterwards
(``unset_path_exceptions``). The constraints for the final stage are written
before that. The first sessions also counted the net from an output flop's
inverter among the port paths, although it drives the next flop's scan input
too, so hold repair could put buffers on scan paths. Such nets are now held.

Checks on the result
--------------------

``make check-b0`` on the ECO's database against route-a6's final database::

   ok    106 cells added, resized, moved or removed, limit 2,500
   ok    SRAMs in place (12 macros)
   ok    0 moved registers on their clock leaves, farthest move 0.0 um
   ok    eastbound outputs: 452 of 452 pins at y = 180 um, x 241 to 364 um, on M5 and M7 in pin order and clear of the supply

Sign-off's frozen check on the same pair (``signoff run
signoff/bluebell_rb_b0.toml --only frozen -D final=... -D a0=...``) passed in
262 s::

   PASS  frozen       5 of 5 items passed, 262 s
           note: pins: frozen.except allows 452 changes
   figures: cells_added=90 cells_removed=0 cells_resized=16 cells_moved=1 nets_rerouted=655

``make check-b0-test`` fails the check on a copy of route-a6's database with an
SRAM moved, 2,501 cells shifted and a register on another clock leaf, as it
should (2,503 cells, the SRAM, the register and all 452 pins).

Route
-----

The closing ECO's route step (``flow/eco.tcl`` with ``ECO_STEP=route``, from
commit 0579f76, 8 threads) was started twice on the ECO's database and stopped
twice. The router assigned tracks to the guides of every net, not only to the
freed ones, and its first iteration took memory as a full route does::

   [INFO DRT-0184] Done with 691031 vertical wires in 13 frboxes and 508202 horizontal wires in 11 frboxes.
       Completing 10% with 0 violations.
       elapsed time = 00:03:04, memory = 22940.95 (MB).

The first attempt was stopped at 16 min 46 s with 38.9 GB resident, and the
second by a memory guard at 38.3 GB with 2 GB of the machine left, so that the
other runs on it kept their memory. A trial session then cleared the guides of
the 150,092 nets that kept their wires, which left 745 nets to route. Track
assignment shrank to 4,512 wires, but the first iteration took the same memory
and found violations::

   cleared the guides of 150092 routed nets, 745 nets to route
   [INFO DRT-0184] Done with 2586 vertical wires in 13 frboxes and 1926 horizontal wires in 11 frboxes.
       Completing 20% with 1958 violations.
       elapsed time = 00:08:44, memory = 36479.95 (MB).

It was stopped there at 37.3 GB. A detailed route of this block on this machine
therefore needs about 40 GB at 8 threads however few nets change, as the full
route of route-a6 did (39.9 GB), and it can run only while no other large run
does. The same holds for the closing ECO's route step.

Not run
-------

The detailed route did not finish, so the final files, the clock-tree check
on routed parasitics, the goals, equivalence and a sign-off run of B0 were not
run. The shift mode of B0 is not repaired or timed by the ECO, and sign-off
will show whether the moved nets or the hold buffers cost it.

On route-a6 the 452 ``gr_eb`` output flops lie between x = 148 and 360 um and
y = 82 and 157 um (median 344 and 117 um), near their old pins on the east edge,
and not in pin order under the new pins as the specification plans for A0. The
moved outputs met the B0 budget all the same, on estimates.
