Sizing stage on the routed lane (run eq_lane 24), and the top on its views (runs seward_eq 13 and 14)
======================================================================================================

This record also covers run seward_eq 15, the top with the scan ports of lanes 2 and 3 moved to
the east edge of the band (last section).

Cause
-----

Sign-off of run eq_lane 23 read -1.530 ns of setup at the slow corner and 233 pins over the
transition limit. Its worst path runs from u_inverter.hold_valid_reg to the enable of a copied
clock gate, through a chain of seven sg13g2_buf_1 that the repair stage inserted (sign-off's
report, func mode, slow corner)::

     3   38.1875    0.2486    0.3474    6.2398 ^ fanout50441/X (sg13g2_buf_1)
     1  348.1983    2.2000    1.6860    7.9258 ^ wire50448/X (sg13g2_buf_1)
     2   60.0457    0.3926    1.1749    9.1007 ^ wire50447/X (sg13g2_buf_1)
     ...
                    0.4439    0.0016   11.7391 ^ u_inverter.u_a_gate.u_gate_copy_13/GATE (sg13g2_slgcp_1)
                                       -1.5299   slack (VIOLATED)

The flow's own final stage sees the same net (wire50448/X at 0.311 pF and 1.97 ns of slew, 172
electrical pins in all), so the miss is not one of extraction. The repair stage sizes the
buffers that it inserts on placement estimates, because their nets have no extracted load, and
detailed routing then lays some of those nets around congestion at more length than estimated.

Estimate before the run
-----------------------

In OpenROAD, on sign-off's own database and slow-corner SPEF of run 23, each driver of a net
over the transition or capacitance limit was given the next larger size of its function with
replace_cell, three times, with the parasitics unchanged (timing only, nothing placed or
routed). WNS went from -1.530 to -1.178 ns, TNS from -132.4 to -120.0 ns, and the pins over the
limits from 234 to 142 lines of the report. Of 82 such drivers, 31 had a larger size; the others
are cells whose function has only one size in the kit (sg13g2_nand3_1, sg13g2_o21ai_1,
sg13g2_xor2_1, sg13g2_xnor2_1, sg13g2_dlygate4sd3_1) or the largest flip-flop. With sizing alone
the worst path became the multiplier operand path from u_inverter.d1_value[11]_reg into
u_pool.g_mult[3].u_mult.b_q[10]_reg, whose capture clock arrives 1.39 ns before its launch
clock (3.261 ns against 1.871 ns). On the same data, 429 endpoints stayed below zero: 137 in
u_pool's multipliers, 95 in u_detector's stream rows, 58 in u_tracker's error registers, and the
rest in u_inverter.

The change
----------

A new stage, flow/lib/eco_size.tcl (``make eco-size``, commit 940eda5), runs after the repair
stage and before the final stage. It extracts the repaired database again. Then, against the
data transition limit less 15%, it gives each driver of a violating net the next larger size of
its function, in up to four rounds. It repairs setup by sizing alone (``repair_timing -sequence
sizeup``, 0.05 ns margin) and hold with a 0.05 ns margin. It legalizes the new and resized cells
with all other cells locked, and routes again only the nets of new, resized or moved cells, the
signal nets on block and macro pins, and the trunk nets. The diode round of the repair stage
follows the detailed route.

Run eq_lane 24 is that stage on the repair stage's database of run eq_lane 23 (commit 940eda5,
8 threads); every stage before it is run 23's.

Sizing stage log::

   sizing round 1: 372 pins over the tightened limits, 113 drivers, 51 resized
   sizing round 2: 183 pins over the tightened limits, 72 drivers, 9 resized
   sizing round 3: 173 pins over the tightened limits, 70 drivers, 3 resized
   sizing round 4: 169 pins over the tightened limits, 67 drivers, 0 resized
   [INFO RSZ-0051] Resized 67 instances: 67 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 27 hold buffers.
   sizing ECO: 1748 nets to route again, 93770 cells kept in place
   routing violations: 0, antenna violations: 2
   cells after the sizing ECO: 93934, area 1368892 um2

