Run route-a10: the RTL frozen at daeb463, global route with repair
==================================================================

Run route-a10 takes the RTL frozen at commit daeb463 from an empty build
folder through the flow of commit 5e4129a: that of route-a9 with timing
repair on the global route's parasitics (commit d238acc) and the clock trunk
allowed on M4 (commit 5e4129a). It ran at 4 threads up to the tree and 8 threads
from global route on.

Placement and tree
------------------

Synthesis, placement, the tree and its repair are those of route-a9, with the
same figures (``runs/route-a9.rst``): 146,306 cells, 49.5% of the L-shaped
core, 1,875 edges of overflow in the first global-route pass at placement,
-82 ps worst with ideal clocks; the tree's repair met setup (+0.5 ps) and hold
(+9.6 ps) on placement parasitics, and shift-mode hold repair added 141 cells.

Global route
------------

With the clock nets that drive no register on M5 to M7, as in route-a8 and
route-a9, the global route had not converged after 34 of its 50 extra
iterations, about 50 minutes; at two minutes an iteration it would have ended
after the session, as route-a9's did. The placement's first pass puts 836 of
its 1,866 units of horizontal overflow in one 20 um square, x 300 to 320 and
y 80 to 100: the buffer SRAM column (x 300 to 308.4), whose macros block M1
to M4, with the grid's M6 rows doubled over it. In the tree's database 993
nets cross the column between y 40 and 176, 336 of them with every pin
between y 76 and 104, beside one macro, where M6 is the only horizontal layer;
351 of the 993 have their first pin in the eastbound stop and 134 in the
westbound stop, and the westbound input pins sit at y 70 to 124 on the east
edge. M6 is also the only horizontal layer of
the clock range M5 to M7, so every clock net that crosses the column needs
its double-width tracks there.

A global route of the same database without timing loaded (so with no net
taken as a clock net) converged after 15 extra iterations in 11 minutes. The
flow's clock range now includes M4 (20 ohm/um, as M5; M2 and M3 are 46 and
36), which gives the clock nets a horizontal layer in the column's gaps and
everywhere else.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Figures
   * - pin access, 8 threads
     - 589
     -
   * - global route, clock range M4 to M7
     - 690
     - no overflow after 13 extra iterations, 2.32 m of wire
   * - timing on its parasitics, before repair
     -
     - setup -102.6 ps, 1,499 failing endpoints
   * - slew and capacitance repair
     - 242
     - 177 nets, 201 buffers, 113 resized
   * - setup repair, worst 5% of the failing endpoints, then hold at 10 ps
     - 1,474
     - setup -6.7 ps in the repair's own count (144 buffers, 723 resized, 572
       of them to another threshold voltage); hold on 343 endpoints, 411
       buffers
   * - after the incremental routes, ``flow/grt_post.tcl``
     - 103
     - setup -55.1 ps, 208 failing endpoints, TNS -4.1 ns; hold +10.0 ps,
       none failing

Route-a8's global route, with no repair there, read -302 ps. The worst
endpoints after repair are a tracker's injection slot values
(``u_tracker.core_inject[1].injection.slots[1].value[42]``, -55.1 ps).

A variant with the east edge's global pins spread over y 36 to 178 instead
of 70 to 178 (so that some of them face the lowest macro and the free band
below the column) was taken through the same stages: its first pass at
placement overflowed on 1,641 edges instead of 1,875, and its global route
converged after 11 extra iterations in 10 minutes instead of 13 in 11.5. The
gain is small, and the pins stay where the specification places them.

Detailed route
--------------

The detailed route ran at 8 threads with nothing else large on the machine
but one CI run on a clean clone (which passed). Its pin access took 10 min
42 s; its first iteration took 60 min 38 s and left 71,640 violations, with a
peak of 42.2 GB of the machine's 48::

   [INFO DRT-0199]   Number of violations = 71640.
   [INFO DRT-0267] cpu time = 07:42:04, elapsed time = 01:00:38, memory = 38945.73 (MB), peak = 42192.66 (MB)
   [INFO DRT-0199]   Number of violations = 14137.
   [INFO DRT-0267] cpu time = 08:37:22, elapsed time = 01:07:48, memory = 38691.65 (MB), peak = 42722.57 (MB)

The second iteration took 67 min 48 s and left 14,137 (route-a6: 10,137 after
42.3 minutes). The third had reached 60% of its work with 12,012 violations
after 32 minutes (2 h 52 min into the route, 3 h 15 min with its pin
access) when the session's time for runs ended, so this route's convergence
and its total time are not known. At this pace the detailed route alone takes
more than three hours, against 1 h 58 min for route-a6.

Route-a6's first iteration left 54,343 in 36.5 minutes, and that route
converged in six iterations and 1 h 58 min (``runs/route-study.rst``); this
netlist has 12% more cells after synthesis (146,306 against 131,007) and 11%
more global-route wire (2.32 m against 2.09 m).
