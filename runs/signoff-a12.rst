Sign-off of route-a12's routed database before the closing ECO (signoff-a12)
============================================================================

Run signoff-a12 is a whole sign-off run on the routed database of run
route-a12 (RTL frozen at daeb463, flow of commit 19bbf69), finished as the
router left it (``make pre-eco``), from a checkout of commit 1f3420b::

    signoff run signoff/bluebell_rb.toml -j 8 -D final=build/flow/pre_eco --out <run folder>

It is the first sign-off of the current RTL after routing, and it comes
before the closing ECO, so setup, hold and slew are expected to miss (the ECO
repairs them with these parasitics, ``runs/eco-a12.rst``). Its console output
is in ``signoff-a12.txt``. The closing ECO's repair rounds ran beside it, and
then the closing ECO's route (``runs/eco-a12.rst``). At 2 h 21 min,
in its routing check (the last one, after the ir check had ended at 7,306 s),
the out-of-memory killer stopped its main process (10.9 GB) while the route
held 31.9 GB: the run gave no verdict, and its routing, goals and record checks
gave no result.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - What it found
   * - lock, size, structure, design, bench, placement, equiv, coverage,
       gatesim, parasitics, corners, crossings, lvs, grid, mutants, macros,
       power, exceptions, constrained, sdc
     - pass
     - LVS found every pin and port on its net (no short); equivalence of the
       final netlist with the synthesized one holds
   * - clocks
     - fail on two pending rows only
     - every measured item passes (port skew, clock slew); the rows
       ``clocks:port_skew/*`` and ``clocks:slew/*`` had nothing under them and
       are removed
   * - slack
     - open
     - setup -129.6 ps at SS in func (1,704 of 61,067 endpoints), worst
       ``u_tracker.invalidation[1].entry.busy`` to
       ``u_tracker.core_inject[1].injection.slots[1].value[8]``; hold -1.7 ps
       at FF in func (3 endpoints) and -19.8 ps at SS in shift (25
       endpoints, ``u_config_regs.access_read_data[18]`` to
       ``u_ahb_slave.ahb_hrdata[18]``)
   * - electrical
     - open
     - 223 pins over the slew limit at SS, 68 at TT, 80 at FF, worst 393 ps on
       the SE pins of the outbound staging's clock gates
   * - drc
     - open
     - 4 markers of V1.S.2 (corner-to-corner spacing of V1 cuts with M2
       end-caps) on the 222 of 1,110 windows that the deck ran on
   * - ir
     - open
     - VDD 7.00% (49 mV), VSS 2.77% (19.4 mV); see below
   * - rtl
     - fail
     - 1 of 28,995 registers' next states differs from the RTL,
       ``u_cr_ccw.out_snp[1]``; the pending row ``rtl:outputs`` had nothing
       under it and is removed
   * - routing, goals, record
     - no result
     - the run was stopped by the out-of-memory killer in the routing check

IR drop on one VDD rail
-----------------------

The voltage file of the ir check puts every VDD pin more than 21 mV down on
a single rail: 133 instances, all at y 98.01 um between x 90 and 150 um, the
top row under banks 1 and 2 (x 84.25 to 150.75 um, bottom edge at
100.032 um). The database shows why:

* the core grid's VDD M5 straps there end at y 97.493 um, 0.023 um past the
  rail at 97.47 um, which has its M2-to-M5 via stack on every strap;
* the rail at 98.01 um, which still lies outside the banks' 2 um halo
  (98.032 um), crosses no strap and has no via stack between x 80 and 158 um,
  so it is fed only from its ends, 66 um apart.

The same gap lies under banks 0 and 3 to 7 and at a few other strap ends
(61 stacks in all: 58 on VDD, 3 on VSS at the buffer SRAM column), where the
rails are shorter or the load lighter. Outside the row, VDD drops 16.2 mV
(2.3%) at the buffer SRAMs, and VSS's worst, 19.4 mV (2.77%), is in the
bottom row at x 313 um.

Fix: ``flow/grid_ends.tcl`` lengthens each M5 strap to the next rail of its
net beyond either end, where that rail crosses the strap within one rail
pitch without a via, and adds the M2-to-M5 stack that pdngen puts on every
other rail. On a copy of this database it added the 61 stacks in one second.
The closing ECO's route stage runs it while no signal wire is in place, before
it routes; the power grid stage keeps its present form until the next full
run of the flow, since a change there rebuilds every stage after it.

The rtl item
------------

The register ``u_cr_ccw.out_snp[1]`` is the westbound cluster ring stop's
output flop of ``out_snp <= grant[1] ? inject_snp : snp_q``. Synthesis mapped
it as a flop with a synchronous set (``$_SDFF_PP1_``), whose input in the
synthesized netlist is the NAND of the ``snp_q[1]`` flop's inverted output and
a term of the arbitration state (valid, grant pointer, queue counts), with no
input from the injection queue's data. The snoop
that the tracker injects carries the core number in its two low bits, and the
core injection queue of each direction stores the high bit, which the RTL
sets to a constant (``core[1] = d == 1`` in ``rtl/tracker.sv``). The
synthesized netlist keeps 45 of the 46 bits of each of the four slots
(``u_tracker.core_inject[d].injection.slots[s].value[0]`` to ``[44]``): the
constant bit's flops were replaced by the constant. The comparison takes the
RTL's flops of that bit as free, so it finds a next state that differs. The
bench passed on the same netlist at gate level (gatesim, 24 of 24 items). The
fix belongs in the RTL, at the next synthesis: the constant bit stays out of
the queue and is added at its output. The row stays open until then.
