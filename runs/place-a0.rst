A0 placement of the trial netlist
=================================

``make place`` on commit d753acd: ORFS synthesis, then the project's floorplan,
macro, pin, power-grid and placement stages on the 320 x 255 um first-cut
outline, 4 threads. Timing is at SS with 5% derates (10% on the SRAMs), 33 ps
setup uncertainty and ideal clocks, with parasitics estimated from placement.

.. image:: place-a0.png

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (commit 439bc96)
     - After (commit d753acd)
   * - Cells after synthesis
     - 131,290
     - 133,536
   * - Area after synthesis, macros included
     - 40,625 um2
     - 40,930 um2
   * - Worst setup slack after detailed placement
     - -74.2 ps
     - +13.7 ps
   * - Total negative slack
     - -22,952 ps
     - 0
   * - Worst hold slack (ideal clocks)
     - +10.3 ps
     - +10.4 ps
   * - Utilization of the L-shaped core
     - 63.8%
     - 64.2%
   * - SLVT share of cells
     - not counted
     - 5.9% (8,276 of 141,255)
   * - First global-route pass, total overflow
     - not run
     - 41,775 (M4 32,927, M2 4,822, M6 3,178)
   * - Global input port to flop, worst
     - not measured
     - 316 ps (``gr_eb_in_req[65]``)
   * - Flop to global output port, worst
     - not measured
     - 402 ps (``gr_wb_out_dat[239]``)

Cause and fix
-------------

The run before the fix failed setup by 74 ps. The worst paths ended on the
outbound staging slots::

   Endpoint: u_outbound_staging.gen_slot[4].gen_group[0].bits[25]$_DFF_P_
      33   33.1   77.9   58.1  990.4 ^ place27022/Y (BUFx6f_ASAP7_75t_L)
      24   25.3   71.7   80.5 1070.9 ^ place27021/Y (BUFx5_ASAP7_75t_L)
                             -74.2   slack (VIOLATED)

The select of each slot's 256 data bits waited for the eject decode of the
cluster data lane, the ``data_expected`` lookup and the take decision, and then
fanned out to 256 flops through a buffer tree. The counterclockwise flit now
always takes the second free slot, whether or not the clockwise one takes the
first, so the select depends only on the slots' full bits. The worst path is
now a cluster injection register of the inbound buffer, at +13.7 ps.

Still open
----------

* Utilization is 64.2% of the L-shaped core against the 48% start. The
  outline is resized from the measured area at RTL freeze, and is listed in
  ``signoff/pending``.
* The first global-route pass overflows by 41,775, mostly on M4 east of the
  banks (x 160 to 220, y 68 to 153) and around the buffer SRAM column. The
  floorplan needs a routing gap between the bank array and the hub, or the
  larger outline, before detailed routing.
* The flop to ``gr_wb_out_dat[239]`` takes 402 ps, 2 ps over the 400 ps design
  target for global ports.
* Synthesis merges some port flops with internal registers that load the same
  value (``u_tracker.error_info_of[25]`` drives ``cr_ccw_out_req[5]``), which
  moves a port flop away from its pin. The port flops need to be kept apart
  before the clock tree.
* Hold, skew and insertion delay wait for the clock tree. The SRAM clock pins
  are not yet moved to the register tree.
* The scan flops' ``SI`` pins are tied low until the chains are stitched, so
  2,831 slew warnings on the tie nets remain.
