Registered rounder selects and multicycle operand paths (runs eq_lane 29 to 31)
===============================================================================

Cause
-----

Run eq_lane 28's whole sign-off left only setup open: -0.931 ns on 139 of 15,853 endpoints.
Grouped by launch (record "Pin-box loads in the skew stage (run eq_lane 28), and the top on its
views (run seward_eq 19)", section "What the failing paths start from"), the two largest
classes ran through u_inverter's two shared block rounders into the multipliers' operand
registers: from the phase word u_schedule.tail_at (63 endpoints, to -0.764 ns), which reached
the rounders' input selects through a decode and about 1.35 ns of fan-out buffering, and from
u_inverter.d1_value (38 endpoints, to -0.960 ns), which the schedule reads only several cycles
after it loads. A third class ran from u_pool's products into u_tracker (30, to -0.424 ns).

This machine started without the build folder, so the lane had to be rebuilt from synthesis
in any case; both changes below went into that rebuild.

First change (commit 6cb4f94), run eq_lane 29
---------------------------------------------

- u_inverter takes the selects of its two block rounders, its pair search and its top search
  from registers of their own (round_sel, r0_sel, r1_sel, pair_sel, top_sel), loaded a phase
  ahead from the rotating phase word. Each select is its phases ANDed with the valid bit of the
  stage that reads the unit at those phases; every register that loads from these units, and
  every operand pick of a rounder's result, loads only while that stage is valid, so nothing
  that is loaded changes. Without the valid term a select of a single phase would equal a bit
  of the phase word, and synthesis merges equal registers: a first synthesis with one select
  register per rounder merged the three selects that both rounders share (r0_sel[0..2] were
  missing from the netlist), so those are now one register each (round_sel).
- The lane's func SDC gives the paths from d1_value and d1_block into the operand registers
  four cycles for setup (hold at the launch edge), held by a new assertion in u_inverter.
- An assertion holds every registered select to the decode of the present phase.

Run eq_lane 29 is the lane flow of that commit at 8 threads from synthesis (97 s), floorplan
(11 s), global placement (202 s), placement (383 s) and the clock stage (978 s; a bench and a
sign-off run of the top's function checks shared the machine). It was stopped after the clock
stage, since the clock stage's worst class was still the rounders' paths into the operands,
now launched by the new select registers.

Placement (placement estimates, ideal clocks): WNS -0.821 ns, TNS -14.2 ns. Failing endpoints by
launch and capture group (a scratch OpenSTA session on 3_place.odb with the flow's SDC and
estimates, slow corner)::

   failing endpoints: 83
   u_maps.u_noise.u_macro/A_DOUT[] -> u_maps.u_noise.rdata[]                 2   -0.821
   u_inverter.r1_sel[] -> u_pool.g_mult[].u_mult.a_q[]                      11   -0.562
   u_inverter.r1_sel[] -> u_pool.g_mult[].u_mult.b_q[]                      10   -0.488
   u_schedule.tail_phase[] -> u_tracker.g_error[].held_re[]                 28   -0.325
   u_maps.u_channel_high.u_macro/A_DOUT[] -> u_maps.u_channel_high.rdata[]   8   -0.308
   u_inverter.r0_sel[] -> u_pool.g_mult[].u_mult.b_q[]                       2   -0.201
   u_inverter.top_sel -> u_inverter.deth_shift[]                             1   -0.143
   (7 more groups of 1 to 6 endpoints, -0.143 ns and better)

No d1_value path and no tail_at path into the rounders fails. The worst operand path starts at
u_inverter.r1_sel[1]_reg (0.360 ns clock to output), crosses four fan-out buffers to 1.128 ns,
and then the rounder, to 8.677 ns at u_pool.g_mult[4].u_mult.a_q[3]_reg/D against 8.115 ns
required: the registered select saves the decode, but the select still drives 41 multiplexer
inputs in each rounder.

Clock stage: WNS -0.676 ns, TNS -20.2 ns, hold +0.049 ns after 256 hold buffers, 92,757 cells,
1,354,065 um2. Failing internal endpoints by group (the same scratch session on 4_cts.odb with
propagated clocks)::

   u_inverter.r1_sel[] -> u_pool.g_mult[].u_mult.a_q[]                      16   -0.642
   u_inverter.r1_sel[] -> u_pool.g_mult[].u_mult.b_q[]                      15   -0.587
   u_inverter.r0_sel[] -> u_pool.g_mult[].u_mult.b_q[]                      13   -0.393
   u_inverter.r0_sel[] -> u_pool.g_mult[].u_mult.a_q[]                      14   -0.242
   u_pool.g_mult[].u_mult.product[] -> u_inverter.g_diag[].held_mant[]     10   -0.097
   u_maps.u_noise.u_macro/A_DOUT[] -> u_maps.u_noise.rdata[]                 1   -0.095
   u_pool.g_mult[].u_mult.product[] -> u_inverter.g_diag[].held_exp[]      10   -0.092

The scratch session read the SDC before it set the clocks propagated, so its port budgets
counted from ideal clocks and it listed the lane's output ports as failing by up to 1.46 ns;
those groups are left out above, and the flow's own clock-stage report (-0.676 ns worst) does
not contain them.

Second change (commit 36d444d), run eq_lane 30
----------------------------------------------

By the schedule, an operand register takes a rounder's result only at phase 7 (INV_N:
multipliers 3 and 4, det H from both rounders) and at phase 22 (INV_D2: multiplier 2, rounder
0's default input, d1); every other rounder input is read by an inverter register alone, and at
phases 5 and 6 no register reads either rounder. So:

- det H's select (round_sel[1]) is set from phase 5, two phases ahead of INV_N. The rounders'
  results at phases 5 and 6 are read by nothing, so no loaded value changes.
- The func SDC gives the paths into the operand registers from the select registers three
  cycles (the last select to change before INV_D2 falls after phase 19, and det H's rises two
  phases ahead of INV_N), from deth and deth_shift two (they load at phases 4 and 5), and from
  d1_value and d1_block four, each with hold at the launch edge.
- Assertions in u_inverter: wherever an operand may take a rounder's result (stage A valid,
  phase 7 or 22), none of the select registers changed at the two edges before, deth and
  deth_shift did not change at the edge before, and, where rounder 0's default input is
  selected, d1_value and d1_block did not change at the three edges before.
- u_tracker's error-row select (phase 3 of its eight-phase step) is registered a phase ahead,
  for the 28 error registers that failed at run 29's placement from u_schedule.tail_phase, with
  an assertion that it equals the decode of the present phase.
- scripts/flat_timing.tcl applies the lane's multicycle paths inside each lane, read from the
  lane's SDC of the same mode; an exception there of another kind, or one it cannot read, stops
  it (a scratch copy with a multicycle line written with an inline get_cells stopped with "the
  lane's exception can't be read"). It has not yet run on a rebuilt top.

The testbench (``signoff run signoff/seward_eq.toml --only bench``) passes 16 of 16 items on
both commits, with every LLR word equal to the model's.

Bad-input runs of the new assertions
------------------------------------

Each is the same bench run on a scratch copy of the checkout with one edit to the RTL
(/var/cache/seward-eq/logs29/assert_mutants.sh and assert_mutants2.sh, not committed):

.. list-table::
   :header-rows: 1

   * - edit
     - bench
     - first assertion message
   * - d1_block loads at phase 20 instead of 18 (two edges before its capture at 22)
     - 0 of 12 runs pass
     - "d1 changed within three cycles of its operand capture at phase 22" (12 runs)
   * - the select registers load the present phase word instead of the next one
     - 0 of 12 runs pass
     - "phase selects 0000 apart from phase 1" (12 runs)
   * - det H selected at INV_N alone, as in commit 6cb4f94
     - 0 of 12 runs pass
     - "rounder select changed within two cycles of an operand capture at phase 7" (12 runs)
   * - det H's shift loads at phase 6 instead of 5 (one edge before its capture at 7)
     - 1 of 12 runs passes (test=ahb)
     - "det H changed within a cycle of an operand capture at phase 7" (10 runs); test=qam4096
       stopped first on an LLR word that differs from the model
   * - u_tracker's row select loads the present phase instead of the next one
     - 0 of 12 runs pass
     - "tracker error row select apart from phase 3" (12 runs)
   * - the top search's select at TOP0 alone, as in commit 36d444d
     - 0 of 12 runs pass
     - "top search select changed within two cycles of a load at phase 18" (12 runs)
   * - det H's select dropped at INV_N itself, so that the rounders take their default inputs there
     - 0 of 12 runs pass
     - "a rounder takes another input at an operand capture at phase 7" (12 runs)
   * - the alignment controls load the present phase instead of the next one
     - 0 of 12 runs pass
     - "alignment controls apart from phase 26" (12 runs)

The last three rows are of the change of commit 5632cf2 (run eq_lane 31, below).

Run eq_lane 30
--------------

Run eq_lane 30 is the lane flow of commit 36d444d at 8 threads from synthesis: synthesis 94 s,
floorplan 12 s, global placement 188 s, placement 346 s, clock stage 1,167 s, global route with
its bounded setup repair 1,271 s (the sign-off of CI's dry run and scratch sessions shared the
machine).

.. list-table::
   :header-rows: 1

   * - slow corner
     - run eq_lane 21 (last lane built from synthesis before these changes)
     - run eq_lane 29
     - run eq_lane 30
   * - placement, WNS / TNS
     - -0.565 / -2.39 ns
     - -0.821 / -14.2 ns
     - -0.716 / -87.0 ns
   * - clock stage, WNS / TNS / hold
     - -0.389 / -3.92 ns / +0.047 ns
     - -0.676 / -20.2 ns / +0.049 ns
     - -0.673 / -23.9 ns / +0.049 ns
   * - clock stage, cells / area
     - 92,512 / 1,354,715 um2
     - 92,757 / 1,354,065 um2
     - 91,907 / 1,340,462 um2
   * - global route, WNS / TNS
     - -2.175 / -177.5 ns
     - not run
     - -1.723 / -191.2 ns
   * - after the bounded setup repair
     - -0.693 / -65.1 ns, hold -0.088 ns
     - not run
     - -1.480 / -89.5 ns, hold +0.001 ns

Placement and the clock stage move from run to run by several tenths of a nanosecond with any
change of the netlist; run 30's placement failed on 450 endpoints spread over u_inverter,
u_demapper and u_pool. At its clock stage, the operand paths from the rounders were gone; its
failing internal classes (the scratch session, now with the clock tree built before the SDC is
read)::

   failing endpoints: 85
   u_inverter.g_term[].value[][] -> u_inverter.g_top[].held_off[]           18   -0.644
   u_inverter.sum01_im[] -> u_pool.g_mult[].u_mult.b_q[]                     8   -0.621
   u_inverter.top_sel -> u_inverter.deth_shift[]                             5   -0.517
   u_inverter.top_sel -> u_inverter.block01[]                                5   -0.483
   u_inverter.top_sel -> u_inverter.k_block[][]                              5   -0.477
   u_detector.w_first -> u_pool.g_mult[].u_mult.a_q[]                       11   -0.387
   u_inverter.sum01_im[] -> u_pool.g_mult[].u_mult.a_q[]                     6   -0.279
   (6 more groups, -0.205 ns and better)

and after global route and its repair (global-route parasitics)::

   failing endpoints: 298
   u_inverter.top_sel -> u_inverter.g_top[].held_off[]                      18   -1.451
   u_inverter.top_sel -> u_inverter.deth_shift[]                             5   -1.398
   u_inverter.top_sel -> u_inverter.block01[]                                5   -1.378
   u_inverter.top_sel -> u_inverter.k_block[][]                              5   -1.376
   u_pool.g_mult[].u_mult.product[] -> u_inverter.cross_part[][]             3   -1.292
   u_inverter.sum01_im[] -> u_pool.g_mult[].u_mult.b_q[]                    11   -0.836
   u_tracker.taken -> u_pool.g_mult[].u_mult.b_q[]                           2   -0.718
   u_inverter.sum01_im[] -> u_pool.g_mult[].u_mult.a_q[]                    24   -0.632
   u_pool.g_mult[].u_mult.b_q[] -> u_pool.g_mult[].u_mult.product[]         26   -0.601
   u_schedule.tail_phase[] -> u_inverter.align_twice[]                      22   -0.569
   u_pool.g_mult[].u_mult.product[] -> u_inverter.deth[][]                   7   -0.531
   (22 more groups, -0.407 ns and better)

The top search's select (top_sel) now leads: it drives the 28-bit top terms' and the exponents'
multiplexers in front of the top search and the pair search. Its paths into deth_shift, block01
and k_block are false by the schedule (the pair search takes det H, the kernel terms or M_01
there), and the one into the top search's holding registers is a one-cycle path only because
the select rises one edge before TOP0. sum01_im reaches the operands only through rounder 0,
which takes it at phase 15 alone. The frame phase reaches the alignment's operand multiplexer
through its range compares.

Run 30 went on to detailed routing and the stages after it (below); the next change was started
beside it.

Third change (commit 5632cf2), run eq_lane 31
---------------------------------------------

- top_sel is set from five phases ahead of TOP0 (phases 13 to 18; the top terms are read only
  at TOP0 and INV_D2 + MULT_LATENCY), and the func SDC gives its paths into the top and pair
  search registers three cycles, with an assertion that it has not changed at the two edges
  before any load of those registers.
- The paths from the rounders' other input registers (error powers and shifts, kernel terms and
  shifts, n, the entries of M and their shifts) into the operand registers are false for setup,
  with their hold checks kept, and an assertion that at both operand captures the rounders
  select det H (phase 7) or nothing (phase 22, d1).
- The alignment's load windows (det_load, m_load) and item counts come from registers loaded a
  phase ahead, ANDed with the loading stage's valid bit, with an assertion that they equal the
  decode of the present phase.
- scripts/flat_timing.tcl applies the lane's false paths as well.

The bench passes 16 of 16 items on commit 5632cf2. Run eq_lane 31 is the lane flow of that
commit at 8 threads from synthesis, in a second work tree with its own build folder, beside run
30.

Run 30 was stopped during its detailed routing once run 31's clock stage had read -0.239 ns, so
that run 31 had the machine's cores to itself.

Run eq_lane 31, placement to global route
-----------------------------------------

Stage times (s), beside run 30 until its routing was stopped and beside a CI dry run: synthesis
135, floorplan 16, global placement 335, placement 442, clock stage 921, global route 1,382.

.. list-table::
   :header-rows: 1

   * - slow corner
     - run eq_lane 30
     - run eq_lane 31
   * - placement, WNS / TNS
     - -0.716 / -87.0 ns
     - -0.271 / -2.04 ns (87,981 cells, 1,213,512 um2)
   * - clock stage, WNS / TNS / hold
     - -0.673 / -23.9 ns / +0.049 ns
     - -0.239 / -3.53 ns / +0.045 ns (225 hold buffers; 92,280 cells, 1,350,066 um2)
   * - global route overflow
     - 53
     - 182 (Metal4 112, Metal2 55, Metal5 15); the trunk rule dropped on 8 nets (GRT-0273)
   * - global route, WNS / TNS
     - -1.723 / -191.2 ns
     - -1.155 / -130.7 ns, hold -0.004 ns
   * - after the bounded setup repair
     - -1.480 / -89.5 ns
     - skipped: the stage repairs only at an overflow of 100 or less

The clock stage of run 31 is the best of any lane built from synthesis (run 21: -0.389 / -3.92
ns). Its failing endpoints (scratch session, propagated clocks)::

   failing endpoints: 34
   cfg_start_gain[] -> u_inverter.a_channel[]                               23   -0.263
   u_schedule.tail_at[] -> snr_data[]                                        7   -0.167
   u_schedule.tail_at[] -> u_inverter.snr_low[]                              1   -0.096
   u_inverter.m_item[] -> u_inverter.align_twice[]                           2   -0.096
   u_detector.w_second -> u_pool.g_mult[].u_mult.a_q[]                       1   -0.036

At global route (global-route parasitics)::

   failing endpoints: 514
   u_inverter.m_item[] -> u_inverter.align_twice[]                          37   -1.126
   u_pool.g_mult[].u_mult.product[] -> u_inverter.deth[][]                  15   -1.082
   u_inverter.r0_sel[] -> u_inverter.g_km[].held[]                          32   -0.603
   u_inverter.sum01_im[] -> u_inverter.det_sum[]                             1   -0.527
   u_inverter.g_term[].value[][] -> u_inverter.g_top[].held_off[]           18   -0.504
   u_inverter.align_first -> u_inverter.sum01_re[]                           6   -0.500
   u_tracker.step_first -> u_pool.g_mult[].u_mult.b_q[]                      2   -0.493
   (53 more groups, -0.499 ns and better)

The rounders' and searches' select paths into the operands and the search registers no longer
lead. What leads now are one-cycle paths by the schedule: the alignment's item count into its
term multiplexer (it steps every cycle of the load window), the products into det H, and a
rounder's result into its holding registers. The overflow of 182 is over three times run 30's
on a placement that differs everywhere. By the global router's congestion report
(reports/grt_congestion.rpt), 161 of run 31's 177 overflowing edges are vertical edges between
y = 740 and 800 um, spread over the lane's whole width (run 30: 36 of its 47 edges, between y =
720 and 780 um); what makes that band short of vertical tracks was not found in this session.

