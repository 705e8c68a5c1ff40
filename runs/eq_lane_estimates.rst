eq_lane, placement parasitic estimates against extraction
=========================================================

Setup repair at placement and clock-tree synthesis times the lane on ``estimate_parasitics -placement``, with the wire RC of the platform's ``setRC.tcl`` (signal 2.07259E-03 kohm/um and 1.73072E-04 pF/um, clock 2.48603E-03 and 1.44812E-04). On run eq_lane 19 that estimate gave a worst setup slack of -0.248 ns after the clock tree, where the global-route estimate gave -1.945 ns and the extraction of the detailed routes -1.571 ns. The figures below take that gap apart on the run's own databases and give calibrated wire values.

Every figure is at the slow corner with the long-life derates, OCV and 0.25 ns of setup uncertainty, with propagated clocks, and with the slow and fast Liberty loaded as the flow loads them. The extraction is the run's ``5_2_eco_input.spef`` (slow RC rules), read as it stands, so its coupling capacitance counts as grounded.

Probe
-----

The probe is ``/var/cache/seward-eq/exp/s8/rc/probe.tcl``, run with OpenROAD 26Q2 at two threads from the run's worktree. It reads the kit, the database, ``setRC.tcl`` and the functional SDC without the flow library, and writes its reports to ``out/`` beside it. Each mode was run once:

.. list-table::
   :header-rows: 1

   * - mode
     - database
     - parasitics
   * - place, trials
     - 5_2_eco_input
     - placement estimate with ``setRC.tcl``, then with trial wire RC
   * - spef, stages
     - 5_2_eco_input
     - ``read_spef`` of the run's extraction
   * - cts
     - 4_cts
     - placement estimate, ``setRC.tcl`` and two trial sets
   * - grt, grt_layers, grt_spef
     - 5_1_grt
     - global-route estimate, ``setRC.tcl`` and a per-layer fit

The placement estimate of 4_cts gave the same worst slack and the same figures at the worst 300 endpoints as that of 5_2_eco_input to within 0.01 ns, so the comparisons on the routed database stand for what placement repair saw. Per net, the estimated parasitics (written with ``-spef_file``) and the extraction were compared for total capacitance, summed resistance and a wire-only Elmore delay from the driver to its slowest load. Routed length per layer and via counts came from a DEF of 5_2_eco_input, and the estimator's Steiner length is its wire capacitance over the set_wire_rc value. The Python scripts beside the probe (``nets.py``, ``fit.py``, ``layers.py``, ``ends.py``, ``stages.py``, ``growth.py``, ``grtnets.py``) do this arithmetic.

Wire RC per net
---------------

On signal nets the extracted capacitance per routed micron is within 3% of the set_wire_rc value. The missing capacitance is length: routes run 12% longer than the Steiner estimate on all signal nets, 16% on nets above 100 um and 26% on the nets of the 300 worst extracted paths. Clock nets are the opposite case. Their routes are on the whole no longer than the estimate, but they carry 11% more capacitance per micron than the clock value.

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - routed / Steiner length
     - extracted / estimated C
     - extracted C per routed um (fF)
     - extracted / estimated wire Elmore
   * - signal, all
     - 91,322
     - 1.122
     - 1.128
     - 0.174
     - 0.689
   * - signal, Steiner above 100 um or on the worst 300 paths
     - 14,209
     - 1.159
     - 1.189
     - 0.178
     - 0.659
   * - signal, on the worst 300 paths
     - 398
     - 1.260
     - 1.284
     - 0.176
     - 0.772
   * - clock, all
     - 3,437
     - 0.983
     - 1.093
     - 0.161
     - 0.695
   * - clock, trunk_2w2s
     - 68
     - 1.164
     - 0.951
     - 0.118
     - 0.523

