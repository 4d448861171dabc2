Closing ECO on the routed database of route-a13 (eco-a13)
=========================================================

Run eco-a13 is the closing ECO (``make eco``, ``ECO_ROUTE=all``) on the
routed database of run route-a13 (RTL frozen at 2dea93e, flow of commit
c65d362), finished as the router left it (``make pre-eco``, no router
violation). Its repair rounds read sign-off's SS and FF parasitics of that
database: the files of run pre-a13, which extracted the same
``pre_eco/final.odb`` byte for byte, were copied into the folder that the
stage reads instead of extracting them a second time. The repair rounds ran
at 4 threads and the route at 8, from commit 8657be5.

Shift-mode hold that the ECO could not see
------------------------------------------

The first attempt (commit d72b797) repeated the functional round below and
then read, in the shift round::

    ECO shift: before: setup 4466.5 ps at SS, 4652.3 at FF; hold 2.4 ps at SS, -16.4 at FF; failing endpoints 0 setup, 10 hold; ...

while sign-off's slack check on the database before the ECO read shift-mode
hold of -41.0 ps at SS on 30 endpoints, worst
``u_config_regs.access_read_data[19]`` to ``u_ahb_slave.ahb_hrdata[19]``
(run pre-a13). eco-a12 had the same gap (+10.6 ps in the ECO, -19.8 ps in
signoff-a12). Its route was stopped after 30 minutes to find the cause.

Single-corner STA sessions at SS in shift mode on ``pre_eco/final.odb`` with
sign-off's SS parasitics and ``constraints/shift.sdc`` (scripts under the
build folder, not part of the flow) gave:

.. list-table::
   :header-rows: 1

   * - Libraries
     - Worst hold at SS
     - Path to ``u_ahb_slave.ahb_hrdata[19]``
   * - the kit's, as ``flow/libraries.tcl`` reads them
     - +5.5 ps
     - none timed (``No paths found``)
   * - the same with sign-off's copies of the sequential libraries
     - -41.03 ps
     - -41.03 ps, the path of sign-off's report

Sign-off's copies of the sequential libraries differ from the kit's only in
the ICG cells, where the ``when : "(ENA) + (!ENA * SE)"`` condition of the
CLK-to-GCLK delay arc is left out (10 cells in each library). With the kit's
condition, OpenSTA timed no hold path into ``u_ahb_slave.ahb_hrdata[19]``,
whose capture clock passes the AHB response gate, so the ECO's shift round
did not see the hold misses between the ring tree and the AHB tree; the
tree's shift-hold repair (``flow/cts_shift_hold.tcl``) reads the same
libraries. Which condition value makes OpenSTA drop the arc under the shift
mode's case analysis was not worked out. The two-corner session of the ECO
read +12.1 ps at SS on the same database, a third figure, which was not
analysed further, since the libraries account for the miss.

Fix (commit 8657be5): ``flow/clock_gate_arcs.tcl`` writes a copy of each
sequential library into the build folder with that condition left out of the
delay arcs only (the pulse-width check and internal power keep theirs), and
replaces ``read_libraries`` with one that reads the copies. The closing ECO,
B0's ECO and the views read it; it stops if a library has no such arc (seen
to fail on an SRAM library). The clock tree stages still read the kit's
libraries, since changing their inputs rebuilds the tree and everything after
it; that is the next change to the flow.

Repair rounds
-------------

Lines copied from the logs of commit 8657be5::

    ECO func: before: setup -32.2 ps at SS, 173.2 at FF; hold 12.4 ps at SS, -5.5 at FF; failing endpoints 80 setup, 3 hold; pins over slew 212, over capacitance 0; 175544 instances
    ECO func (  313 s): repaired slew and capacitance, 402 new cells
    ECO func: after setup repair: setup 10.1 ps at SS, 134.6 at FF; hold 12.4 ps at SS, -5.5 at FF; failing endpoints 0 setup, 3 hold; pins over slew 16, over capacitance 0; 175980 instances
    ECO func: after repair: setup 10.1 ps at SS, 134.6 at FF; hold 17.4 ps at SS, 10.0 at FF; failing endpoints 0 setup, 0 hold; pins over slew 0, over capacitance 0; 176240 instances
    ECO shift: before: setup 4436.3 ps at SS, 4620.5 at FF; hold -35.5 ps at SS, -35.4 at FF; failing endpoints 0 setup, 392 hold; pins over slew 0, over capacitance 0; 176240 instances
    [INFO RSZ-0046] Found 1463 endpoints with hold violations.
    ECO shift ( 1154 s): repaired hold, 1772 new cells
    ECO shift: after repair: setup 4436.3 ps at SS, 4620.5 at FF; hold 10.4 ps at SS, 4.5 at FF; failing endpoints 0 setup, 0 hold; pins over slew 0, over capacitance 0; 178012 instances

The functional round's figures before repair agree with sign-off's on the
same database (setup -32.2 ps on 80 endpoints, hold -5.5 ps at FF on 3). The
shift round reads sign-off's parasitics except on the 8,094 nets that the
functional round freed, which keep global-route estimates; its -35.4 ps at FF
on 392 endpoints is worse than sign-off's -11.9 ps on 12 before the ECO,
and it repaired 1,463 endpoints to its 10 ps margin with 1,772 hold
buffers. These are the ECO session's figures, not sign-off's. The functional
round took 12 min 54 s (697 cells added, 101 resized, 62 swapped to another
threshold voltage, the wires of 9,644 nets freed) and the shift round 19 min
46 s (1,772 cells added, the wires of 1,780 nets freed).

Route
-----