Run eq_lane 31, routed and repaired
-----------------------------------

Detailed routing took 2,687 s and ended with 0 markers and 29 antenna nets; the repair stage
(5_eco) repaired design and timing on the extracted database and routed again: 0 markers, 5
antenna nets, 93,393 cells, 1,359,180 um2. From its log (slow corner, setup; hold)::

   before repair:  clk setup -0.686 ns (TNS -12.58 ns), hold -0.047 ns slow, -0.100 ns fast
   after repair, changed nets without parasitics: setup -0.326 ns (TNS -1.27 ns), hold +0.050 ns fast

Against run 21's routed lane before its repair stage (-1.003 ns) this is 0.32 ns better.

To see where sign-off stands before the sizing and skew stages, the final stage's script was run
on a copy of the repair stage's database in a scratch folder (FINAL_SOURCE=5_eco, 6 threads), and
``signoff run signoff/eq_lane.toml --only timing`` on it from a scratch copy of the work tree
(/var/cache/seward-eq/logs29/eco31_timing.sh, not committed). This is not the flow's final
database, which comes after the sizing and skew stages::

   FAIL  electrical   7 of 19 items passed
           fail slew/func/slow_1p08V_125C: 211 pins over; worst place40525/A 2.68 ns (at most 0.8)
           fail capacitance/func/slow_1p08V_125C: 7 pins over; worst wire49465/X 410.2 fF (at most 300)
   OPEN  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -0.87682 ns (at least 0), u_inverter.a_valid_reg/Q to
           u_pool.g_mult[2].u_mult.b_q[9]_reg/D; 261 of 15873 endpoints miss, by 60.96 ns in all
   PASS  corners, constrained, clocks, exceptions, sdc
   figures: setup_slack_ns=-0.87682 hold_slack_ns=0.067481 exceptions=14 excepted_endpoints=646 multicycles=15

