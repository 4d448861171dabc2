Bluebell-RB integration notes
=============================

Bluebell-RB is placed 16 times on the chip, once for each four-core cluster. It
is one flat hard block, ``bluebell_rb``, with its own clock trees, power grid up
to M7 and scan chains. You place it with its northeast notch around the
cluster's power-management controller, join its M7 supply straps with the
chip's M8 straps, and time it at the chip level either with its Liberty models
or flat with its netlist and parasitics. Two revisions are delivered: A0, the
routed block, and B0, an ECO on A0's routed database with longer global hops
and the ``gr_eb_out_*`` pins moved.

The figures on this page that come from run route-a6 were made on the first
frozen netlist (commit 7039fd9) with the floorplan of commit 7c1ef71. That
database is older than the RTL frozen at commit 8f5e348, so its figures show
what the views look like and were made to try the scripts. They are not A0's.
A0's figures are to be filled in from its own views run.

Outline
-------

The block's bounding box is 364 x 300 um. The notch takes the northeast corner
from x = 236.6 um and y = 180 um to the box's corner, 127.4 x 120 um. It holds
no instance, row, pin, strap or wire of the block, and the database blocks
placement there and routing on M1 to M7. ``scripts/check_floorplan.py`` checks
this in CI on the placed database and in ``make signoff`` on the final one. The
block routes signals on M2 to M7 and uses nothing above M7.

The abstract gives the bounding box as its size, because the kit's technology
LEF has no overlap layer for a rectilinear outline. Its obstructions cover the
L-shape only, on every layer that the block uses, so the chip's wires may cross
the notch. Your floorplan must allow the power-management controller inside
the block's bounding box.

Every figure here is for the block in its own orientation (R0), with its pins
on the edges as drawn in the specification's floorplan.

Pins
----

Each pin is 0.4 um deep from the edge and as wide as its layer's minimum
width. The pins of a group are spread evenly over its span and set on the
nearest track of their layer. Pins on the west and east edges alternate
between M4 and M6, and pins on the north and south edges between M5 and M7.

.. list-table::
   :header-rows: 1

   * - Edge
     - Span (um)
     - Ports, in order of position
     - Layers
   * - west, x = 0
     - y 24 to 70
     - ``gr_eb_in_*`` (452)
     - M4, M6
   * - west, x = 0
     - y 70 to 116
     - ``gr_wb_out_*`` (452)
     - M4, M6
   * - west, x = 0
     - y 120 to 130
     - ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[15]``, ``scan_out[0]``
       to ``[15]``
     - M4, M6
   * - east, x = 364
     - y 70 to 124
     - ``gr_wb_in_*`` (452)
     - M4, M6
   * - east, x = 364
     - y 124 to 178
     - ``gr_eb_out_*`` (452), just below the notch
     - M4, M6
   * - south, y = 0
     - x 160.5 to 262
     - ``cr_cw_in_*`` and ``cr_cw_out_*`` (904), interleaved
     - inputs M5, outputs M7
   * - south, y = 0
     - x 262 to 363.5
     - ``cr_ccw_in_*`` and ``cr_ccw_out_*`` (904), interleaved
     - inputs M5, outputs M7
   * - north, y = 300
     - x 211.5 to 235.5
     - ``hclk``, ``hresetn``, ``strap_stop_id[0]`` to ``[4]``, then the
       ``ahb_*`` ports in name order (121)
     - M5, M7
   * - north-facing edge below the notch, y = 180
     - x 237.1 to 240.6
     - ``clk``, ``scan_clk``, ``rst_n``
     - M5, M7

Positions rise from south to north on the west and east edges and from west to
east on the north and south edges. Within each ring direction the lanes follow
in the order ``ack``, ``ack_v``, ``dat``, ``dat_v``, ``req``, ``req_v``,
``snp``, ``snp_v``, each bus from bit 0 up. On the south edge each input bit is
followed by the output bit of the same name. ``flow/pins.tcl`` places the pins
from the spans in ``flow/config.mk``, and the abstract of run route-a6 has them
there.

Clocks and insertion delay
--------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Mode
   * - ``clk``
     - north-facing edge below the notch
     - 1.111 ns
     - ``func``
   * - ``hclk``
     - north edge
     - 5.0 ns, asynchronous to ``clk``
     - ``func``
   * - ``scan_clk``
     - north-facing edge below the notch
     - 10.0 ns, drives both trees
     - ``shift``