Resistance runs the other way. A least-squares fit of the extracted resistance on routed length per layer and via count gives 0.44 ohm/um on Metal2 to Metal5, 0.69 ohm/um on Metal1 and 20 ohm per via, against 0.63 to 2.54 ohm/um on Metal2 to Metal5, 8.5 ohm/um on Metal1 and 2 ohm per via in ``setRC.tcl``. The placement estimate therefore puts more wire delay on long nets than the routes have, and the timing gap below is almost entirely cell delay into the extra capacitance. Over the 300 worst paths the stage-by-stage comparison gives +0.63 ns of data-path delay on average, of which wire delay is slightly negative.

The fitted capacitance per layer is 9.0E-05, 1.47E-04, 1.58E-04, 1.73E-04 and 1.64E-04 pF/um on Metal1 to Metal5 (all signal nets, about 0.5 fF per via). Metal5 carries nearly twice the 8.57E-05 of ``setRC.tcl``, and Metal2 and Metal3 about 13% less. These values matter only to the global-route estimate, because the placement estimate uses the set_wire_rc values alone.

Setup at the worst endpoints
----------------------------

The 300 worst endpoints of the extracted run (clock group clk, slack -1.571 to -0.275 ns) were looked up under each estimate. The gap is estimated minus extracted slack, per endpoint or for the worst slack of the set (WNS gap), so a positive gap is optimism. Trial f is the per-net fit above (signal nets above 100 um or on the worst paths, total resistance and capacitance per Steiner micron; all clock nets). Trial g is the same fit over the nets of the worst 300 paths only.

.. list-table::
   :header-rows: 1

   * - parasitics
     - WNS (ns)
     - WNS gap
     - mean gap, worst 10
     - mean gap, worst 300
     - largest gap, worst 300
     - mean gap, worst 1,000
     - TNS (ns)
     - failing endpoints
   * - placement, ``setRC.tcl``
     - -0.248
     - 1.323
     - 1.215
     - 0.659
     - 1.685
     - 0.446
     - -8.0
     - 85
   * - placement, trial f
     - -0.735
     - 0.836
     - 0.698
     - 0.220
     - 1.182
     - 0.024
     - -307.7
     - 1,268
   * - placement, trial g
     - -1.105
     - 0.466
     - 0.389
     - -0.060
     - 0.872
     - -0.235
     - -720.3
     - 1,641
   * - global route, ``setRC.tcl``
     - -1.946
     - -0.375
     - -0.088
     - -0.286
     - 0.319
     - -0.423
     - -808 or lower
     - 1,500 or more
   * - global route, per-layer fit
     - -1.625
     - -0.054
     - -0.095
     - -0.215
     - 0.190
     - -0.296
     - -599.0
     - 1,392
   * - extraction
     - -1.571
     - 0
     - 0
     - 0
     - 0
     - 0
     - -219.2
     - 798

Under the placement estimate 0.613 ns of the 0.659 ns mean gap is data arrival and 0.046 ns is required time, so the clock network contributes little. Trial f removes 0.49 ns of the 1.32 ns WNS gap and two thirds of the mean gap over the worst 300, and it matches the worst 1,000 endpoints on average. Trial g closes the worst endpoints further but reports twice as many failing endpoints as the extraction, which would send placement repair after paths that route well. Neither closes the worst endpoints, for the reason in the next section.

The worst endpoint of the extracted run, under each set::

   spef        u_pool.g_mult[0].u_mult.b_q[14]_reg/D (sg13g2_sdfrbpq_1)   11.2165   12.7873   -1.5709 (VIOLATED)
   place       u_pool.g_mult[0].u_mult.b_q[14]_reg/D (sg13g2_sdfrbpq_1)   11.2769   11.2533    0.0236 (MET)
   place_f     u_pool.g_mult[0].u_mult.b_q[14]_reg/D (sg13g2_sdfrbpq_1)   11.3150   11.8063   -0.4913 (VIOLATED)
   grt         u_pool.g_mult[0].u_mult.b_q[14]_reg/D (sg13g2_sdfrbpq_1)   11.1417   13.0871   -1.9455 (VIOLATED)

Nets that grow
--------------

