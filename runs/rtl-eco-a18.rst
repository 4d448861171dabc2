Functional ECO of the inbound read room on run a18's routed database (rtl-eco-a18)
==================================================================================

The RTL of commit 8d86b2f counts an injection register granted into a ring
slot whose message the bridge takes as free for the inbound buffer's read.
Run a18 laid out the RTL before it (5e2cb2a), and a new layout run from
synthesis to sign-off takes longer than a session, so the change was made as
a functional ECO on run a18's routed database as the router left it
(``make pre-eco`` at commit f14ef51, copied into the ECO's base folder by
``make eco-base``). ``make rtl-eco`` runs the ECO's stages, and ``make swap``
and ``make final`` (``SWAP_FROM=rtl_eco``) finish it.

Finding the nets
----------------

Synthesis renames the combinational nets, so the ECO script names the nets of
the base netlist that carry the RTL's signals. ``scripts/eco_find_nets.py``
gives every register, input and SRAM output of the base netlist a random
value, evaluates its gates and a Yosys netlist of the RTL of 5e2cb2a with the
named wires kept, and lists the nets whose values equal each wire or its
inverse::

   python3 scripts/eco_find_nets.py --rtl <RTL of 5e2cb2a> --netlist build/flow/eco_base/final.v \
     u_inbound_buffer.read_open_to u_inbound_buffer.read_room_held u_inbound_buffer.queue_pressed \
     u_inbound_buffer.inflight_to u_inbound_buffer.inject_v u_inbound_buffer.grant

   u_inbound_buffer.read_open_to[0]: 2 nets equal _090484_ net33464; 4 inverted _090483_ net33602 _090485_ net32479
   u_inbound_buffer.read_room_held[0]: 1 nets equal _090445_; 1 inverted _090446_
   u_inbound_buffer.inflight_to[1]: 1 nets equal _090495_; 1 inverted _090520_
   u_inbound_buffer.grant[1]: 11 nets equal _054807_ net33780 ... _054808_ net30758; 22 inverted ...

A match under random values is not a proof: a net that ABC simplified with
the help of its loads can equal the wire on nearly every state. The first ECO
took ``_054807_`` as the counterclockwise stop's data grant, and sign-off's
equiv and rtl checks failed on 151 registers and 28 SRAM read inputs of the
inbound buffer. In the base, ``_054807_`` reaches the stop's ``out_dat``
multiplexers only through ``_054808_`` (``_054807_ AND _054806_``), so
``_054808_`` is the grant on every state and ``_054807_`` is not. Each net that
the ECO uses was then read in the netlist down to its gates, and the ECO
script checks the driver of each before it edits.

Two forms
---------

The first form added the term ``grant AND (exactly two entries reserved) AND
(no queue head pressing)`` to each direction's ``read_open_to`` with an AO31
on the stop's grant (8 cells). Sign-off's equiv and rtl checks passed on it,
but OpenSTA on the base's sign-off parasitics (the edited nets on their global
routes) read setup -145.5 ps at SS on 197 endpoints, against -34.6 ps on 23
for the base. The staging's data ready reaches the read decision through the
stop's grant and four more gates::

   Startpoint: u_cr_cw.eject_dat[15]$_DFF_P_
   Endpoint: u_inbound_buffer.slots_freed[0]$_SDFF_PN0_
    976.5 v _211379_/Y (NOR2x2_ASAP7_75t_SL)       the counterclockwise stop's ready
   1083.9 ^ _211643_/Y (AND2x2_ASAP7_75t_SL)        its data grant
   1117.8 ^ eco_rtl_1_open/Y (AO31x2_ASAP7_75t_L)
   1212.4 ^ place30667/Y (BUFx6f_ASAP7_75t_SL)      read_direction
   1478.1 data arrival, 1332.7 required, slack -145.5

The second form, which ``flow/rtl_eco.tcl`` now makes, splits each grant at
the ready: the grant into a taken slot without the ready joins the room terms,
and a copy of the gate that makes the ready selects at the last gate, an AO21
for ``read_open_to`` and an AOI21 for its inverse (13 cells, 6 loads moved).
On the same parasitics it reads -34.6 ps at SS on 48 endpoints: the base's own
worst endpoint (``u_gr_eb.out_dat[167]``) and inbound endpoints down to
-34.1 ps (``slots_freed[0]``). Sign-off's equiv check (against the synthesis
of the plain form) and rtl check (against the RTL of 8d86b2f) pass on it.