The port budgets count from the mean arrival of each clock at the block's
registers, not from the clock pin. The chip's tree must therefore bring ``clk``
to the block's pin earlier than to the chip's own registers by the block's
mean insertion delay, at every corner. The table gives the insertion at each
corner of run route-a6. The mean arrival at the registers is the one that the
port budgets count from, as the views session prints it
(``logs/func_CORNER.log`` in the views folder). The mean at the 3,616 port
registers and the range of all register clock pins come from ``make
check-clock-tree`` with sign-off's parasitics.

.. list-table:: Insertion delay of ``clk``, run route-a6 (ps)
   :header-rows: 1

   * - Corner
     - Mean arrival at the registers
     - Mean arrival at the port registers
     - Earliest and latest register
   * - SS
     - 382
     - 401
     - 334 to 455
   * - TT
     - 322
     - 339
     - 280 to 386
   * - FF
     - 292
     - 310
     - 251 to 353

For ``hclk`` the mean arrival is 341, 264 and 222 ps at SS, TT and FF in run
route-a6, and for ``scan_clk`` in ``shift`` it is 416 ps at SS. The models also
give the range of each clock's insertion as the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of its pin. The tree of route-a6 misses the
specification's 350 ps insertion and 80 ps skew at every corner
(``signoff/pending``), and A0's figures replace these once it is routed.

Port budgets
------------

Each port's budget is the delay that the chip may use outside the block, from
the mean clock arrival at the block's registers. Sign-off times the block with
every input driven by ``BUFx2_ASAP7_75t_L`` and every output loaded with
10 fF, and with a minimum delay of 0 on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block, A0
     - B0
   * - ``gr_*``
     - ``clk``
     - 500 ps
     - 610 ps
   * - ``cr_*``
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``ahb_*``
     - ``hclk``
     - 2.0 ns
     - 2.0 ns
   * - ``scan_in``, ``scan_out``
     - ``scan_clk``
     - 5.0 ns (``shift``)
     - 5.0 ns

In ``func`` the chain ends ``scan_in[0]`` to ``[14]`` and ``scan_out[0]`` to
``[14]`` are timed against ``clk`` with 555 ps outside, and ``scan_in[15]`` and
``scan_out[15]`` against ``hclk`` with 2.5 ns. ``rst_n``, ``hresetn`` and
``strap_stop_id`` have no budget: each is bounded inside the block by
``set_max_delay`` (one ``clk`` period for ``rst_n``, one ``hclk`` period for
``hresetn``, two ``clk`` periods for the strap) without a hold check.

Power
-----

The block's supply pins are its M7 straps, 0.544 um wide and running north to
south over the whole core height, 298.9 um west of the notch and 179.9 um under
it. VDD straps are centred at x = 13.08 + 20 *k* um (18 straps) and VSS straps at
x = 3.08 + 20 *k* um (18 straps). The extra M7 straps over the buffer SRAM column
(x 291 to 315 um) are not pins.

The block's static drop is judged with the supply fed only where the chip's M8
straps cross these pins. The chip's M8 straps are assumed to run east to west,
VDD and VSS alternating every 20 um, which gives a VDD feed every 40 um from
y = 10 um and a VSS feed every 40 um from y = 30 um, 126 on VDD and 108 on VSS
(``[power]`` in ``signoff/bluebell_rb.toml``). Your M8 straps must cross the
block at these heights or closer, with a via to every strap of their net.

The limit of 3% static drop per rail is the block's own share, from the M8
crossings down to the cells, so the chip's grid above M8 must stay within its
own share. The analysis adds 7 mW to each 256x256 SRAM and 2 mW to each 64x64
SRAM. In the whole sign-off run of run a2 the block drew 151.7 mW on the
workload, 105.0 mW of it in the SRAMs with these additions, and dropped 3.66%
on VDD and 4.00% on VSS. The grid over the buffer SRAMs has been reinforced since, and the drop of
a routed database has not been signed off again (Bluebell-RB specification,
section Power grid and IR drop).

Reset and scan
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``rst_n``
     - Reset of the whole ring domain, active low, asserted asynchronously and
       released on the second ``clk`` edge after it rises. Every stop of both
       rings and the cluster's caches must be reset with it.
   * - ``hresetn``
     - Reset of the AHB-Lite slave alone, active low, asserted asynchronously
       and released on the second ``hclk`` edge after it rises
   * - ``strap_stop_id[4:0]``
     - This bridge's stop on the global ring, an even number, stable from before
       ``rst_n`` rises
   * - ``test_mode``
     - 1 selects ``scan_clk`` at both clock roots, 0 in functional mode
   * - ``scan_en``
     - 1 shifts every chain, 0 in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``

