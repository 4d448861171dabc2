Run a19: the current RTL from synthesis, with the balanced clock tree
=====================================================================

Run a19 lays out the RTL of commit 5f6ed17 (the RTL under sign-off, with the
inbound buffer's read room of 8d86b2f) from an empty build folder, with the
flow of commit 81028f3. Until then its layout was the functional ECO of run
a18's routed database (``rtl-eco-a18.rst``), which keeps run a18's clock
tree: on that ECO's final database ``make check-clock-tree`` with sign-off's
parasitics read 87 / 81 / 79 ps of skew and port registers 42 / 36 / 34 ps
from their mean at SS / TT / FF, against 80 and 30 ps, and sign-off's setup
at SS read -29.6 ps (final-rtl-eco4). The run's only change to the flow of
run a18 is in the tree (commit 1620e6e) and the global route's report.

Synthesis to the tree ran at 4 threads, the global route at 8, with a CI run
of commit 81028f3 (run ci42, a clean clone, 4 threads) beside the global
route.

Synthesis and placement
-----------------------

Synthesis gave 148,741 cells and 42,489 um\ :sup:`2` with the macros in
2 min 25 s; placement put the cells and taps at 49.7% of the L-shaped core
at global placement (46,135 of 92,734 um\ :sup:`2`, the floorplan check's 28
items pass). Synthesis to detailed placement took 14 minutes.

Where run a18's tree lost its skew
----------------------------------

The tree script (``flow/cts_tree.tcl``) was run again on run a18's placement
(the database ``3_place.odb`` of the clean clone of 240f8d1, run clean-a0,
which repeated run a18), in a scratch folder at 4 threads, and every unit of
the tree (leaf buffer, clock gate or clone, SRAM clock buffer) was timed on
placement parasitics at SS with the clock wires as M5, midway between early and
late arrival:

.. list-table::
   :header-rows: 1

   * - Level
     - Run a18's tree
   * - arrival at the units' inputs (the taps' outputs)
     - 259 to 330 ps
   * - the units' own stage
     - 18 to 34 ps
   * - arrival at the taps' outputs by region
     - 259 ps (region 14, 2 taps) to 307 ps (region 8); within region 11
       (25 taps) 272 to 302 ps

So the spread lies above the units: the H-tree gives each region the same
wire, but a region buffer drives 1 to 8 taps and a tap up to 70 fF of units
over wires of different length. A first trial of the balancing below measured
the tree before its legalization and missed by 30 ps at the notch: the
H-tree's node ``clktrunk_2_12`` sat in the notch at (271.9, 224.3) um and the
legalizer moved it to (234.4, 224.1) um, which lengthens its branches
(``clkregion_15_1`` then saw 87 ps of slew at its input). Run a18's tree was
measured after that move, so its figures hold it.

The balanced tree
-----------------

The tree is now legalized before it is measured. The target is the 90th
percentile of the units' mean arrivals. In up to four rounds a pad buffer
(BUFx4f, SLVT like the rest of the tree) goes in front of each tap whose
units' mean arrival is more than half a pad's delay early, then in up to four
rounds in front of each early unit; each round measures again, since a pad
unloads the net that it leaves. The later units are left alone, so insertion
delay does not grow. Gate parts are also cut at 24 fF instead of 28 fF, since
10 flop clock pins below staging gates read more than 60 ps of clock slew at
TT in sign-off of run a18's final database (final-a18).