Extraction 91 s, sizing stage 2,121 s, final stage 303 s.

Result, lane
------------

.. list-table::
   :header-rows: 1

   * - slow corner unless noted
     - run eq_lane 23
     - run eq_lane 24 (sizing stage)
   * - flow's final stage, setup WNS / TNS
     - -0.893 / -43.3 ns
     - -0.769 / -18.7 ns
   * - flow's final stage, hold slow / fast
     - +0.026 / -0.062 ns
     - +0.189 / +0.044 ns
   * - flow's final stage, electrical pins (slew, capacitance, fanout)
     - 172
     - 102
   * - sign-off, setup WNS (func), endpoints below zero, TNS
     - -1.530 ns, 450 of 15,853, -132.4 ns
     - -1.116 ns, 273 of 15,853, -73.0 ns
   * - sign-off, hold (worst over modes and corners)
     - -0.030 ns fast
     - +0.025 ns fast
   * - sign-off, transition pins slow / typical / fast
     - 233 / 51 / 22
     - 139 / 30 / 10
   * - sign-off, capacitance pins
     - 1 (348 fF)
     - 0
   * - antenna nets
     - 4 (memory inputs)
     - 2 (test enables of two copied clock gates, ratios 248 and 249 against 200)
   * - routing markers
     - 0
     - 0
   * - cells / cell area
     - 93,881 / 1,367,446 um2
     - 93,934 / 1,368,892 um2

The memory inputs' antenna nets routed clean once their wires were taken away and routed again.
The two that are left are test-enable nets of copied clock gates: sign-off reads net48841 at
u_inverter.u_a_gate.u_gate_copy_14/SCE and net48837 at u_inverter.u_a_gate.u_gate_copy_1/SCE, on
Metal3.

Sign-off's worst path is now the multiplier operand path that the estimate found::

   -1.1158 u_inverter.d1_value[18]_reg -> u_pool.g_mult[3].u_mult.b_q[10]_reg
   -0.9617 u_inverter.d1_value[6]_reg  -> u_pool.g_mult[3].u_mult.a_q[12]_reg
   -0.9285 u_pool.g_mult[4].u_mult.b_q[9]_reg -> u_pool.g_mult[4].u_mult.product[29]_reg

These are data paths with the clock skew against them, which sizing does not reach. Their
causes, the lane's clock structure and the RTL's multiplier and inverter paths, are not changed
by this run.

Own checks on run eq_lane 24: scan flush PASS (3 chains, 7,588 scan flops, 2,630 shift cycles);
long-life set-up read-back PASS; ``make clock-report`` slow corner 1.454 / 2.441 / 3.068 ns
(min / mean / max over 7,592 registers), fast 0.679 / 1.104 / 1.416 ns; trunk report FAIL with 33
items (36 on run 23), all short pieces on Metal3 and Metal2 off the pins of H-tree nets;
scripts/die_outline.py 50.6% of the core.

The lane's whole sign-off run on run 24 (``signoff run signoff/eq_lane.toml --record``, commit
940eda5) says SIGNOFF OPEN: 25 checks pass, DRC with the extra rules (3,964 s), LVS, IR drop,
gatesim, mutants and rtl among them, and antenna, slack and electrical are open, each in
signoff/pending. It wrote the lane's rows of runs/signoff.csv.

Top
---

