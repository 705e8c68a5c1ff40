Lane run 22 without sg13g2_buf_1 in the repair stage, and run 21 repeated
=========================================================================

Run eq_lane 22 is the lane flow of commit 5549aad at 8 threads, on a new build machine (15 cores
of an older server processor) where the build folder had been lost again. Its synthesis,
floorplan, placement, clock tree, global route and detailed route are those of run eq_lane 21 to
the last figure (clock stage -0.389 / -3.92 ns, hold +0.047 ns, 92,512 cells; global route
-2.175 / -177.5 ns; routed, before the repair stage, -1.003 ns with hold -0.383 ns slow and
-0.221 ns fast). The only change is in the repair stage: sg13g2_buf_1 was left out of both
design repairs, since on run 21 the first one had strung seven of them along a copied clock
gate's enable (sign-off's worst path, -1.530 ns).

Stage times on this machine (s): synthesis 102, floorplan 11, global placement 287, placement
675, clock tree 1,294, global route 1,184, detailed route 4,498, extraction for the repair stage
124, repair stage 3,153, final 272. Each stage took 2.2 to 2.9 times as long as on the machine of
run 21.

Result
------

.. list-table::
   :header-rows: 1

   * - slow corner unless noted, flow's final stage (extracted)
     - run eq_lane 21 (buf_1 allowed)
     - run eq_lane 22 (buf_1 left out)
   * - setup WNS / TNS
     - -0.893 / -43.3 ns
     - -2.650 / -226.5 ns
   * - hold, slow / fast
     - +0.026 / -0.062 ns
     - +0.098 / -0.034 ns
   * - cells / cell area
     - 93,881 / 1,367,446 um2
     - 93,854 / 1,367,406 um2
   * - antenna nets after the repair stage
     - 4
     - 3
   * - routing markers
     - 0
     - 0

The change made setup worse. The buffer chain on the copied gate's enable is gone, but the new
worst path runs from u_inverter.d1_value[6]_reg into u_pool.g_mult[3].u_mult.b_q[13]_reg through
a sg13g2_o21ai_1 on a net of 0.148 pF::

     3    0.151    0.412    0.713    3.872 v u_inverter.d1_value[6]_reg/Q (sg13g2_sdfrbpq_2)
   ...
     1    0.148    2.196    1.857    6.108 ^ _091377_/Y (sg13g2_o21ai_1)
     1    0.012    0.355    0.586    6.695 v _091379_/Y (sg13g2_a21oi_2)
   ...
                   0.198    0.096   12.623 v u_pool.g_mult[3].u_mult.b_q[13]_reg/D (sg13g2_sdfrbpq_2)

In the repair stage's input the net (_035387_) has one load, _091379_, a sg13g2_a21oi_1 140 um
north of its driver. The setup repair sized that load up to sg13g2_a21oi_2 and legalization moved
it by 1.4 um, so the net's pins changed and its wires were taken away and routed again. The new
route is far longer than the 140 um between the pins (0.148 pF), and neither the setup repair,
which saw the net without parasitics, nor the second design repair, which judged only the changed
nets on placement estimates, buffered it. Without sg13g2_buf_1 the first design repair took other
buffers and changed other nets, so the set of rerouted nets, and the detours among them, differ
from run 21's.

The cause lies in rerouting changed nets through a routed, congested lane, not in the choice of
buffer, so the repair stage takes sg13g2_buf_1 back (commit 58e200b) and run 21's repair stage is
repeated on the same routed database.

Run 21 repeated (run eq_lane 23)
--------------------------------

Run eq_lane 23 is the repair stage of commit 58e200b (that of run 21) on the same routed lane. Its
repair stage took 3,180 s and its final stage 306 s on this machine, and every figure of the
flow equals run 21's: 93,881 cells and 1,367,446 um2 after the repair stage, 4 antenna nets,
final stage -0.893 ns and TNS -43.3 ns at the slow corner, hold +0.026 ns slow and -0.062 ns
fast. The flow repeats exactly at 8 threads across the two machines, from synthesis to the final
stage.

Own checks on run 23:

- ``make scan-flush``: 3 chains of 2,529, 2,529 and 2,530 flops (7,588 scan flops), SCAN FLUSH
  PASS in 2,630 shift cycles;
- ``make check-longlife``: every derate and transition limit in force in both modes at both
  corners;
- ``make clock-report``: 1.457 / 2.442 / 3.050 ns at the slow corner and 0.683 / 1.104 /
  1.427 ns at the fast corner (min / mean / max register arrival), as on run 21;
- ``scripts/trunk_report.py``: 36 failures, as on run 21;
- ``scripts/die_outline.py``: the routed lane fills 50.6% of its core of 1,487.52 x 2,615.76 um,
  within the 52% that the outline was sized for.

``signoff run signoff/eq_lane.toml -j 7 --record`` on run 23 says SIGNOFF OPEN: 25 checks pass,
among them DRC with the extra rules (4,734 s), LVS, IR drop, gatesim and mutants, and slack,
electrical and antenna are open with the figures of run 21 (setup -1.530 ns, 450 endpoints; hold
-0.030 ns fast; 233 transition pins at the slow corner; 4 antenna nets). It wrote the lane's rows
of runs/signoff.csv.

Top run 12
----------