Run 28's lane, after its repair, sizing and skew stages, read -0.931 ns at sign-off; run 31
reads -0.877 ns before them. The electrical misses are of the kind that the sizing stage clears
(run 24: 491 transition pins before it, 5 after). The exceptions, sdc and constrained checks
pass with the new multicycle and false paths.

Failing endpoints on the same database with the flow's extraction (unscaled; sign-off reads
the maximum RC at 1.12 times it), by group::

   failing endpoints: 87
   u_inverter.m_item[] -> u_inverter.align_twice[]                           8   -0.337
   u_inverter.a_valid -> u_pool.g_mult[].u_mult.b_q[]                        1   -0.234
   u_detector.w_second -> u_pool.g_mult[].u_mult.a_q[]                      14   -0.182
   u_pool.g_mult[].u_mult.product[] -> u_inverter.g_weight[].held_mw[]       8   -0.179
   u_detector.w_second -> u_detector.g_w_stream[].g_w_row[].held_wm[][]     52   -0.139
   cfg_start_gain[] -> u_inverter.a_channel[]                                2   -0.078
   u_inverter.a_channel[] -> u_pool.g_mult[].u_mult.b_q[]                    2   -0.048

u_inverter.a_valid gates every operand pick of stage A (go_a). It changes only at the edge after
phase 31, and the first pick of stage A is at phase 2 (INV_DETH), so by the schedule its paths
into the operand registers also have three edges; no exception states that yet.

