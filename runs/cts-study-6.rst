Clock tree study 6
==================

Run route-a6 missed the clock tree limits once routed: its own check read
455 / 386 / 353 ps of insertion and 121 / 107 / 102 ps of skew at SS / TT / FF
with sign-off's parasitics, against 398 ps and 90 ps at SS on placement
parasitics. This study finds where that time goes and changes the tree at its
cause. Every trial tree was built by ``flow/cts_tree.tcl`` from a copy of
route-a6's ``3_place.odb`` at 4 threads. Each tree was read before repair in
two ways:

* on placement parasitics with clock wires as M5, as
  ``scripts/check_clock_tree.tcl`` reads it, from the tree stage's own report
  or the check;
* on global-route parasitics, after ``global_route -congestion_iterations 50``
  with the layer adjustment of ``flow/grt_pre.tcl``, and with every clk net
  that drives no register and spans more than 20 um routed on the clock layers
  M5 to M7 under a rule of double width and spacing (``create_ndr -spacing *2
  -width *2``). The trunk needs that rule and those layers from global route
  on, and the figures read this way assume them.

Stage reports walked the latest and earliest clock paths pin by pin. The trial
scripts, databases and logs stayed in a scratch folder. Commits 6ebd973,
1b1c76c and df0e016 hold the kept steps, and a fresh build of each committed
script gave the same latency by class at SS as its trial. Commit f748ac6 was a
fourth step, which global routing showed to be worse, and commit 646676c
reverts it.

Where the time goes
-------------------

The latest flop of route-a6, read on placement parasitics (the same tree
rebuilt from ``3_place.odb``) and with sign-off's SS parasitics of the routed
database. Times are the arrival at each input pin, midway between early and
late, in ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Placement
     - Routed
     - Net length (um, half perimeter)
   * - root buffer input, after the clock multiplexer
     - AO21x1
     - 27
     - 27
     - 4
   * - first branch buffer, at the centre
     - BUFx24
     - 72
     - 86
     - 88
   * - half buffer
     - BUFx24
     - 121
     - 136
     - 94
   * - quarter buffer
     - BUFx24
     - 166
     - 183
     - 76
   * - region buffer
     - BUFx24
     - 226
     - 245
     - 122
   * - tap
     - BUFx24
     - 279
     - 306
     - 144
   * - wide clock gate
     - ICGx4
     - 319
     - 351
     - 62
   * - buffer below the gate
     - BUFx24
     - 359
     - 401
     - 48
   * - flop ``g_bank[3].u_bank.read_group[0].stored[52]``
     - 
     - 400
     - 455
     - 56

On placement parasitics the path has nine cells of 25 to 38 ps each, 283 ps of
cell delay, and 116 ps of wire. Routing added 56 ps, mostly on two kinds of net.
The root net, 105 um long, ran 45 um on M2 and took 33 ps where the estimate
gave 16 ps. The region net, the gate net and the net of the buffer below the
gate each took about 10 ps more than estimated. The trunk, region and tap nets
of the routed database lay on these layers (share of length):

.. list-table::
   :header-rows: 1

   * - Nets
     - Length (um)
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - root and branch buffers
     - 1,543
     - 10%
     - 17%
     - 16%
     - 35%
     - 18%
     - 5%
   * - region buffers
     - 1,861
     - 12%
     - 29%
     - 36%
     - 17%
     - 6%
     - 0%
   * - taps
     - 1,966
     - 27%
     - 49%
     - 21%
     - 3%
     - 0%
     - 0%

The platform's wire model gives M2 to M4 20 to 46 ohm/um, against 19 on M5
and 12 on M6 and M7, so the nets that ran low were slower than the estimate on
M5 assumed. The second cause is the depth below the taps. A narrow gate and its buffer took
80 ps, and the wide gates had one stage more. The group buffer of an ungated
leaf drove a single leaf buffer 1 um away, at 16 ps for nothing but balance.

What changed
------------

1. **Clones instead of gate buffers** (commit 6ebd973). Every clock gate is
   cloned once for each part of its flops and drives its part directly. The
   flops of a gate are grouped by squares of 40 um and cut where the estimated
   loads come closest until no part exceeds 33 fF. Each gate or clone is an
   ICGx8DC at the median of its part, and the clones share the gate's enable
   and scan enable nets. The leaf buffers and the SRAM clock buffers hang on
   the taps, with no group or feeder buffer, so every flop is now one stage
   below its tap. The taps are cut by estimated load (90 fF) instead of by
   count, because a gate's clock pin takes 5.9 fF against 2.3 fF for a buffer.
2. **BUFx12f trunk** (commit 1b1c76c). The root and branch buffers are BUFx12f,
   which drive a branch of about 20 fF some 7 ps sooner at SS than a BUFx24.
   A part of 12 fF or less gets an ICGx4.