Run seward_eq 12 is the top of commit 58e200b at 8 threads. Its synthesis, floorplan and every
stage up to the repair stage read the lane views of run eq_lane 22, since the lane was being
repaired again while the top ran, and its final stage and GDS read those of run 23. Both lanes
have the same outline, pins and clock tree, and differ only in their repair stages.

Stage times (s): synthesis 26, floorplan 7, global placement 187, placement 88, clock tree 371,
global route 199, detailed route 1,756, repair stage 1,068, final 112, GDS 23.

.. list-table::
   :header-rows: 1

   * - slow corner unless noted
     - run seward_eq 11
     - run seward_eq 12
   * - placement, WNS / TNS
     - not recorded
     - +0.071 / 0 ns
   * - clock stage, WNS / TNS
     - not recorded
     - -1.175 / -2.98 ns
   * - global route, WNS / TNS, hold
     - not recorded
     - -1.057 / -5.28 ns, hold -0.079 ns
   * - routed, before the repair stage
     - not recorded
     - setup -0.128 ns, hold -0.111 ns fast on clk and -0.037 ns on hclk
   * - final stage, setup WNS / TNS
     - -0.096 / -0.096 ns
     - -0.078 / -0.078 ns
   * - final stage, hold slow / fast
     - +0.124 / +0.047 ns
     - -0.010 / +0.011 ns
   * - cells / cell area
     - 33,166 / 562,390 um2
     - 33,140 / 562,239 um2
   * - routing markers / antenna nets after the repair stage
     - 0 / 1
     - 0 / 0

The slow-corner hold miss of run 12's final stage is a memory data input,
u_snr_map.request_wdata[15]_reg into u_snr_map.u_snr_map.u_macro (library hold time 0.853 ns),
which the repair stage's hold repair at 0.05 ns of margin did not reach.

``make clock-report`` on run 12 (register clock arrival in ns, extracted)::

   clock  corner registers       min      mean       max    spread
   clk    slow        3949     0.892     2.537     2.731     1.839
   hclk   slow         415     1.799     1.883     2.048     0.248
   clk    fast        3949     0.467     1.190     1.325     0.858
   hclk   fast         415     0.835     0.927     1.131     0.297

``scripts/trunk_report.py`` on run 12 fails with 21 items (14 on run 11): 3 on
clock_branch_0_net, 10 on clock_branch_2_net, and 4 each on net28060 and net28061, repair buffers'
nets in the trunk, all short pieces on Metal2 and Metal3 away from the pins.

``make flat-timing`` on runs seward_eq 12 and eq_lane 23 exits non-zero, as it must on a miss::

   flat func slow: setup -0.863 ns (TNS -145.805 ns), hold 0.015 ns, pins without parasitics 0
   flat func fast: setup 2.544 ns (TNS 0.000 ns), hold -0.027 ns, pins without parasitics 0
   flat shift slow: setup 6.229 ns (TNS 0.000 ns), hold 0.110 ns, pins without parasitics 0
   flat shift fast: setup 7.324 ns (TNS 0.000 ns), hold 0.032 ns, pins without parasitics 0

The setup miss is the lane's own worst path (u_lane0/u_inverter.hold_valid_reg to a copy of
u_a_gate) and the fast hold miss the lane's memory input u_maps.u_inverse.u_macro/A_DIN[52], both
as on run 11. Flat, the memory input of u_snr_map that the top's final stage read at -0.010 ns
has +0.015 ns of hold at the slow corner, and scan_out[9] has +0.084 ns of output setup.

``make scan-flush`` on run 12 with four copies of run 23's lane shifts all 16 chains (2,529,
2,529 and 2,530 flops in each lane, 1,314 in each of chains 12 to 14 and 415 in chain 15, 34,709
scan flops) and says SCAN FLUSH PASS in 2,630 shift cycles.

The IR-drop feed points of the top's sign-off configuration were listed again by
``scripts/strap_ends.py`` from the grid of the present die: the east points move from 6,052.6 um
to the east edge at 6,163.96 um, and the VDD strap at 3,035.12 um, which the earlier list lacked,
gets its two points.

Hand-off views
--------------

``make handoff-copy`` wrote the views of runs eq_lane 23 and seward_eq 12 into build/handoff (the
top's timing views were first written one corner a session from run 12's final database). The
manifest lists 29 files with their generators and SHA-256. The long-life table, read back from
the written SDC of each level, mode and corner, gives for both levels (excerpt, func mode)::

   mode   corner  late clock cell  late clock net  late data cell  late data net  early clock cell
   func   slow    1.1340           1.0500          1.1340          1.0500         0.9500
   func   typ     1.0500           1.0500          1.0500          1.0500         0.9500
   func   fast    1.0500           1.0500          1.0500          1.0500         0.9215

   func slow input clk at u_merge.u_order_fifo.entries[60][2]_reg/CLK min 0.0 max 3.3: fft_data fft_index fft_valid scan_in
   func slow input clk at u_merge.u_order_fifo.entries[60][2]_reg/CLK min 0.0 max 3.8: llr_ready
   func slow output clk at u_merge.u_order_fifo.entries[60][2]_reg/CLK min 0.0 max 3.8: llr_data llr_first llr_valid

with maximum transition 0.8 ns on data and 0.4 ns on clock nets and uncertainties of 0.25 / 0.05
ns on clk and 0.6 / 0.05 ns on hclk in every mode and corner. The make stamps of the top's
stages hold run 22's lane views, so a later ``make LEVEL=seward_eq`` lays the top out again on
run 23's.