The worst endpoints are set by a few hundred nets that the global router sends well away from their Steiner tree. Of the signal nets, 343 route more than twice their Steiner length and 1,001 route more than 200 um beyond it. Nets driven from the logic between the memory columns (below the top of the columns) are detoured five times as often as nets above them (1.25% against 0.24% of nets with a twofold detour of at least 100 um), and none of those driven from the west pin strips is. The detour is already in the global routes: on the 325 detoured nets the global-route estimate carries 34.4 pF against 16.8 pF placed and 41.9 pF extracted.

Many of these nets are driven by single-drive cells, and under extraction 166 of the 300 worst paths hold a stage above the 0.8 ns maximum transition, against none under the placement estimate. The flow's global-route electrical report already lists them::

   _071576_/B                              0.80    1.65   -0.85 (VIOLATED)
   _071575_/Y                              0.80    1.64   -0.84 (VIOLATED)
   _063392_/Y                              0.80    1.40   -0.60 (VIOLATED)
   _114882_/Y                              0.80    1.32   -0.52 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - driver
     - cell
     - HPWL (um)
     - routed (um), mostly on
     - wire C placed, global route, extracted (fF)
     - stage delay growth (ns)
   * - _071575_/Y
     - sg13g2_nand3_1
     - 61
     - 661, Metal3 and Metal5
     - 10.6, 117.0, 109.6
     - 1.215
   * - _063392_/Y
     - sg13g2_xnor2_1
     - 168
     - 655, Metal5 and Metal3
     - 29.1, 103.7, 122.3
     - 0.979
   * - _114882_/Y
     - sg13g2_a21oi_1
     - 296
     - 716, Metal5 and Metal4
     - 51.2, 99.7, 125.5
     - 0.805
   * - place36921/X
     - sg13g2_buf_1
     - 266
     - 1,024, Metal5
     - 46.1, 139.2, 182.9
     - 0.786
   * - _093673_/Y
     - sg13g2_nand3_1
     - 195
     - 373, Metal4 and Metal3
     - 33.8, 59.5, 70.8
     - 0.424
   * - place41401/X
     - sg13g2_buf_8
     - 685
     - 1,990, Metal5 and Metal4
     - 118.5, 275.8, 373.6
     - 0.273

Net _016395_ (driven by _071575_) joins two cells 60 um apart at x = 700 um and goes 300 um east to x = 1,001 um and back on Metal3 and Metal5. The net of place36921 lies on 11 of the worst 300 paths and _093673_/Y on 25. No uniform wire value can predict these detours, so the calibrated estimate keeps a residual at the worst endpoints.

Calibrated values
-----------------

For the placement estimate the per-net fit is:

.. code-block:: tcl

   set_wire_rc -signal -resistance 1.73E-03 -capacitance 2.06E-04
   set_wire_rc -clock -resistance 2.40E-03 -capacitance 1.58E-04

With it the estimate is still optimistic by 0.84 ns in WNS, by 0.70 ns on the mean of the ten worst endpoints and by 1.18 ns at most over the worst 300. A pre-route setup margin has to cover that residual. The fit over the worst-path nets alone (signal 2.32E-03 kohm/um and 2.22E-04 pF/um) leaves 0.47, 0.39 and 0.87 ns, at the cost of the pessimism on the bulk shown above.

For the global-route estimate the per-layer fit (resistance 6.91E-04 on Metal1 and 4.4E-04 kohm/um on Metal2 to Metal5, the capacitance above, 2.0E-02 kohm per via on Via1 to Via4) brings the worst slack from -1.946 to -1.625 ns against -1.571 ns extracted. It remains pessimistic by 0.2 to 0.3 ns on the mean.

Not checked
-----------

Only setup at the slow corner was compared, in the clk group. Hold, the fast corner, the asynchronous group and the typical corner were not. Sign-off reads the maximum RC as 1.12 times this extraction, which no figure here includes. The trials only retimed fixed netlists; placement repair was not run with the calibrated values, so its effect on area and on the detoured nets is not known. The extraction was taken at its word, and the Elmore comparison leaves out pin capacitance. The global-route figures come from 5_1_grt, which lacks the antenna diodes of 5_2_eco_input. The global-route run listed only 1,500 endpoints, so its TNS and failing count are bounds.