The route stage (``flow/eco_route.tcl``, ``ECO_ROUTE=all``) destroyed the
wires of 154,268 signal nets, kept their guides, added 4 more VDD via stacks
at M5 strap ends (see ``ir-a13.rst``) and routed at 8 threads. Pin access
took 7 min 5 s. Violations by iteration: 62,155 / 9,354 / 6,303 / 202 / 6 /
0 (route-a13's own route: 62,481 / 9,689 / 7,219 / 187 / 11 / 8 / 8 / 0).
The detailed route took 2 h 19 min 57 s with a peak of 41.99 GB, and the
stage 2 h 28 min 15 s; it ended in one attempt with no violation, and every
signal net with two pins or more has a wire.

Finishing
---------

The first ``make final`` stopped in the GDS merge: KLayout's DEF reader read
``Not a floating-point value: M5`` on the VSS net. ``flow/grid_ends.tcl``
creates a special wire on each supply net before it knows whether that net
needs a stack; on VSS it needed none here, and the empty wire was written to
DEF as a bare ``+ ROUTED``. The final stage now deletes empty special wires
first (``flow/empty_swires.tcl``, commit dca144b; its log: ``removed one on
VSS``). The cause in ``flow/grid_ends.tcl`` stays for the next run from the
power grid stage, since changing that file rebuilds the flow from there.

Sign-off of the final database (run final-a13)
----------------------------------------------

Run final-a13 is ``signoff run signoff/bluebell_rb.toml -j 8 --only
parasitics,slack,electrical,equiv,drc,ir,lvs,clocks,routing --out
build/signoff/final-a13`` on ``build/flow/final`` (commit dca144b), started
at once after ``make final``, with CI's run beside it at 4 threads. It is
not the whole sign-off run: the function, gate-level, power, grid,
placement, macro, constraint and goal checks were left out to fit the
session. The ir, clocks and routing checks had not ended when the run was
stopped at 04:53, 72 minutes after it started, to give CI the cores before
the session's end; they give no figure here (ir-a13 holds the IR drop of the
database before the ECO, with 4 VDD via stacks fewer). Results by check as
the run printed them:

.. list-table::
   :header-rows: 1

   * - Check
     - final-a13 (after the ECO)
     - pre-a13 (before the ECO)
   * - equiv
     - pass, 6 of 6
     - pass
   * - lvs
     - pass, 7 of 7 (metal and vias traced to the cells' pins; the kit has no LVS deck)
     - not run
   * - slack, setup
     - func -251.7 ps at SS on 955 of 61,116 endpoints (-109.7 ns in all), -7.4 ps at TT on 1; shift passes
     - func -32.2 ps at SS on 80
   * - slack, hold
     - passes in both modes at every corner; the hold pending row has nothing under it and is removed
     - func -5.5 ps at FF; shift -41.0 / -20.1 / -11.9 ps at SS / TT / FF
   * - electrical, slew
     - 136 / 104 / 117 pins over at SS / TT / FF, worst 567 ps on ``_193411_/B1``
     - 173 / 69 / 138, worst 378 ps
   * - drc (222 of 1,110 windows)
     - 5 V1.S.2 markers, all on ICGx8DC clock gates, four at the same points as before
     - 5 V1.S.2 markers

The worst setup path runs from ``u_gr_eb.eject_dat[15]`` to
``u_gr_eb.out_req[39]`` (1.569 ns of arrival against 1.318 ns required);
270 ps of it is the step through ``_144192_`` (AO22x2) on net36812, which
``place36813`` (BUFx4f) drives to 12 pins over a 100.6 x 3.0 um box. The
worst slew pins are loads of net32517 (BUFx5 ``place32518``, 28 pins over a
61.9 x 39.7 um box). The ECO repaired setup and slew on the wires of the
routed database and then routed every signal net again from its guides; the
new wires changed those figures, and the ECO did not see them. The routed
lengths of the two nets named above, read from both databases with the
OpenDB Python API (a script under the build folder, not part of the flow):

.. list-table::
   :header-rows: 1

   * - Net
     - Before the ECO (pre_eco)
     - Final database
   * - net36812 (``place36813``, worst setup path)
     - 12 pins, 114.7 um
     - 12 pins, 220.9 um
   * - net32517 (``place32518``, worst slew pins)
     - 6 pins, 79.1 um
     - 28 pins, 206.6 um
   * - every signal net
     - 1,995,520 um
     - 2,004,170 um (+0.4%)

The route from the guides nearly doubled net36812 with its pins unchanged,
while the whole wire grew by 0.4%, so the setup loss comes from detours on
single nets rather than from the added cells' wire as a whole. net32517 has
22 pins more in the final database than the net of that name before the ECO;
how the ECO's rounds changed it was not traced. Repeating the repair
on the new wires (a second round with ``ECO_ROUTE=changed``, or a first
round that keeps the wires) is the next step.

Own checks on the final database, the same session:

* ``make check-clock-tree`` with final-a13's parasitics: insertion 313 /
  262 / 238 ps, skew 59 / 55 / 54 ps, 3,616 port registers within 21 / 20 /
  21 ps of their mean at SS / TT / FF; every item passes (4 of 4 at each
  corner).
* ``make check-cells``: SLVT share 5.4% (9,053 of 166,633 cells), passes.
* ``make sim-scan NETLIST=build/flow/final/final.v``: 21 of 21 pass, every
  chain shifts.
* ``scripts/check_floorplan.py``: 27 of 28 pass; utilization fails at 51.7%
  of the core against the flow's 48% within 2 points. The routed database
  before the ECO reads 51.4% on the same script, so the tree and global-route
  repairs brought it there and the ECO added 0.3 points.