3. **Lighter parts and taps** (commit df0e016). Parts are cut at 28 fF and taps
   at 70 fF, and each region has a BUFx24 at its centre for every eight of its
   taps.
4. **Gates at the centre of their parts** (commit f748ac6, reverted). At the
   median, the gate of a part of 25 flops over 8 x 39 um sat 32 um from its
   farthest flop, which saw the worst flop clock slew of df0e016 on
   global-route parasitics (69 ps at SS, 61 ps at TT). Gates at the centres of
   their parts looked better on placement parasitics but worse on global-route
   parasitics (see the results), so the gates stay at the median.

The tree now has 980 clones beside the 379 gates (one to nine parts a gate,
three or four for most), of which 856 are ICGx8DC and 503 ICGx4, with 300 leaf
buffers, 16 SRAM buffers, 174 taps, 26 region buffers and 15 root and branch
buffers. Every flop is eight cells from the ``clk`` pin instead of nine.

Trials
------

.. list-table:: Latest flop and spread at SS, before repair (ps)
   :header-rows: 1

   * - Trial
     - Change
     - Placement parasitics
     - Global-route parasitics with the trunk rule
   * - a6
     - route-a6's tree
     - 400, 90
     - 394, 122
   * - h1
     - clones of up to 33 fF, leaves and SRAM buffers on the taps, taps cut
       by count (12 in a square of 40 um)
     - 393, 94
     - 
   * - h2
     - h1 with parts of up to 45 fF and taps cut by load, up to 60 fF
     - 376, 78
     - 
   * - h3
     - h1 with taps cut by load, up to 90 fF (commit 6ebd973)
     - 367, 69
     - 339, 77
   * - h4
     - h3 with a BUFx12f trunk and an ICGx4 on small parts (commit 1b1c76c)
     - 336, 60
     - 321, 77
   * - h5
     - h4 without the buffers at the halves
     - 359, 91
     - 325, 92
   * - h6
     - h4 with taps of up to 70 fF
     - 337, 62
     - 321, 78
   * - h7
     - h6 with parts of up to 28 fF
     - 349, 76
     - 311, 70
   * - h8
     - h7 with a region buffer for every eight taps (commit df0e016)
     - 342, 67
     - 291, 48
   * - h9
     - h8 with each region buffer at the centre of its taps
     - 382, 116
     - 
   * - h10
     - h8 with five taps a region buffer
     - 341, 66
     - 
   * - h11
     - h8 with each gate at the centre of its part (commit f748ac6, reverted)
     - 340, 64
     - 294, 53

In h1 the taps were cut by count, and up to 29 of them hung on one region
buffer: the latest tap input saw 196 ps of clock slew at SS. Without the
buffers at the halves (h5), the centre buffer drove 243 um to the quarters at
108 ps of slew, so that level stays even with the rule. In h9 the region
buffers at the centres of their taps lengthened the branch nets, as in study 5.

The two estimates disagree below the taps. Smaller parts (h7) read 12 ps later
than h6 on placement parasitics, which take every clock wire as M5, but 10 ps
sooner on global-route parasitics, where the gate nets lie on M2 and M3 and the
trunk nets carry the rule. The calibration below compares the second with
sign-off.

Calibration
-----------

The global-route reading was compared with sign-off on route-a6 itself. Its
``4_cts.odb`` routed globally with the settings of that run (clock nets on M2
to M7, no rule) read 470 ps for the latest flop and 149 ps of spread at SS,
against 455 ps and 121 ps with sign-off's parasitics of the routed database.
The same tree rebuilt from ``3_place.odb`` and routed globally with the trunk
rule and the clock layers M5 to M7 read 394 ps and 122 ps, so the rule alone
takes about 75 ps off that tree's latest flop on global-route parasitics.

Results
-------

``make check-clock-tree DB=...`` on the tree of commit df0e016, which the
script builds, before repair, on placement parasitics::

   ok    insertion delay 342 ps at SS, limit 350 ps (latest g_bank[6].u_bank.buffer_entry[1].row_group[0].stored[22]$_DFF_P_/CLK)
   ok    skew 67 ps at SS, limit 80 ps (from 275 ps at g_bank[7].u_bank.sram_enable$_SDFF_PN0_/CLK to the latest ...)
   ok    3616 port registers within 20 ps of their mean arrival 311 ps at SS, limit 30 ps (u_gr_wb.out_dat[122]$_DFF_P_/CLK)
   ok    0 of 1371 nets below 1361 clock gates drive more than 64 flops, the most 42 on u_tracker.core_inject\[0\]...