Run seward_eq 13 is the top of commit 6d23706 laid out again on the views of run eq_lane 23, so
that its database holds the LEF of the lane that its GDS merges (run 12's held run 22's, and
sign-off's macros check failed on it). It was overtaken by run 24 before its sign-off and is
kept only as a figure: final stage -0.096 ns setup, hold +0.124 / +0.047 ns, 33,166 cells,
562,390 um2, 18 electrical pins, 1 antenna net.

Run seward_eq 14 is the top of commit 62b9cec on the views of run eq_lane 24, with the sizing
stage. Its first start reused the placement of run 13, because the global placement and
placement stamps did not hash the lane's views although their repairs read the lane's timing;
the stamps were corrected (commit 62b9cec) and the run was started again from global placement.

Stage times (s): global placement 216, placement 103, clock tree 330, global route 140, detailed
route 1,518, extraction 33, repair stage 953, extraction 24, sizing stage 777, final 104, GDS 23.
The sizing stage resized 15 drivers in its first round (47 pins over the tightened limits),
none in its second, and inserted 3 hold buffers.

.. list-table::
   :header-rows: 1

   * - slow corner unless noted
     - run seward_eq 12
     - run seward_eq 14
   * - flow's final stage, setup / hold slow / hold fast
     - -0.078 / -0.010 / +0.011 ns
     - -0.013 / +0.084 / +0.052 ns
   * - sign-off setup (func)
     - -0.092 ns (fft_valid to u_ingress.discards[4]_reg/D)
     - met apart from the output below
   * - sign-off output setup (func)
     - -0.058 ns (scan_out[9])
     - -0.043 ns (scan_out[9], 1 of 197 outputs)
   * - sign-off hold, worst over modes and corners
     - met
     - +0.075 ns
   * - sign-off transition pins slow / typical / fast
     - 27 / 8 / 4
     - 15 / 4 / 0
   * - antenna nets
     - 0
     - 0
   * - cells / cell area
     - 33,140 / 562,239 um2
     - 33,117 / 563,083 um2
   * - sign-off macros check
     - FAIL (lane LEF of run 22)
     - PASS

Its whole sign-off run (``signoff run signoff/seward_eq.toml --record``, 1,747 s) says SIGNOFF OPEN:
27 checks pass, macros, antenna, DRC (main rules, lanes as black boxes), LVS, IR drop, gatesim,
mutants and goals among them; open are slack, electrical and levels (the lane's OPEN). It wrote
the top's rows of runs/signoff.csv.

The output that misses, from sign-off's report::

     1   18.6389    0.0376    0.2710    1.0696 ^ clock_drop_3/X (sg13g2_buf_16)
     1   20.1624    0.1361    4.3475    5.4183 ^ u_lane3/scan_out[0] (eq_lane)
     1   96.5310    0.0968    0.2198    5.6381 ^ place24929/X (sg13g2_buf_8)
     ... eight sg13g2_buf_16 westwards along the band ...
     1   22.7407    0.0307    0.1107    8.0146 ^ output27104/X (sg13g2_buf_16)
                    0.0307    0.0014    8.0159 ^ scan_out[9] (out)
                                       -0.0426   slack (VIOLATED)

The scan pins stood on the west edge of the band (scan_out[9] at 1.0, 2,682.76 um), and lane 3
is the easternmost lane, so the chain's end crossed 5.5 mm of the band: 2.6 ns of the top's wire
after the lane's 4.35 ns clock-to-output.

Own checks on runs seward_eq 14 and eq_lane 24: scan flush PASS (16 chains, 2,630 shift cycles);
``make xprop`` PASS; long-life read-back PASS; ``make clock-report`` slow corner clk 0.933 /
2.522 / 2.731 ns, hclk 1.847 / 1.928 / 2.097 ns; trunk report FAIL with 21 items; flat timing
FAIL: func slow setup -0.737 ns (TNS -63.6 ns) on lane 0's own multiplier operand path, hold met
flat at every corner (+0.065 ns worst, fast), scan_out[9] +0.099 ns flat.

Trunk report excerpts (``scripts/trunk_report.py`` on the final databases; both fail)::

   eq_lane, run 24 (33 failures, 36 on run 23):
   FAIL: clock_h00011_1_net: 5.7 um on Metal2 away from its pins
   FAIL: clock_h00100_1_net: 10.8 um on Metal3 away from its pins
   FAIL: clock_h0010_1_net: 26.2 um on Metal2 away from its pins
   trunk report: 33 failures

   seward_eq, run 14 (21 failures):
   FAIL: clock_branch_0_net: 9.3 um on Metal3 away from its pins
   FAIL: clock_branch_2_net: 463.4 um on Metal3 away from its pins
   FAIL: clock_branch_2_net: 187.4 um on Metal1 away from its pins
   FAIL: clock_root_net: 11.2 um on Metal3 away from its pins
   trunk report: 21 failures

The top's clock_branch_2_net leaves Metal4 and Metal5 for 463 um on Metal3 and 187 um on Metal1.
Both repair stages on the routed database take the trunk nets' wires away and route them again
whole. On run seward_eq 15 (last section) the report finds 1 item on the routed database before
them, 14 after the repair stage and 16 after the sizing stage.

Top with the eastern lanes' scan ports on the east edge (run seward_eq 15)
---------------------------------------------------------------------------

The scan ports of chains 6 to 11 (lanes 2 and 3) moved from the west edge of the band to its
east edge, on Metal3 at the same pitch, south to north from 20 um above the band's south edge
(commit c69446b: flow/seward_eq/pin_order.tcl, flow/seward_eq/pins.tcl and the floorplan check,
which passed on the placed database). Run seward_eq 15 is that flow on the views of run eq_lane
24, at 8 threads, built in a folder of its own while run 14 was signed off. Stage times (s):
global placement 150, placement 75, clock tree 266, global route 138 (overflow 44), detailed
route 1,472, extraction 34, repair stage 847, extraction 28, sizing stage 1,583, final 170, GDS
33.

.. list-table::
   :header-rows: 1

   * - slow corner unless noted
     - run seward_eq 14
     - run seward_eq 15
   * - global route, after its setup repair
     - -0.058 ns
     - +0.156 ns
   * - flow's final stage, setup / hold slow / hold fast
     - -0.013 / +0.084 / +0.052 ns
     - +0.412 / +0.052 / +0.049 ns
   * - flow's final stage, electrical pins
     - 4
     - 2
   * - sign-off setup, worst over modes and corners
     - -0.043 ns (scan_out[9])
     - +0.208 ns
   * - sign-off hold, worst over modes and corners
     - +0.075 ns
     - +0.072 ns
   * - antenna nets, routing markers
     - 0, 0
     - 0, 0
   * - cells / cell area
     - 33,117 / 563,083 um2
     - 33,051 / 559,389 um2

The first whole sign-off run on run 15 found nothing failing under the top's slack row of
signoff/pending and failed the check for that reason, so the row was removed (commit after
c69446b) and the run was started again.

The trunk report on run 15 fails with 16 items, against 1 on the routed database before the
repair stage (5_route.odb) and 14 after it (5_eco.odb): the trunk pieces off Metal4 and Metal5
come from the repair stages' reroute of the trunk nets. ``make clock-report`` slow corner: clk
0.921 / 2.455 / 2.654 ns, hclk 1.648 / 1.794 / 1.864 ns.

Own checks on runs seward_eq 15 and eq_lane 24: scan flush PASS (16 chains, 34,709 scan flops,
2,630 shift cycles; the Verilator build took 2,045 s); long-life read-back PASS; flat timing FAIL
only on func setup at the slow corner, -0.737 ns (TNS -63.6 ns) on lane 0's own multiplier
operand path, with hold met flat at every corner (+0.065 ns worst) and shift met.

Its whole sign-off run (``signoff run signoff/seward_eq.toml --record``, 2,121 s) says SIGNOFF
OPEN: 28 checks pass, slack, antenna, macros, DRC (main rules, lanes as black boxes), LVS, IR
drop, gatesim, mutants and goals among them; open are electrical (10 / 2 / 2 transition pins at
the slow / typical / fast corner, worst _20858_/A0 at 1.188 ns on a net that a sg13g2_buf_16
drives) and levels (the lane's OPEN). It wrote the top's rows of runs/signoff.csv.