The RTL takes the same split: each cluster stop gives its data grant with the
slot held and with it taken, and the buffer decides the read for each outcome
of the two stops' readies. Sign-off's rtl check proved the netlist of the
first form equal to that RTL, so the two forms have the same cycles at the
ports. Placements of both forms from an empty build folder (build folders of
their own under ``/var/cache``, the placement stages as committed, ideal clocks) gave:

.. list-table::
   :header-rows: 1

   * - RTL form
     - Inbound endpoints among the 10 worst
     - Worst ring-clock endpoint
     - TNS with the SRAM write-clock bounds
   * - plain (the full grant in the room)
     - 9, worst ``slots_freed[1]`` at -62.4 ps
     - -107.1 ps (``scan_out[14]``)
     - -71.1 ns
   * - split at the ready (8d86b2f)
     - none
     - -131.4 ps (``g_bank[4].u_bank.sram_enable``)
     - -65.5 ns

Hold in shift mode
------------------

The closing ECO's shift round (``flow/eco.tcl``) then repaired hold with the
base's parasitics: -20.2 ps at SS on 12 endpoints before, +10.9 ps at SS and
+10.0 ps at FF after, with 262 hold buffers, and freed the wires of 938 nets.
Its functional round was left out: on the edited base its slew repair met
RSZ-0074 on 50 nets in turn, each costing a pass, and stopped at that limit,
with no pin over the slew or capacitance limit to repair.

Route of the changed nets
-------------------------

The route (``flow/eco_route.tcl`` with ``ECO_ROUTE=changed``, 8 threads)
kept the wires of every net that the ECO left alone and routed the rest from
their guides. Three times the router stopped with DRT-1231 on a scan pin of a
register that the ECO had not touched, and the script freed the wires of the
named net and started again; after the third the script stops, as written::

   [ERROR DRT-1231] Pin u_tracker.cluster\[7\].entry.line\[31\]$_DFF_P_/SE does not have access point
   ECO route ( 1025 s): the router stopped with DRT-1231, freed the wires of 1 more nets, attempt 2
   [ERROR DRT-1231] Pin g_bank\[1\].u_bank.history_slot\[2\].stored\[26\]$_DFF_P_/SE does not have access point
   ECO route ( 3376 s): the router stopped with DRT-1231, freed the wires of 1 more nets, attempt 3
   [ERROR DRT-1231] Pin g_bank\[0\].u_bank.stage5_line\[7\]$_DFF_P_/SI does not have access point
   Error: eco_route.tcl, 73 DRT-1231

The third attempt's first iteration took 41 min 30 s at a peak of 42.1 GB
and left 6,081 violations, and its second left 3,186 after 40 min 11 s; it
stopped 2 min 41 s into the third, 2 h 47 min after the start.
The closing ECO of run eco-a12 met the same stop on the same kind of pin,
which is why the closing ECO routes every signal net again
(``ECO_ROUTE=all``, 2 h 28 min at eco-a13). ``pin_access`` alone on the
ECO's database before the route (a scratch session, 4 threads) gives each of
the three pins a preferred access point; 5,000 of its 569,191 signal pins have
none, and the 40 that it listed are all SRAM pins. The cause within the
router was not found. The functional ECO's route stage now routes every
signal net again from its guides as well, which has not been run. No routed database of the current RTL exists, so the swap
round, the final stage and a sign-off run of the ECO were not run.

The swap round's open nets
--------------------------

Sign-off found 251 open nets on run a18's final database, 249 of them nets of
the 114 cells that the swap round swapped. In the swap session's database
(``eco/5_swap.odb``) all 346 signal pins of those cells lie on nets
without a wire, against none in the routed database it read: the resizer,
which needs the global router set up on a routed database, takes the wires of
every net of a cell that it swaps. ``flow/eco_swap.tcl`` now only decides and
lists the swaps, and ``flow/eco_swap_apply.py`` makes them on the routed
database with ``swapMaster`` and stops if a net of a swapped cell has no wire.
On run a18's list and routed database it kept the wires of all 249 nets; on
the swap session's database with the list reversed it stopped::

   ECO swap apply (    3 s): all 249 nets of the swapped cells keep their wires
   ECO swap apply: 249 nets of swapped cells have no wire: net40644 net40643 net53087 _000046_ _096092_ ...

The swap round also repeats its setup pass, with sign-off's parasitics read
again, while the pass reduces the failing endpoints, at most four times.
