Run a18 from the detailed route to sign-off: route, swaps, final database
=========================================================================

Run a18 lays out the RTL of commit 5e2cb2a with the flow of commit 53f0905
(``runs/route-a15.rst`` holds its synthesis, placement, tree and global
route). The build folder kept the global route's database, whose key matched
the committed files of b7334c3, so ``make route`` went on from it. Every
stage below ran with nothing else heavy beside it, except where named.

Detailed route
--------------

``make route`` started at 07:41 at 8 threads. A scratch run of the swap
round on the global route's database (its own folder under ``/var/cache``,
4 threads, estimated parasitics in place of sign-off's) ran beside the first
16 minutes of it, to try the script before its first use on a routed
database: it swapped 147 cells for setup and 19 slew drivers, swapped none
back and wrote its database.

.. list-table::
   :header-rows: 1

   * - Step
     - Elapsed
     - Result
   * - pin access
     - 8 min 2 s
     - every pin with an access point
   * - iteration 0
     - 45 min 10 s
     - 60,472 violations, peak 42.5 GB
   * - iterations 1, 2, 3
     - 53 min 15 s, 37 min 36 s, 17 min 48 s
     - 9,431, 6,694, 142 violations; peak 42.8 GB
   * - iterations 4 to 8
     - 3 min 41 s
     - 4, 3, 1, 1, 0 violations

The router ended with no violation after 2 h 37 min 40 s (peak 42.8 GB),
with 1.981 m of signal wire (M2 348 mm, M3 615 mm, M4 451 mm, M5 272 mm, M6
260 mm, M7 35 mm) and 2,068,228 vias; with the filler the stage ended at
10:33. ``make pre-eco`` finished the routed database and wrote its GDS in
15 minutes.

Sign-off's extraction and the swap round
----------------------------------------

``make swap`` (``SWAP_FROM=pre_eco``) first extracted the finished routed
database by sign-off (``signoff run ... --only parasitics`` into the build
folder, run pre-a18): parasitics passed at SS, TT and FF in 1,064 s, so every
net of the routed database was whole. The swap round (``flow/eco_swap.tcl``,
commit b7334c3, 828 s) then read that database with those parasitics. Its own
summaries (OpenSTA in the flow, functional mode, sign-off's SS and FF
parasitics):

.. list-table::
   :header-rows: 1

   * - Point
     - Setup at SS
     - Hold at FF
     - Pins over slew
   * - before the swaps
     - -34.6 ps, 23 endpoints failing
     - -1.9 ps, 3 endpoints
     - 0
   * - after the swaps, parasitics read again
     - -3.8 ps, 2 endpoints (the resizer's own estimate after its pass:
       +10.3 ps)
     - -1.9 ps, 3 endpoints
     - 0

It swapped 114 cells from LVT to SLVT for setup (135 endpoints within its
10 ps margin at the start), swapped no slew driver and swapped none back for
hold. ``make final`` finished the result and drew the layout picture
(``final-a18.png``) by 11:41.

Sign-off of the final database (run final-a18)
----------------------------------------------

The final files were copied to ``build/flow/final-a18`` and signed off from
there, alone on the machine::

    signoff run signoff/bluebell_rb.toml -j 8 -D final=build/flow/final-a18 --out build/signoff/final-a18

The run ended with SIGNOFF FAIL after 8,838 s (console output in
``final-a18-signoff.txt``): 20 checks passed, and routing, drc, lvs,
parasitics, slack, clocks, electrical and record failed, goals stayed open.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - What it found
   * - routing, lvs, parasitics
     - fail
     - 251 signal nets open (no or partial parasitics at every corner), all
       on the cells that the swap round swapped: 249 of the 251 names are
       nets of the 114 swapped cells, among them ``_001121_``,
       ``u_gr_eb.slot_empty_held[3]``, ``_040381_``, ``_040131_`` and
       ``_040996_``; no short, no rule violation; 1,973,488 um of signal
       wire and 2,061,145 vias, 7,081 um and 7,083 vias fewer than the
       router left
   * - slack
     - fail on hold only
     - setup passes at every corner in both modes: +11.8 ps at SS in func
       (``u_tracker.credits_two_free`` to
       ``u_tracker.home_inject[0].injection.slots[0].value[4]``), +137.8 ps
       at TT, +161.3 ps at FF; hold: func -1.9 ps at FF (3 of 60,994
       endpoints, ``g_bank[5].u_bank.sram_address[5]`` to the filter SRAM's
       ``addr_in[5]``), shift -20.2 ps at SS (9 endpoints,
       ``u_config_regs.access_read_data[23]`` to
       ``u_ahb_slave.ahb_hrdata[23]``), -5.6 ps at TT (1), -1.9 ps at FF (4).
       The open nets carry partial parasitics, so these slacks are not
       those of a whole database
   * - electrical
     - fail on the pending row only
     - no pin over the slew or capacitance limit at any corner in either
       mode (worst slew 316.5 ps at SS on ``hold48482/Y``, limit 320 ps);
       the slew row of the pending list is removed
   * - drc
     - fail on the pending row only
     - no marker of V1.S.2 on the 222 of 1,110 windows that the deck ran on
       (the V1 keep-out of ``flow/cell_lef.tcl``); the V1.S.2 row is removed
   * - clocks
     - fail
     - 10 of 28,602 clock pins over 60 ps of slew at TT in both modes, worst
       71.6 ps at ``u_outbound_staging.gen_slot[3].gen_group[1].bits[41]``;
       port skew passes (41.5 ps at SS against 55.6 ps for ``clk``)
   * - ir
     - pass
     - VDD 2.31% (16.2 mV at the buffer SRAM of slot 2), VSS 2.71% (19.0 mV)
   * - size, structure, design, bench, grid, equiv, coverage, crossings,
       placement, gatesim, macros, power, corners, rtl, mutants,
       exceptions, constrained, sdc
     - pass
     - 138,970 cells, buffers and ties aside (at most 150,000); cell area
       24,541 um2, utilisation figure 44.7% (placement check); mutants 28 of 30 and 18 of 20 with survivors 4, 25, 95 and
       109
   * - goals
     - open
     - full-cache lookups 645 against 990 (pending row)
   * - record
     - fail
     - ``runs/signoff.csv`` holds run a2's figures; this run was not run with
       ``--record`` (pending row)

Cause of the open nets
----------------------

The routed database before the swaps extracted whole (run pre-a18), and the
open nets are exactly the nets of the swapped cells, so the swap round opened
them. An LVT cell and its SLVT twin were taken to share their layout; the
round swaps with ``replace_cell`` on a database whose global router was set up
for the resizer, and either the swap or the router's handling of the swapped
cells' nets removed or cut their wires. Which of the two has not been
isolated. A second version of the round (setup passes repeated until
sign-off's parasitics agree, and a hold step that swaps SLVT cells on failing
hold paths to LVT) was started and stopped when the session's time ran out;
it is not in the tree.

Still open
----------

* The 251 open nets: find whether ``replace_cell`` or the global router cuts
  the wires, then swap on a database without the router set up, or route the
  swapped cells' nets again (``ECO_ROUTE=changed``-style), and sign off again.
* Hold in shift mode at SS (-20.2 ps on the AHB read data) and the small
  func misses at FF, and the clock slew at TT.
* ``runs/signoff.csv`` renewed by a whole run with ``--record``.
