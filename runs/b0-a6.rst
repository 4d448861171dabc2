B0 by ECO on the routed database of route-a6 (b0-a6)
====================================================

B0 moves the 452 ``gr_eb_out_*`` pins to the north-facing edge below the notch
and tightens both global budgets to 610 ps. ``make b0`` runs it as an ECO on a
copy of A0's final database (the specification, section B0). No final database
of A0 exists yet, so the ECO was tried on the final files of run route-a6. That
database holds the first frozen netlist (commit 7039fd9), older than the RTL
frozen at commit 8f5e348, and has not had the closing ECO. Every figure on this
page comes from that older netlist and none is a figure of B0.

ECO session
-----------

The session ran from a copy of ``eco/b0.tcl`` as committed in f367f5d, with 4
threads and sign-off's SS and FF parasitics of route-a6, as ``make b0`` runs
it::

   ECO_IN=<route-a6>/flow/final/final.odb ECO_OUT=<run>/1_eco.odb \
   ECO_SPEF=<route-a6>/signoff/a6/parasitics B0_PIN_EDGE=180 B0_PIN_SPAN='241 364' \
   openroad -threads 4 eco/b0.tcl

The session took 12 min 29 s with a peak of 7.5 GB, and gave every net back its
rule (``kept the rules of 131 nets as they were``).

The pin move found 1,243 free M5 places and 901 free M7 places on y = 180 um
between x = 241 and 364 um, beside 107 M5 and 36 M7 supply shapes, and spread
the 452 pins over them. After the move the ten worst global port paths were
all westbound outputs on the west edge, whose pins do not move. They fail
because the output budget tightens by 110 ps. The hold misses are route-a6's
own on input paths, which the closing ECO repairs in A0::

   ECO b0: after the pin move: global ports: setup -64.1 ps at SS (29 failing), hold -24.5 ps at FF (235 failing)
   gr_wb_out_dat[240] (output)           886.22  950.34  -64.12 (VIOLATED)
   gr_wb_out_req[66] (output)            886.22  932.83  -46.61 (VIOLATED)
   gr_wb_out_dat[246] (output)           886.22  929.45  -43.23 (VIOLATED)

Repair was held to 5,336 instances and 6,240 nets of the global port paths::

   [INFO RSZ-0038] Inserted 15 buffers in 56 nets.
   [INFO RSZ-0051] Resized 43 instances: 1 up, 1 up match, 0 down, 41 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   ECO b0: after setup repair, with 3417 failing endpoints off the port paths hidden: global ports: setup -10.7 ps at SS (1 failing), hold -24.5 ps at FF (235 failing)
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 4 hold buffers.
   ECO b0 (  655 s): repaired hold with 1326 failing endpoints off the port paths hidden, 350 new cells
   ECO b0: after repair: global ports: setup -10.7 ps at SS (1 failing), hold -6.4 ps at FF (10 failing)
   ECO b0 (  740 s): 350 cells added, 2 resized, 39 swapped to another threshold voltage, 349 moved or reconnected, 0 removed; freed the wires of 348 of 1052 changed nets

The slew repair added 15 buffers and hold repair the other 335 new cells,
although its tool line reads 4, as in run eco-a6. Legalization placed them with
146,535 cells locked.

.. list-table:: B0 ECO session on route-a6 (ps; failing endpoints in parentheses)
   :header-rows: 1

   * - Figure
     - After the pin move
     - After repair
   * - Global ports, setup at SS
     - -64.1 (29)
     - -10.7 (1)
   * - Global ports, hold at FF
     - -24.5 (235)
     - -6.4 (10)
   * - Whole block, setup at SS
     - -153.5 (3,016)
     - -153.5 (2,988)
   * - Whole block, hold at FF
     - -35.4 (685 at SS and FF)
     - -35.4 (460)
   * - Pins over the slew limit
     - 58
     - 57

The whole block's misses are route-a6's own, which the closing ECO repairs in
A0. The B0 session leaves them alone, and the figures after repair come from
sign-off's parasitics on the nets that the ECO left alone and from global-route
estimates on the ones that it changed.

Earlier sessions and their fixes
--------------------------------

