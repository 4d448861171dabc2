Closing ECO on the routed database of route-a12 (eco-a12)
=========================================================

Run eco-a12 is the closing ECO (``flow/eco.tcl``) on the routed database of
run route-a12 (RTL frozen at daeb463, flow of commit 19bbf69), finished as the
router left it (``make pre-eco``, one M4 router marker left against the
notch's obstruction) and extracted by sign-off in a run of its own. It ran
from commit 1f3420b at 4 threads for the repair rounds and 8 for the route.

Repair rounds
-------------

The functional round read sign-off's SS and FF parasitics of the routed
database. The lines below are copied from its log::

    ECO func: before: setup -129.6 ps at SS, 138.2 at FF; hold 21.1 ps at SS, -1.7 at FF; failing endpoints 1704 setup, 4 hold; pins over slew 231, over capacitance 0; 176072 instances
    [INFO RSZ-0039] Resized 134 instances.
    [INFO RSZ-0038] Inserted 438 buffers in 304 nets.
    [INFO RSZ-0094] Found 1818 endpoints with setup violations.
    [INFO RSZ-0051] Resized 194 instances: 56 up, 0 up match, 0 down, 138 VT
    [INFO RSZ-0046] Found 291 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 28 hold buffers.
    ECO func: after repair: setup 10.0 ps at SS, 138.2 at FF; hold 21.1 ps at SS, 10.0 at FF; failing endpoints 0 setup, 0 hold; pins over slew 0, over capacitance 0; 176915 instances
    ECO func ( 1185 s): 844 cells added, 189 resized, 130 swapped to another threshold voltage, 3099 moved or reconnected, 1 removed; freed the wires of 8406 of 10372 changed nets

    ECO shift: before: setup 4437.8 ps at SS, 4616.3 at FF; hold 10.6 ps at SS, -18.7 at FF; failing endpoints 0 setup, 15 hold; pins over slew 0, over capacitance 0; 176915 instances
    ECO shift: after repair: setup 4437.8 ps at SS, 4616.3 at FF; hold 26.6 ps at SS, 10.1 at FF; failing endpoints 0 setup, 0 hold; pins over slew 0, over capacitance 0; 176943 instances
    ECO shift ( 1416 s): 28 cells added, 0 resized, 0 swapped to another threshold voltage, 28 moved or reconnected, 0 removed; freed the wires of 31 of 93 changed nets

The functional round took 19 min 49 s and the shift round 23 min 38 s, about
17 of them in setting up the global router, which routes the 8,406 nets that the
first round freed. The figures are the ECO session's own, on sign-off's
parasitics for the nets that kept their wires and global-route estimates for
the rest; they are not sign-off figures. The figures before repair agree
with the sign-off run of the same database (run signoff-a12): setup -129.6 ps at SS on 1,704 endpoints there too.

Route
-----

The route step then ran ``detailed_route`` at 8 threads on the repaired
database with every other wire kept:

* Pin access took 8 min 9 s and found access points for every pin
  (``#stdCellPinNoAp = 0``).
* The first iteration went over the whole block, as in a full route: 38.3 GB
  and 11,973 violations at 20% of it, after 8 min 28 s.
* It stopped with ``[ERROR DRT-1231] Pin
  g_bank\[1\].u_bank.valid_count\[11\]$_SDFF_PN0_/D does not have access
  point``, 19 minutes into the step. The flop sits at x 235.1 um, next to the
  notch's edge, and neither it nor its neighbours had moved in the ECO.
* The step destroyed that net's wires and started again, as written. The
  second attempt stopped in the same way 10 minutes into its first iteration
  (28,425 violations at 30% of it), on the scan enable pin of
  ``g_bank[0].u_bank.buffer_entry[1].row_group[2].stored[22]``, which the ECO
  had not touched either. The run was stopped there.

Diagnosis: on this block, a route that keeps the unchanged wires costs what a
full route costs in time and memory, and each stop on a pin of an untouched
net costs another pin access and part of an iteration.

An experiment held every routed net as special wiring (its segments, vias
and patches copied into special wires, its guides cleared) and routed only
the 10,817 nets without wires. Pin access took 9 min 16 s. The first
iteration reached 18.9 GB at 10%, and the process was then stopped by the
out-of-memory killer at 30.4 GB, beside the sign-off run of signoff-a12. Holding the
wires therefore does not bring the router's memory down to the size of the
change either; the experiment's script is not part of the flow.

Fix (this commit): the route of the closing ECO is its own stage,
``flow/eco_route.tcl``, keyed apart from the repair rounds. For the closing
ECO (``ECO_ROUTE=all``) it destroys every signal wire, keeps the guides, and
routes from them, as the flow's detailed route does; B0 keeps every other
wire (``ECO_ROUTE=changed``), as its issue asks. Violations that the router
leaves are written to the report and left to sign-off's routing and drc
checks, as after the flow's own detailed route, instead of stopping the stage.

The repair rounds were run again with the new ``flow/eco.tcl``, whose repair
is unchanged, so that the route starts from a database of the committed
scripts. They repeated every figure above at 4 threads (func 1,160 s, shift
1,473 s).

Route from the guides
---------------------

The route stage of commit f481c15 (every signal wire destroyed, guides kept,
the 61 via stacks of ``flow/grid_ends.tcl`` added) started on the repaired
database at 8 threads after the repair rounds. Its pin access took 7 min
45 s, and its first iteration reached 90% after 45 minutes with 43,375
violations and 41.0 GB, the pace of route-a12's own first iteration (62,921
after 40 minutes). It had not ended when this record was written; its end,
the final database and their sign-off are the next entries of this record.
