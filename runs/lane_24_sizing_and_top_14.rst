Sizing stage on the routed lane (run eq_lane 24), and the top on its views (runs seward_eq 13 and 14)
======================================================================================================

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