The first sessions let ``repair_timing`` see every endpoint, with everything
off the port paths set dont_touch. On estimates it found 2,174 failing
endpoints, worked on the worst one, a bank 3 write-buffer row that it could not
touch, and stopped after 1,200 iterations with three ports still at -9.2 ps::

   [INFO RSZ-0094] Found 2174 endpoints with setup violations.
       final |       0 |      22 |        0 |      0 |     0 |    +0.0% | -104.954 |  -107201.5 |   -77563.7 |   2172 | g_bank\[3\].u_bank.buffer_entry\[2\].row_group\[1\].stored\[63\]$_DFF_P_/D
   ECO b0: after setup repair: global ports: setup -9.2 ps at SS (3 failing), hold 3.9 ps at FF (0 failing)

The session now gives the failing endpoints off the port paths a false path of
its own during each repair and removes it afterwards
(``unset_path_exceptions``). The constraints for the final stage are written
before that. Four more faults were met on the way:

* The net from an output flop's inverter also drives the next flop's scan
  input. It was counted among the port paths, so hold repair could put buffers
  on scan paths. Such nets are now held.
* Sourcing the global route settings put the clock trunk rule on 131 clock nets
  of route-a6, which was routed before that rule existed, and the session wrote
  them out so. The clock-tree check on placement estimates then read 345 ps of
  insertion and 76 ps of skew at SS on the ECO's database, against 396 and 88 ps
  on route-a6's own. Every net now gets its rule back.
* With the supply nets held as well, a buffer removal stopped the session:
  ``[ERROR ODB-0372] Attempt to disconnect iterm place31413/VSS of dont_touch
  net VSS``. The supply nets now stay free.
* The closing ECO's ``mend_hold`` was tried on the port hold endpoints that
  hold repair left, and stopped the session on a held net:
  ``[ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before
  load for load pin 'u_gr_eb.eject_snp\[38\]$_DFF_P_/D'``. Those endpoints are
  left as they are and listed below.

Sessions on global-route estimates alone, which stayed under 6 GB while
another run's detailed route held 40 GB of the machine, gave port figures that
the clock trunk rule above made too good, and are not used here.

Checks on the result
--------------------

``make check-b0`` on the ECO's database against route-a6's final database::

   350 added, 41 resized or swapped, 1 moved, 0 removed
   ok    391 cells added, resized, moved or removed, limit 2,500
   ok    SRAMs in place (12 macros)
   ok    0 moved registers on their clock leaves, farthest move 0.0 um
   ok    eastbound outputs: 452 of 452 pins at y = 180 um, x 241 to 364 um, on M5 and M7 in pin order and clear of the supply

Sign-off's frozen check passed on the database of an earlier session (commit
281e8a1, on estimates, 90 cells added, 16 resized, 1 moved) against
route-a6's final database (``signoff run signoff/bluebell_rb_b0.toml --only
frozen -D final=... -D a0=...``) in 262 s::

   PASS  frozen       5 of 5 items passed, 262 s
           note: pins: frozen.except allows 452 changes
   figures: cells_added=90 cells_removed=0 cells_resized=16 cells_moved=1 nets_rerouted=655

Its clock_tree item passed with the trunk rule changed on 131 nets, so the
check does not see a net's rule.

``make check-b0-test`` fails the check on a copy of route-a6's database with an
SRAM moved, 2,501 cells shifted and a register on another clock leaf, as it
should (2,503 cells, the SRAM, the register and all 452 pins).

Route
-----

The closing ECO's route step (``flow/eco.tcl`` with ``ECO_STEP=route``, from
commit 0579f76, 8 threads) was started twice on the database of an earlier
session and stopped twice. The router assigned tracks to the guides of every
net, not only to the freed ones, and its first iteration took memory as a full
route does::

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

After repair one global port path still misses setup by 10.7 ps at SS and
ten miss hold by up to 6.4 ps at FF, in the session. At least one of the hold
endpoints (``u_gr_eb.eject_snp[38]``) sits behind a net that the scope holds,
which neither repair may change. The hold misses on the port paths were route-a6's
own, since B0 moves no input pin and keeps every minimum delay, and A0's
closing ECO repairs them before B0 runs.

The detailed route did not finish, so the final files, the clock-tree check on
routed parasitics, the goals, equivalence and a sign-off run of B0 were not
run. The shift mode of B0 is not repaired or timed by the ECO, and sign-off
will show whether the moved nets or the hold buffers cost it.

On route-a6 the 452 ``gr_eb`` output flops lie between x = 148 and 360 um and
y = 82 and 157 um (median 344 and 117 um), near their old pins on the east edge,
and not in pin order under the new pins as the specification plans for A0.