.. list-table:: Before and after, before repair
   :header-rows: 1

   * - Figure
     - route-a6's tree
     - commit df0e016
     - commit f748ac6
   * - Insertion, SS / TT / FF, placement parasitics (ps)
     - 400 / 333 / 299
     - 342 / 287 / 260
     - 340 / 285 / 258
   * - Skew, SS / TT / FF, placement parasitics (ps)
     - 90 / 76 / 70
     - 67 / 61 / 59
     - 64 / 58 / 56
   * - Port registers from their mean, SS / TT / FF (ps)
     - 27 / 25 / 24
     - 20 / 20 / 21
     - 23 / 22 / 21
   * - Worst flop and gate clock slew, SS, placement parasitics (ps)
     - 42, 79
     - 52, 80
     - 48, 65
   * - Latest flop and spread, global-route parasitics with the rule, SS / TT /
       FF (ps)
     - 394 and 122 / not read / not read
     - 291 and 48 / 242 and 50 / 210 and 45
     - 294 and 53 / 234 and 44 / not read
   * - Flop clock pins over 60 ps of slew, global route, SS / TT / FF
     - 29 (worst 119 ps) / not read / not read
     - 29 / 3 / 5 (worst 69 / 61 / 64 ps)
     - 40 / 17 / not read (worst 69 / 65 ps)
   * - Gate clock pins over 60 ps of slew, global route, SS / TT / FF
     - 0 / not read / not read
     - 18 / 0 / 0 (worst 65 / 59 / 59 ps)
     - 21 / 0 / not read (worst 64 / 56 ps)
   * - Shift-mode balance buffers after the AHB mux
     - 14
     - 10
     - 10

All columns were built from the same ``3_place.odb`` and checked the same way.
Route-a6's own repaired database read 398 ps, 90 ps and 27 ps at SS on
placement parasitics. Commit f748ac6 read better than df0e016 on placement
parasitics but worse on global-route parasitics, with 17 flop clock pins over
60 ps of slew at TT against 3, and its port registers lay 3 ps further from
their mean. It was reverted, and the script builds the tree of df0e016.

The nets that need the rule are the root net (``clkroot_out``), the branch
nets (``clktrunk_*_out``), the region nets (``clkregion_*_out``) and the tap
nets (``clktap_*_out``): every clk net from the root buffer down to the clock
gates, leaf buffers and SRAM buffers. With the rule on the 160 such nets over
20 um, their global routes lay on M5 and M6.

Timing repair
-------------

Timing before repair is about as before, as the table below shows. The worst
setup path of commit df0e016 at SS is new: an enable that now reaches the four
parts of ``u_outbound_staging.gen_slot[1].gen_group[3].u_gate`` through one
NOR2x1 with 62 fF and 768 ps of slew, which the design repair buffers.

``flow/cts_repair.tcl`` then ran on the trees of commits df0e016 and f748ac6 as
the flow runs it, in 24 and 22 minutes. On placement parasitics, over both
corners:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-a6's tree (run route-a6)
     - commit df0e016
     - commit f748ac6
   * - Worst setup slack before repair, failing endpoints
     - -212 ps, 1,424
     - -215 ps, 1,605
     - -207 ps, 1,461
   * - Worst hold slack before repair, failing endpoints
     - -68.4 ps, 2,878
     - -63.5 ps, 2,744
     - -63.7 ps, 2,505
   * - Worst setup slack after repair, failing endpoints
     - -0.3 ps, 1
     - -1.9 ps, 3 (-3.8 ps in total)
     - +0.4 ps, 0
   * - Worst hold slack after repair, failing endpoints
     - +9.4 ps, 0
     - +9.5 ps, 0
     - +9.6 ps, 0
   * - New cells
     - 6,745
     - 7,898
     - 7,199
   * - Changes of clock leaf along the scan chains after restitching
     - 2,127
     - 2,593
     - 2,593

The tree has more leaves (1,359 gate nets and 300 leaf nets), so the chains
change leaf more often, and hold repair needed 450 to 1,150 more buffers. On
the repaired database of commit f748ac6 the clock tree check at SS read 339 ps
of insertion, 64 ps of skew and the port registers within 23 ps, as before
repair.

Still open
----------

* The tree has not been routed. Its sign-off insertion and skew are estimated
  from global route alone, which read 14 ps later and 28 ps wider than sign-off
  on route-a6's tree.
* Three flop clock pins of the tree exceed 60 ps of slew at TT on global-route
  parasitics (worst 61.3 ps at
  ``g_bank[4].u_bank.buffer_entry[2].row_group[3].stored[7]``), against the
  limit of 60 ps. Moving the gates to the centres of their parts made it worse.
* Repair on the tree left three setup endpoints failing by up to 1.9 ps on
  placement parasitics.
* The port registers lie within 20 ps of their mean at SS on placement
  parasitics, against the limit of 30 ps, and routing added 6 ps to that figure
  on route-a6's tree.
* No equivalence, scan shift or sign-off run was made on a netlist with the
  clones.