The block has 16 chains of SDFH flops. Chains 0 to 14 hold the ring-domain
flops, with lengths within 10% of each other, and chain 15 holds the AHB-domain
flops. On the placed netlist of run place-a1 they had 1,813 flops each and 82
in chain 15. The flow stitches them again by clock leaf after the tree and keeps
each chain's flops. An SDFH flop has only an inverted output, so a bit leaves
``scan_out[i]`` after as many ``scan_clk`` cycles as chain *i* has flops, and
inverted once for each flop. ``make sim-scan NETLIST=...`` traces every chain of
a netlist and prints its length.

To shift, hold ``test_mode`` and ``scan_en`` at 1 and both resets high, and
clock ``scan_clk`` at up to 100 MHz. The reset and handshake synchronizers are
on no chain. Only the ``func`` and ``shift`` modes are timed, so a capture
cycle (``test_mode`` at 1 and ``scan_en`` at 0) has no timing check.

Views
-----

``make views`` writes every view into one folder under ``build/``, with a file
``sources.txt`` that names the database, the parasitics and the commit and
gives each file's checksum. The views are never committed.

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``bluebell_rb.gds``
     - Copy of the routed block's GDS
   * - ``bluebell_rb.lef``
     - Abstract from ``write_abstract_lef -bloat_occupied_layers``, with the
       notch cut out of its obstructions and VDD and VSS as M7 pins
   * - ``bluebell_rb_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing models from ``write_timing_model`` in ``func`` mode, one session
       for each corner, libraries ``bluebell_rb_ss``, ``_tt`` and ``_ff``
   * - ``bluebell_rb.v``, ``bluebell_rb.pg.v``
     - Netlist written from the database without filler, tap and decap cells,
       and a copy with the supply connections for LVS
   * - ``bluebell_rb_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Sign-off's parasitics of each corner
   * - ``bluebell_rb_func.sdc``, ``bluebell_rb_shift.sdc``
     - Each mode's constraints as read at SS with the parasitics, from
       ``constraints/func_views.sdc`` and ``constraints/shift_views.sdc``

Caveats
~~~~~~~

The views' SDC files and models come from the mode SDCs without their
``set_driving_cell`` and ``set_load``. ``write_timing_model`` counts the clock
port's driving cell into every arc, and it builds each output's table on top of
the load that its session gives the port, so both would be counted again by
your drivers and loads. The written SDCs give each port delay against the
register nearest the mean arrival at SS (``-reference_pin``), as
``at_mean_arrival`` chose it in that session.

The SRAMs have typical views only, and the block uses them at every corner with
a 10% derate. Every path through an SRAM, and every model arc that ends or
starts at one, is therefore an estimate.

The models carry the block's timing without its derates (5% on cells and nets,
10% on the SRAMs) and without clock uncertainty, since ``write_timing_model``
leaves both out. The table gives how far the models as written are optimistic
against the block's flat timing with its derates, from ``make views-check`` on
run route-a6. Apply your own OCV derate to the block instance's delay arcs,
which takes back most of the clock-to-output gap. The setup and hold arcs of the
inputs are checks, which a derate on cell delays does not change, so add the
setup and hold figures of the table to your margin at each corner.

.. list-table:: How far the models are optimistic against the flat timing with derates, run route-a6 (ps)
   :header-rows: 1

   * - Corner
     - Setup arcs below the derated setup
     - Hold arcs below the derated hold
     - Clock-to-output below the late arrival
     - Clock-to-output above the early arrival
   * - SS
     - 35.9
     - 37.1
     - 88.3 (48.0 on the rings)
     - 155.1 (83.6 on the rings)
   * - TT
     - 29.4
     - 30.4
     - 84.4 (43.8)
     - 108.2 (62.6)
   * - FF
     - 26.2
     - 27.1
     - 82.3 (42.2)
     - 82.4 (54.1)

The largest late figures are on ``scan_out``, whose nets run across the block to
the west edge, and the largest early figures on ``ahb_hresp``. The figures in
parentheses are the worst over the ``gr_*`` and ``cr_*`` outputs.

A model has one clock-to-output arc for each output, the late one. A hold
check at the chip against a block output therefore uses an arrival that is
later than the block's earliest, by up to the figure in the last column, and
passes where it may fail. Check hold on the block's outputs flat, with the
netlist and parasitics, or add that margin.