Run eq_lane 31, sizing stage
----------------------------

The repair stage took 1,554 s and the sizing stage 1,749 s. The sizing stage resized or
repeated 133 drivers for the electrical limits (57 repeaters on 42 nets, four rounds from 346
pins over the tightened limits to 4), put 39 diodes in, and routed again with 0 markers and 0
antenna nets: 93,510 cells, 1,361,921 um2. Sign-off's timing checks on a scratch final stage of
its database, as above::

   FAIL  electrical   9 of 19 items passed
           fail slew/func/slow_1p08V_125C: 15 pins over; worst u_inverter.u_b_gate.u_gate_copy_6/SCE
           1.018 ns (at most 0.8), u_inverter.u_b_gate.u_gate_copy_2/SCE 1.014 ns (at most 0.8)
           fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_maps.u_noise.u_macro/A_DOUT[59]
           97.86 fF (at most 64)
   OPEN  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -0.6654 ns (at least 0), u_inverter.m_item[2]_reg/Q to
           u_inverter.align_twice[26]_reg/D; 76 of 15873 endpoints miss, by 10.08 ns in all
   PASS  corners, constrained, clocks, exceptions, sdc
   figures: setup_slack_ns=-0.6654 hold_slack_ns=0.063229

The transition misses are the scan enable pins of the copied clock gates, which the sizing stage
leaves alone as clock-network cells, and the capacitance misses a memory's outputs; the skew
stage's electrical rounds take clock nets and memory pins in.

