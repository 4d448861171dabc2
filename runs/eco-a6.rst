Closing ECO on the routed database of route-a6 (eco-a6)
=======================================================

The flow repairs timing once, after the clock tree, on placement parasitics.
Sign-off of the routed database of run route-a6 (first frozen netlist) then
found setup at -153 ps at SS in func, hold at -35 ps at FF in func (547
endpoints) and -81 ps at FF in shift (668 endpoints, AHB into the ring
synchronizers), and 46 pins over the slew limit at SS, all at hold buffers
that drive their routed loads. ``flow/eco.tcl`` repairs the routed database
with sign-off's own parasitics, and ``make final`` now runs it between the
routed database and the final files.

Stage
-----

``make pre-eco`` finishes the routed database as the router left it into
``build/flow/pre_eco/``. Sign-off extracts it in a run of its own
(``signoff run signoff/bluebell_rb.toml -j 4 -D final=build/flow/pre_eco --only
parasitics``), which reads the files through the ``final`` entry of
``[vars]``. The ECO then runs in three sessions:

.. list-table::
   :header-rows: 1

   * - Session
     - Constraints
     - Work
   * - ``func``
     - ``constraints/func.sdc``
     - slew and capacitance, setup (every failing endpoint, 10 ps margin),
       hold (10 ps margin), slew and capacitance again
   * - ``shift``
     - ``constraints/shift.sdc``
     - hold (10 ps margin)
   * - ``route``
     - none
     - detailed route of the freed nets (8 threads), filler, supply
       connections

Shift hold has a session of its own because OpenSTA cannot drop the
functional SDC. Each repair session reads the SS and FF parasitics of sign-off
over estimates from the global routes, legalizes the new and resized cells with
every other cell locked, frees the wires of every net whose pins changed or
moved, and routes those nets globally. A cell that changed only its threshold
voltage keeps its wires. The second session reads a copy of the parasitics
without the nets that the first one freed, so that those keep their estimates.

Run on route-a6
---------------

The stage ran from commit 79c1f12 (a copy of ``flow/eco.tcl``) on the final
database of route-a6, with sign-off's SS and FF parasitics of it, 4 threads.
A sign-off run through the new ``final`` entry
(``signoff run signoff/bluebell_rb.toml -j 4 -D final=<route-a6 final folder>
--only parasitics``) passed in 832 s, and its SS SPEF equals the one of the
route-a6 sign-off but for the date line.

The functional session read the sign-off figures back within 4 ps. Its repair
then met every functional target in the session::

    ECO func: before: setup -153.5 ps at SS, 208.1 at FF; hold -18.4 ps at SS, -35.4 at FF; failing endpoints 2987 setup, 685 hold; pins over slew 58, over capacitance 0; 157965 instances
    [INFO RSZ-0038] Inserted 130 buffers in 98 nets.
        final |       2 |     484 |       91 |      0 |    46 |    +0.0% |   10.086 |  -103730.4 |        0.0 |      0 | u_gr_eb.out_dat\[73\]$_DFF_P_/D
    [INFO RSZ-0051] Resized 484 instances: 144 up, 0 up match, 0 down, 340 VT
    [INFO RSZ-0046] Found 1691 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 67 hold buffers.
    ECO func: after repair: setup 10.1 ps at SS, 220.3 at FF; hold 23.9 ps at SS, 10.0 at FF; failing endpoints 0 setup, 0 hold; pins over slew 0, over capacitance 0; 159860 instances
    ECO func ( 2146 s): 1897 cells added, 129 resized, 257 swapped to another threshold voltage, 3144 moved or reconnected, 2 removed; freed the wires of 7095 of 11322 changed nets

The tool line reads 67 hold buffers, but the repaired database holds 1,676 new
HB4xp67 cells named ``hold*``. The other 221 new cells are 130 buffers from the
slew repair (107 ``wire*`` and 23 ``load_slew*``) and 91 from the setup repair
(90 ``rebuffer*`` and one ``split*``). Legalization placed 2,307 cells with
146,164 locked, at most 18.9 um from where the repair put them. The session took 35 min 56 s with a peak of
7.6 GB.

.. list-table:: Functional round of eco-a6 (ps; failing endpoints in parentheses)
   :header-rows: 1

   * - Figure
     - Sign-off of route-a6
     - ECO session, read back
     - ECO session, after repair
   * - Setup, func, SS
     - -153.5 (2,987)
     - -153.5 (2,987)
     - +10.1 (0)
   * - Hold, func, SS
     - -21.7 (12)
     - -18.4
     - +23.9
   * - Hold, func, FF
     - -34.8 (547)
     - -35.4 (685 at SS and FF)
     - +10.0 (0)
   * - Hold, shift, FF
     - -80.7 (668)
     - not read in this session
     - -78.9 (18 at SS and FF), read by the shift session
   * - Pins over the slew limit
     - 46 at SS, 51 at FF
     - 58 at SS and FF
     - 0

The figures after repair come from sign-off's parasitics on the nets that the
repair left alone and from global-route estimates on the 11,322 that it
changed, before any of them was routed again. They are not sign-off figures.

The shift session read the repaired database with 8,924 freed nets left out of
the SPEF, and found 18 endpoints failing hold at up to -78.9 ps at FF. The
functional round's hold repair had therefore already mended most of the 668
shift endpoints that sign-off listed, since the scan paths into the SI pins are
timed in both modes. Hold repair added 23 cells in 321 s. The following slew
pass then met RSZ-0074 on 33 nets in turn, a whole pass each, and the session
was stopped at 581 s to free memory for the detailed route of the new netlist.
Slew and capacitance are now repaired in the functional round only.

Not run
-------

The shift round did not finish, so the route session, the final files and a
sign-off run of the repaired database were not run on this block. Whether the
shift round's hold buffers cost functional setup is not checked inside the
ECO, since that session reads only the shift constraints; sign-off will show
it. Paths through the SRAMs rest on their typical-only views and are
estimates.

Traps met on the way
--------------------

Each of these stopped a trial session, and the script now works around it.

* On a routed database the resizer builds its buffer trees from global routes.
  With the global router not set up in the session, ``repair_timing`` crashed
  (signal 11 in ``GlobalRouter::addDirtyNet`` for a pin swap, in
  ``getPinGridPositions`` for a rebuffer), with placement estimates as well.
  ``global_route`` on the routed database routes no net (``Routed nets: 0``)
  and takes the guides as routes, after which the repairs run.
* ``remove_fillers`` after the parasitics are read, and any net edited outside
  the resizer after that, stop the next repair with ``[ERROR EST-0104]
  inconsistent parasitics state``. The filler goes first, and the nets that an
  earlier round edited are left out of a copy of the SPEF rather than being
  estimated again.
* Some guides reach fewer pins than their net has, and the resizer stops on
  them: ``[ERROR RSZ-0074] Failed to build tree from global routes for pin
  ... found route to 1 pins, expected 2``. The net is set dont_touch, the
  command runs again, and the net is freed before the database is written.
* ``insert_buffer`` crashed with signal 8 in ``Opendp::legalCellPos`` until a
  detailed placement had run in the session, so the hold leftovers are mended
  after a legalization.
* OpenROAD reads a sourced script as it runs, so editing ``flow/eco.tcl``
  during a session breaks it: two functional rounds on route-a6 stopped after
  the repair, 31 and 33 minutes in, with ``wrong # args: extra words after
  "else" clause`` and ``[ERROR STA-0341] incomplete command at end of file``.
  Trials now run from a copy.