.. list-table:: Flop and SRAM clock pins on placement parasitics at SS, after legalization
   :header-rows: 1

   * - Tree
     - Clones
     - Pads
     - Flop clock pins
     - SRAM clock pins
   * - run a18 (a18's placement)
     - 968
     - none
     - 278 to 339 ps
     - 299 to 333 ps
   * - balanced, 28 fF parts (a18's placement)
     - 968
     - 486
     - 313 to 339 ps
     - 318 to 336 ps
   * - balanced, 24 fF parts (a18's placement)
     - 1,108
     - 379
     - 311 to 338 ps
     - 320 to 332 ps
   * - run a19 (its own placement)
     - 1,155
     - 427
     - 308 to 339 ps
     - 322 to 332 ps

On run a19's tree before its repair, ``make check-clock-tree`` at SS on
placement parasitics (no SPEF) reads insertion 339 ps, skew 31 ps and 3,616
port registers within 11 ps of their mean arrival (324 ps). These are
estimates: run a18's tree read 61 ps of spread on placement parasitics and 89
ps of skew with sign-off's parasitics of its routed database, whose trunk runs
on M4 to M7 rather than the estimate's M5.

The tree's repair
-----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Run a19
     - Run a18
   * - functional repair (``flow/cts_repair.tcl``)
     - 425 cells for slew and capacitance; setup from -218.9 ps (2,484
       endpoints) to -1.2 ps (1 endpoint, ``scan_out[14]``), 736 resized
       (692 to another threshold voltage), 15 buffers; 7,634 hold buffers,
       hold +10.0 ps; 1,141 s
     - setup -204.0 ps (2,269 endpoints) to -3.2 ps (``scan_out[14]``);
       403, 413 and 7,768 cells; 1,606 s
   * - shift-mode hold (``flow/cts_shift_hold.tcl``)
     - -48.8 ps, 36 failing endpoints, 50 hold buffers, then +10.0 ps, none
       failing; 160 s
     - -52.0 ps, 43 failing, 55 buffers, then +10.0 ps; 189 s

The tree stage wrote ``4_cts.odb`` at 12:02, 63 minutes after synthesis
started.

Global route
------------

The stage ran at 8 threads from 12:04 to 13:15 (4,229 s, peak 6.6 GB), with
the CI run ci42 beside it from 12:05 to 12:33. Figures from its log:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Run a19
     - Run a18
   * - pin access
     - 559
     - every pin with an access point
     - 507 s, the same
   * - global route
     - 564
     - no overflow after its extra iterations, 2.296 m of wire, 171,010
       nets (M2 41%, M3 42%, M4 36%, M5 23%, M6 29%, M7 3% of the
       resources)
     - 583 s, no overflow, 2.305 m
   * - slew and capacitance repair at a 20% slew margin
     - 249
     - 182 slew violations, 175 nets, 275 buffers, 27 resized
     - 422 s, 264 nets, 390 buffers
   * - setup repair (every failing endpoint, 50 ps margin, no last gasp)
     - with hold, 2,649
     - from -121.5 ps with 10,386 endpoints within the margin to -23.7 ps
       in its own count after 1,200 passes, 2,924 endpoints still within
       the margin; 129 buffers, 1,870 resized (1,616 to another threshold
       voltage), pins swapped on 54, 17 cloned. The worst endpoint stayed
       at -24.1 ps on the write pins of the buffer SRAMs for several
       hundred passes, then at ``u_tracker.credits_two_free``
     - from -144.3 ps (11,880 endpoints) to +29.5 ps after 1,200 passes,
       1,273 within the margin
   * - hold repair at a 10 ps margin
     - (in the above)
     - 555 endpoints, 810 hold buffers; the worst held at +6.0 ps on a
       buffer SRAM's ``wdata_in[4]`` for over 400 iterations
     - 710 endpoints, 1,058 hold buffers
   * - after the incremental routes, ``flow/grt_post.tcl``
     - 99
     - setup -70.0 ps (``u_cr_cw.out_ack[17]``), 1,822 endpoints failing,
       -34.7 ns in all; hold +8.6 ps, none failing; clk at the 28,529
       register clock pins from 305.0 to 344.9 ps (39.8 ps)
     - setup +8.4 ps, hold +10.0 ps, none failing

The repair's own count ends on estimates for the nets that it changed, which
the incremental route then lays: in run a18 that cost 21 ps, here 46 ps and
the failing endpoints' total went from 0.1 ns to 34.7 ns. The worst paths
after the route run from the counterclockwise cluster stop's data slot
(``u_cr_ccw.eject_dat``) through the inbound buffer's data ready and the
clockwise stop's grant, which selects each output lane
(``ring_stop.sv``: ``out_ack <= grant[2] ? inject_ack : ack_q``, with the
grant taking the data lane's ready late), into ``u_cr_cw.out_ack`` and
``u_tracker.answer_inject[0].injection.read_slot``.

A scratch session on the stage's database (a fresh global route rather than
the stage's incremental one, 8 threads, before the detailed route started)
read -83.4 ps on 273 failing endpoints (-4.8 ns), with the failing endpoints
in ``g_bank[3]`` (110, from ``stage5_from_entry[1]``), ``u_tracker`` (71),
``u_inbound_buffer`` (64) and ``u_outbound_staging`` (22): the miss is
spread over the block and moves with the route, rather than lying on one
path.

The detailed route was started on this database, although setup at global
route is 70 ps short: it gives the balanced tree's first routed figures, and
the swap round on the routed database now swaps every gate on the worst path
to each endpoint near failing to SLVT (commit e6f50a2), while the flow had put
about 6% of the cells in SLVT against the limit of 35%.

Detailed route
--------------

``make route`` ran at 8 threads from 13:29 to 16:28, alone on the machine
but for short scratch sessions during pin access.

.. list-table::
   :header-rows: 1

   * - Step
     - Run a19
     - Run a18
   * - iteration 0
     - 62,448 violations after 50 min 25 s, peak 42.4 GB
     - 60,472 after 45 min 10 s
   * - iterations 1, 2
     - 9,085 and 6,469 violations
     - 9,431 and 6,694
   * - iterations 3 to the end
     - 2 violations before the 7th stubborn-tiles iteration, then 0
     - 142, then 4, 3, 1, 1, 0
   * - router
     - 0 violations after 2 h 47 min 57 s, peak 43.1 GB; 1.970 m of signal
       wire (M2 350 mm, M3 611 mm, M4 456 mm, M5 265 mm, M6 259 mm, M7 29
       mm), 2,076,902 vias
     - 0 after 2 h 37 min 40 s, peak 42.8 GB; 1.981 m, 2,068,228 vias
   * - stage with filler
     - 2 h 58 min (peak 44.2 GB)
     - 2 h 52 min

The routed database has not been finished (``make pre-eco``), extracted by
sign-off, swapped or signed off in this run.

The routed tree
---------------

The routed database before the filler (``5_2_route.odb``) was extracted by
OpenRCX with the platform's rules (the flow's extractor, one extraction;
sign-off extracts each corner itself), and the clock tree check
(``scripts/check_clock_tree.tcl``, the script of ``make check-clock-tree``)
read it with each corner's libraries, in scratch sessions at 2 threads:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (limit 350 ps)
     - Skew (limit 80 ps)
     - Port registers from their mean (limit 30 ps)
   * - SS
     - 344 ps
     - 48 ps (296 to 344 ps)
     - 24 ps (mean 321 ps, worst ``u_gr_eb.out_dat[229]``)
   * - TT
     - 285 ps
     - 41 ps
     - 20 ps
   * - FF
     - 259 ps
     - 40 ps
     - 18 ps

Every item passes, and no net below the 1,550 clock gates drives more than
37 flops. Insertion at SS is 6 ps from its limit. These are not sign-off's
parasitics: run a18's routed tree read 89 ps of skew at SS with them, and no
OpenRCX figure of it was taken to compare the two extractors.

The layout picture ``route-a19.png`` is drawn by ``flow/draw.tcl`` from the
routed database with filler (``DRAW_DB``, ``DRAW_PNG``).