Run eq_lane 31, skew stage and final
------------------------------------

The skew stage (2,478 s, on sign-off's parasitics) delayed 53 registers with 62 clock buffers
in four rounds, resized or repeated 33 drivers in its electrical rounds (9 repeaters on 8 nets;
the new nets' pin-box loads were set again before each round: 62, 70 and 71 nets), inserted 19
hold buffers, found nothing over its limits after hold repair, and routed 2,041 nets again with
0 markers and 0 antenna nets: 93,638 cells, 1,363,941 um2. Its own reading went from -0.695 ns
(sign-off's parasitics, before) to -0.459 ns (after the last electrical round, new nets on
pin-box loads). The final stage (134 s) reads setup -0.223 ns, hold +0.161 ns slow and +0.013 ns
fast, on the unscaled extraction, with no net that the extraction misses.

``signoff run signoff/eq_lane.toml --only timing`` on the final database::

   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
           u_maps.u_inverse.u_macro/A_DOUT[60] 66.33 fF (at most 64)
           fail capacitance/shift/slow_1p08V_125C: the same pin
   PASS  corners      12 of 12 items passed
   OPEN  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -0.50145 ns (at least 0), u_inverter.m_item[2]_reg/Q to
           u_inverter.align_twice[32]_reg/D; 24 of 15873 endpoints miss, by 3.81 ns in all
   PASS  constrained, clocks, exceptions, sdc
   figures: setup_slack_ns=-0.50145 hold_slack_ns=0.071374 exceptions=14 excepted_endpoints=646 multicycles=15

.. list-table::
   :header-rows: 1

   * - sign-off, slow corner
     - run eq_lane 28 (whole run)
     - run eq_lane 31 (timing checks alone)
   * - setup WNS
     - -0.931 ns
     - -0.501 ns
   * - failing endpoints
     - 139 of 15,853
     - 24 of 15,873
   * - TNS
     - -38.7 ns
     - -3.81 ns
   * - hold, worst mode and corner
     - +0.018 ns
     - +0.071 ns
   * - electrical
     - pass
     - 1 memory output pin at 66.33 fF against 64 fF
   * - cells, area
     - 94,311, 1,374,648 um2
     - 93,638, 1,363,941 um2

Failing endpoints with the flow's unscaled extraction, by group::

   failing endpoints: 9
   u_inverter.m_item[] -> u_inverter.align_twice[]                           4   -0.202
   cfg_start_gain[] -> u_inverter.a_channel[]                                4   -0.094
   llr_ready -> u_output.spare_count[]                                       1   -0.012

What is left is the alignment's item count (m_item, which steps every cycle of M's load window
and selects one of eight 28-bit terms and their exponents) into align_twice, a one-cycle path
by the schedule, and the start gain's input budget into the stage A input register. The whole
lane sign-off run (DRC, LVS, IR drop, gatesim, mutants and the rest) was not run on run 31 in
this session, and no top was built on its views (which the flow wrote: make views ran to its
end).

Own checks on run 31's final database:

- ``make check-longlife``: every derate and limit in force in both modes at both corners.
- ``make clock-report``: slow corner 1.443 / 2.408 / 2.989 ns (min / mean / max over 7,614
  registers), fast 0.680 / 1.087 / 1.355 ns (run 28: 1.454 / 2.444 / 2.988 ns slow).
- ``scripts/trunk_report.py``: FAIL, 58 items (run 28: 40), for example 13.6 um of
  clock_h11010_1_net on Metal3 away from its pins; the congested global route had taken the
  trunk rule off 8 nets (GRT-0273).
- Not run on run 31: the scan flush, the four-state reset simulation, flat timing and the
  hand-off views.
