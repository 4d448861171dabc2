Detours of the closing ECO's route on route-a13, and the V1.S.2 markers
======================================================================

Runs on the databases of eco-a13 (commit 8657be5 for the ECO, dca144b for
the final stage) after the sign-off checks of run final-a13, and the cause of
the five V1.S.2 markers of that run. The build folder that held these
databases and logs was lost with the machine before the next run (a14), so
the figures below are those written down while the runs went on; no log of
them is committed.

Which nets the route lengthened
-------------------------------

``make eco-detours`` (``flow/eco_detours.py``, commit 33fb30a) compared each
signal net of the ECO's routed database (``eco/3_route.odb``) with the same
net of the routed database before the ECO (``pre_eco/final.odb``):

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - routed signal nets after the ECO
     - 170,803, of which 166,911 have the same pins as before
   * - signal wire
     - 1,995,520 um before, 2,004,170 um after
   * - nets with the same pins and longer than 1.3 times their old length
       plus 10 um
     - 99, 7,045 um more in all
   * - the longest of them
     - mostly bank 3's SRAM read data, ``g_bank[3].u_bank.sram_read_data[*]``
       (bit 82: 58.9 um before, 208.8 um after); net33466 82.8 to 202.1 um;
       net42686 108.7 to 227.7 um

net36812, on the worst setup path of final-a13 (114.7 to 220.9 um), is not
in the list: its pin box moved by 0.7 um, more than the script's 0.5 um
tolerance for the same pins. net32517, the net of the worst slew pins, went
from 6 to 28 pins (79.1 to 206.6 um), so the ECO's rounds changed it; they
were not traced.

A second route of the lengthened nets (run reroute-a13)
-------------------------------------------------------

A scripted stage freed the wires of the 99 nets, routed them globally again
(incremental), and ran the detailed router at 8 threads with every other
wire kept. The stage was not kept and is not in the repository.

* Pin access: 7 min 33 s, no standard-cell pin without an access point
  (4,713 pins, 436 patterns).
* Iteration 0 ran over the whole block, at 3 to 5 minutes for each 10%, with
  a peak of 41 to 42.9 GB.
* At 60% of iteration 0 (1,910 s) the router stopped with DRT-1231 (a pin
  without an access point) on ``u_tracker.cluster[46].entry.gate.u_icg/ENA``,
  a net that the stage had not touched.
* Run again with that net's wires freed too: iteration 0 ended with 3,955
  violations and iteration 1 with 2,524, about 30 minutes each; at 6,415 s
  DRT-1231 stopped it again, on
  ``g_bank[4].u_bank.read_group[1].stored[22]$_DFF_P_/SE``.
* The third attempt was stopped at 2 h 0 min.

Rerouting 99 nets on this block costs what a whole route costs, and each
DRT-1231 on an untouched net costs another pin access and part of an
iteration. The route of the final database was not repaired this way.

Threshold-voltage swaps alone
-----------------------------

A scratch script under the build folder read final-a13's database with its
sign-off parasitics at SS and FF and ran ``repair_timing -setup -sequence
vt_swap``: the worst setup slack at SS went from -251.7 ps to about
-185.6 ps and stopped at ``u_gr_eb.out_req[39]``. The worst path is
wire-bound: 270 ps of it is the step from ``place36813`` to ``_144192_`` on
net36812, and ``place33466`` (123.6 ps) and ``_215350_`` (129.8 ps) are the
next largest steps. From that, ``flow/eco_swap.tcl`` (``make swap``, commit
33fb30a) swaps on the routed wires with no wire changed; it was started on
the finished database of eco-a13 and had not ended when the machine stopped,
so it has no result.

Cause of the V1.S.2 markers
---------------------------

Each of the five markers of final-a13 (and the five of pre-a13) lies between
a VIA12 that the router put on the CLK pin of an ``ICGx8DC_ASAP7_75t_SL``
clock gate, on the clock tap net that drives it (``clktap_3_16_out``,
``clktap_3_15_out``, ``clktap_5_10_out``, ``clktap_2_1_out``,
``clktap_13_15_out``), and one of the cell's own V1 cuts, about 20.6 nm apart
corner to corner. At the first marker the two cuts are
(170.784, 67.842; 170.802, 67.860) and (170.812, 67.878; 170.830, 67.896):
10 nm apart in x and 18 nm in y. The cell's layout holds 19 V1 cuts and six
M2 shapes of its own, and its LEF lists all 19 cuts. The deck wants 23 nm
between the corners of two V1 cuts with M2 end-caps; the kit's technology LEF
gives V1 only ``SPACING 0.018``, so the router keeps 18 nm and cannot see the
rule.

The fix in the flow from run a14 on (commit after 33fb30a,
``flow/cell_lef.tcl``): the floorplan reads a copy of the SLVT cell LEF under
the build folder in which each of the 19 cuts of ``ICGx8DC_ASAP7_75t_SL``
gets a V1 obstruction grown by 5 nm on every side, so that the router's 18 nm
from the grown box is at least 23 nm from the cut. The cell's layout is
unchanged. Its result is judged by the deck on a routed database of that
flow.

Other rule names in the deck's report
-------------------------------------

final-a13's ``drc/violations.txt`` holds other rule names as well
(LIG.S.4-5, M1.S.2, V*.AUX.2 and more) that sign-off's drc item does not
count; it counted only V1.S.2. They were not looked at one by one.
