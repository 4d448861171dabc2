Hand-off views of route-a6
==========================

``make views`` and ``make views-check`` ran on the final database of run
route-a6 and sign-off's parasitics of that run, to try the scripts before A0
is routed. The database holds the first frozen netlist (commit 7039fd9), so
the figures below describe the views and the check, not A0::

   make views DB=.../flow/final/final.odb SPEF_DIR=.../signoff/a6/parasitics VIEWS=build/views/a6
   make views-check DB=.../flow/final/final.odb SPEF_DIR=.../signoff/a6/parasitics VIEWS=build/views/a6

Each timing model took 4.4 to 5.0 minutes and about 2.8 GB at 4 threads, and
the abstract and netlists half a minute. The second ``make views``, which
wrote the three models and both SDCs again, took 16 minutes.

Output loads
------------

The first models were written from the functional SDC without its input
drivers but with its 10 fF on every output. Their setup and hold arcs equalled
the flat timing without derates to 0.01 ps, but the clock-to-output arcs did
not::

   FAIL  SS clock-to-output: 3716 arcs within 66.19 ps of the flat timing without derates and external load, limit 5 ps (worst scan_out[6] rise, model 677.84 ps, flat 611.65 ps)

A model's output pin carries the capacitance of the port net inside the block,
and a timer adds it to the external load. At that capacitance alone the table
gave the flat arrival with 10 fF, because ``write_timing_model`` builds the
table on top of the arrival with the session's load. An SS model written with
the load set to 0 after the constraints was the same to the last digit, since
the timer had already used the load with the parasitics. The views' SDC files now
leave ``set_load`` out as well as ``set_driving_cell``, and the check times the
outputs again without a load after reading the parasitics once more.

.. list-table:: Clock-to-output of the SS model against the flat timing without derates (ps)
   :header-rows: 1

   * - Port
     - Flat, no load
     - Model with 10 fF in its session
     - Model without a load
   * - ``scan_out[6]`` rise
     - 611.65
     - 677.84
     - 611.65
   * - ``scan_out[11]`` rise
     - 664.35
     - 712.11
     - 664.35
   * - ``cr_cw_out_ack[5]`` rise
     - 485.38
     - 512.75
     - 485.38

Derates
-------

A model written in a session after ``unset_timing_derate``, with every port
delay at 0 and no clock uncertainty, was the same as the first model, so
``write_timing_model`` leaves out the derates, the uncertainty and the port
delays of its session. The check therefore judges the models against the flat
timing without derates and reports the gap to the derated timing apart.

Check
-----

With the loads left out, the check passed at every corner. Every setup, hold
and clock-to-output arc equalled the flat timing without derates to 0.01 ps::

   ok    SS setup: 3722 arcs within 0.00 ps of the flat timing without derates, limit 5 ps (worst ahb_haddr[6] rise, model -74.30 ps, flat -74.30 ps)
   ok    SS hold: 3722 arcs within 0.00 ps of the flat timing without derates, limit 5 ps (worst cr_ccw_in_dat[29] rise, model 261.63 ps, flat 261.63 ps)
   ok    SS clock-to-output: 3716 arcs within 0.00 ps of the flat timing without derates and external load, limit 5 ps (worst ahb_hrdata[30] fall, model 528.77 ps, flat 528.77 ps)
         SS clock-to-output at the external load, against the flat timing without derates, ps: ahb -1.74 (ahb_hrdata[1] rise), cr -15.27 (cr_ccw_out_req[41] fall), gr -6.72 (gr_eb_out_dat[81] fall), scan -54.61 (scan_out[6] fall)
         SS setup arcs below the derated setup, ps: ahb +29.27 (ahb_htrans[1] fall), cr +33.63 (cr_cw_in_dat[59] fall), gr +35.92 (gr_eb_in_req[61] rise), scan +32.11 (scan_in[14] fall)
         SS clock-to-output above the derated early arrival, which hides hold at the chip, ps: ahb +155.07 (ahb_hresp rise), cr +83.64 (cr_ccw_out_req[35] fall), gr +76.56 (gr_wb_out_req[59] fall), scan +41.68 (scan_out[13] rise)

The figures that the check reports without judging them are the models'
limits, and the integration notes give them for each corner as caveats. The
three flat sessions took 3.6 to 4.0 minutes each.

``make views-check-test`` wrote an SS model from ``constraints/func.sdc`` as it
stands, with ``BUFx2_ASAP7_75t_L`` on every input and 10 fF on every output.
The check failed on all three kinds of arc::

   FAIL  SS setup: 3722 arcs within 37.94 ps of the flat timing without derates, limit 5 ps (worst gr_eb_in_ack[17] rise, model -115.59 ps, flat -153.53 ps)
   FAIL  SS hold: 3722 arcs within 36.74 ps of the flat timing without derates, limit 5 ps (worst gr_eb_in_ack[17] rise, model 162.69 ps, flat 199.44 ps)
   FAIL  SS clock-to-output: 3716 arcs within 72.81 ps of the flat timing without derates and external load, limit 5 ps (worst scan_out[15] rise, model 714.88 ps, flat 642.07 ps)

The driver on ``clk`` moved the model's earliest insertion from 322.2 to
324.9 ps, and the one on ``hclk`` from 291.1 to 324.2 ps. The drivers on the
data inputs, which see the input nets' capacitance, moved the setup and hold
arcs of the ring inputs by up to 38 ps.

Not checked
-----------

The abstract, the GDS copy and the netlists were not checked against the
layout, no chip-level tool has read the abstract or the models, and the shift
SDC was not compared with anything. Neither CI nor ``make signoff`` runs the
views or their check. The setup arcs of
``rst_n``, ``hresetn`` and ``strap_stop_id`` are not compared, since their
constraints are ``set_max_delay`` bounds without a port delay.