An output's clock-to-output table is exact at the pin's own capacitance, which
is the port net inside the block and which the timer adds to your load. Beyond
it the table takes the port net as one capacitance at its driver and leaves
out the wire's resistance, so with 10 fF outside it is earlier than the flat
timing without derates. In run route-a6 that was up to 15, 18 and 19 ps on the
ring outputs at SS, TT and FF, and up to 57 ps on ``scan_out``.

``rst_n``, ``hresetn`` and ``strap_stop_id`` carry a setup arc that
``write_timing_model`` derives from their ``set_max_delay`` bounds. It is not
compared with the flat timing. ``VDD`` and ``VSS`` appear in the models as
input pins without arcs. ``scan_clk``, ``scan_en`` and ``test_mode`` have no
arcs, since the models are of ``func`` mode, which holds ``test_mode`` and
``scan_en`` at 0. The unread AHB-Lite inputs (``ahb_haddr[31:8]``,
``ahb_haddr[1:0]``, ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``,
``ahb_hmastlock``, ``ahb_htrans[0]`` and ``ahb_hwdata[31:27]``) have no arcs.

The GDS places the SRAMs as references to ``fakeram7_256x256`` (8) and
``fakeregfile_64x64`` (4) without defining those cells, because the kit has
only their abstracts (``GDS_ALLOW_EMPTY`` in ``flow/config_tree_route.mk``).
Your GDS merge must supply or allow them. The three SPEF files are the same,
since the kit has one set of extraction rules.

Model check
~~~~~~~~~~~

``make views-check`` times the ports of the flat routed block at each corner,
in a session of its own with sign-off's parasitics of that corner and
``constraints/func.sdc`` without its input drivers. Each port delay is set to 0
against its clock at the clock pin, without a reference pin, and clock
uncertainty is set to 0. Outputs are timed with the SDC's 10 fF and again
without a load. ``scripts/check_views.py`` then reads each model and compares
every arc with its flat counterpart: the setup and hold arcs of each input with
its slacks, and the clock-to-output arcs with the arrival at each output, rise
and fall apart.

The check passes when every setup and hold arc, and every clock-to-output arc
at the pin's own capacitance, lies within 5 ps of the flat timing without
derates. The bar is below the 8 ps hold uncertainty, so that no fault of a
view can use up the chip's hold margin unseen. The check also fails on a port
that is timed flat but has no arc in the model, or the other way round, on an
arc against another clock, and on an arc that it cannot read. It prints the
differences at the external load and against the derated flat timing without
judging them.

``make views-check-test`` writes an SS model from ``constraints/func.sdc`` as
it stands (``tests/cases/views_mode_sdc.tcl``), whose ``BUFx2_ASAP7_75t_L`` on
the clock pin shifts every arc and whose 10 fF on each output is counted into
the clock-to-output tables, and passes only when the check fails on that
model's clock-to-output arcs.

On run route-a6 the check passed at every corner. Every one of the 3,722 setup
arcs, 3,722 hold arcs and 3,716 clock-to-output arcs at each corner equalled
the flat timing to 0.01 ps.

Rebuilding the views
--------------------

The views of A0 are built from the final database and sign-off's parasitics.
A sign-off run that includes the ``parasitics`` check leaves them in
``build/signoff/bluebell_rb/parasitics``, as ``make signoff`` does::

   make final
   make signoff
   make views VIEWS=build/views/a0
   make views-check VIEWS=build/views/a0

For another database, give its path and the folder of its parasitics, with its
GDS beside the database under the same name::

   make views DB=path/final.odb SPEF_DIR=path/parasitics VIEWS=build/views/b0

On run route-a6 each timing model took 4.4 to 5.0 minutes and about 2.8 GB,
the abstract and netlists half a minute, and each flat session of the check
3.6 to 4.0 minutes, all at 4 threads. Each session reads the database and its
corner's parasitics afresh.

B0
--

B0 is an ECO on A0's routed database, built by ``make b0`` into
``build/flow/b0/final/``. It has not been built from A0's own database yet,
only tried on the older database of run route-a6 (``runs/b0-a6.rst``). Its views
are built as above from its own database and parasitics. The rows marked below
are filled in when B0 is built.

.. list-table::
   :header-rows: 1

   * - Item
     - B0
   * - ``gr_eb_out_*`` pins
     - the north-facing edge below the notch, y = 180 um, from x = 241 to
       364 um, in A0's order from west to east, on M5 and M7 (M5 only over x 291
       to 315 um)
   * - Global port budgets
     - 610 ps outside the block
   * - Insertion delay at each corner
     - to be filled in
   * - Model check
     - to be filled in
