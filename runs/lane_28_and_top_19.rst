Pin-box loads in the skew stage (run eq_lane 28), and the top on its views (run seward_eq 19)
=============================================================================================

Cause
-----

Run eq_lane 27 left one net over its transition limit at sign-off: the output of the hold
delay cell hold50837 (sg13g2_dlygate4sd3_1) into u_inverter.g_term[0].value[1][9]_reg/D, at
0.811 ns against 0.8 ns (0.808 ns at the driver). The skew stage's hold repair inserted that
cell, and its last electrical round came after it, but inside the stage a net that the stage
makes has no extracted parasitics: the timer read it as its pins alone. In a scratch session
on run 27's final database without its SPEF, the net read 0.058 ns of transition; its pins lie
373 um apart by their bounding box (driver at 878, 913 um, register at 975, 1,189 um), and the
final stage's extraction gives the net 0.111 pF, 1.44 times its bounding box at the placement
estimates' 0.206 fF per Steiner um.

In a second scratch session, with run 27's SPEF read and a new buffer and net spliced in front
of that register, ``set_load -max 0.15`` on the new net took its driver's transition from 0.060
to 0.968 ns: the timer uses a net's SDC load where the net has no parasitics, also with a SPEF
read for the rest.

Run seward_eq 18 had stopped in its clock stage: a band memory's two taps gave 0.692 and
0.934 ns of advance against 0.8 ns, and the stage kept the nearer one, outside its window of
0.7 to 1.0 ns.

The change
----------

Commit 026d1d0:

- flow/lib/eco_skew.tcl: every net that is not in the extraction that the stage reads (skew
  chains, repeaters, hold delay cells' nets) gets ``set_load -max`` of its pins' bounding box
  times the placement estimates' signal capacitance per um (read from flow/lib/estimates.tcl),
  times 1.5 for detours around the wiring in place, times the factor that the extraction is
  read with (1.12, or 1.19 in the electrical rounds). The loads are set before the setup
  sizing, before each call of the electrical rounds, before the hold repair and before the last
  report. Hold keeps the pins alone (max analysis only).
- flow/lib/cts.tcl: of the taps that a memory's chain has tried, the clock stage keeps the one
  nearest the advance among those inside the window, and the nearest of all only when none is
  inside. For every run that passed the window, the choice is the same as before, so the lane's
  clock-stage stamp was recomputed by hand (``make LEVEL=eq_lane build/eq_lane/stamps/cts.sha``)
  and its database touched, rather than rebuilding the lane from its clock stage.

Run eq_lane 28
--------------

Run 28 is run 25's sized lane (5_3_eco_size) through the skew stage of commit 026d1d0, at 8
threads, 2,867 s, then the final stage, the GDS and the views. A first start of the same stage
was stopped by hand after 15 minutes, when a ``make`` of the stamp targets, meant to check
them, started the stage; it was started again alone. From the stage's log::

   registers on port paths, clocks kept: 316
   skew round 1 to 5: 77, 54, 26, 13 and 4 buffers (as on run 27)
   skew buffers inserted: 174, registers delayed: 173
   new nets given pin-box wire loads at 1.12 times: 174, largest 0.0498 pF
   after setup sizing: setup -0.897 ns, TNS -38.195 ns
   skew round 1: 26 pins over the tightened limits, 19 drivers, 14 resized, 5 nets given repeaters
   [INFO RSZ-0032] Inserted 42 hold buffers.
   new nets given pin-box wire loads at 1.19 times: 221, largest 0.1369 pF
   skew_after_hold round 1: 4 pins over the tightened limits, 2 drivers, 0 resized, 2 nets given repeaters
   skew_after_hold round 2: 4 pins over the tightened limits, 2 drivers, 0 resized, 2 nets given repeaters
   electrical after hold repair: 4 drivers resized or repeated, 6 repeaters on 4 nets
   skew ECO: 2184 nets to route again, 93907 cells kept in place
   [INFO ANT-0002] Found 27 net violations.  [INFO GRT-0015] Inserted 36 diodes.
   routing violations: 0, antenna violations: 0
   cells after the skew ECO: 94311, area 1374648 um2

The two delay cells' nets (hold50837 and hold50864, 0.92 and 0.88 ns on their loads at 1.19
times) got repeaters. The loads are set before each call of the electrical rounds and not
between its rounds, so the second round read the split nets on the whole nets' loads and
repeated two nets again: 6 repeaters where 2 or 4 may have served. This weakness stays in the
stage. The slack lines inside the stage read the new nets on their pin-box loads: setup
-0.891 ns after the last electrical round, TNS -53.2 ns, against -0.931 ns and -38.7 ns at
sign-off, so the pin-box loads read the new nets heavier than their extraction.

The final stage, on the flow's unscaled extraction: setup -0.555 ns (TNS -7.90 ns), hold
+0.193 ns slow and +0.029 ns fast (run 27: -0.582 ns, +0.193 and +0.012 ns).

Sign-off's timing groups alone (``signoff run signoff/eq_lane.toml --only timing``, before the
whole run, so that the pending rows could be written from them)::

   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row eq_lane:electrical: remove the row
   OPEN  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -0.93149 ns (at least 0), u_inverter.d1_value[6]_reg/Q to
           u_pool.g_mult[3].u_mult.b_q[11]_reg/D; 139 of 15853 endpoints miss, by 38.7 ns in all
   figures: period_ns=8.695 setup_slack_ns=-0.93149 hold_slack_ns=0.018211

The eq_lane:electrical row was then removed.

.. list-table::
   :header-rows: 1

   * - item
     - run eq_lane 27
     - run eq_lane 28
   * - setup, slow corner, func (sign-off)
     - -0.960 ns, 139 endpoints, -40.24 ns
     - -0.931 ns, 139 endpoints, -38.7 ns
   * - hold, worst mode and corner (sign-off)
     - +0.015 ns
     - +0.018 ns
   * - transition pins, slow corner (sign-off)
     - 2 (one net)
     - 0
   * - capacitance pins (sign-off)
     - 0
     - 0
   * - cells, area
     - 94,286, 1,374,401 um2
     - 94,311, 1,374,648 um2

Own checks on run 28's final database:

- ``make scan-flush``: PASS, 3 chains of 2,529 to 2,530 flops, 7,588 scan flops, 2,630 shift
  cycles.
- ``make check-longlife``: PASS at both corners.
- ``make clock-report``: slow corner 1.454 / 2.444 / 2.988 ns (min / mean / max over 7,592
  registers), fast 0.679 / 1.105 / 1.432 ns.
- ``scripts/trunk_report.py``: FAIL, 40 items (47 on run 27). On the same lane's earlier
  databases it reads 7 after detailed routing (5_route) and 36 after the repair stage
  (5_eco): the routing stage leaves 7 pieces off Metal4 and Metal5, and each ECO stage, which
  routes the trunk nets again whole, changes the count.
- ``scripts/die_outline.py``: 94,311 cells, 1,374,648 um2, 50.8% of the present core.

What the failing paths start from
---------------------------------

Run 27's 139 failing endpoints at sign-off, grouped by the register that launches them and the
register group that captures them (a scratch OpenSTA session on sign-off's own database, SPEF
and SDC of run 27, one thread)::

   u_schedule.tail_at[]     -> u_pool.g_mult[].u_mult.b_q[]      16   worst -0.764
   u_schedule.tail_at[]     -> u_pool.g_mult[].u_mult.a_q[]      14         -0.538
   u_schedule.tail_at[]     -> u_inverter.g_top[].held_off[]     18         -0.476
   u_schedule.tail_at[]     -> u_inverter.deth_shift[]            5         -0.498
   u_schedule.tail_at[]     -> u_inverter.k_block[][]             5         -0.481
   u_schedule.tail_at[]     -> u_inverter.block01[]               5         -0.486
   u_inverter.d1_value[]    -> u_pool.g_mult[].u_mult.b_q[]      15         -0.960
   u_inverter.d1_value[]    -> u_pool.g_mult[].u_mult.a_q[]      23         -0.842
   u_pool...product[]       -> u_tracker.g_error[].held_im[]     28         -0.424
   u_pool...product[]       -> u_tracker.power_row0[]             2         -0.097
   (5 more groups of 1 to 3 endpoints, -0.271 ns and better)

The two largest classes run through u_inverter's shared block rounder (a 36-bit value shifted
by a 5-bit amount and rounded to 16 bits, about 5 ns of cells at the slow corner on the worst
path) and the operand picks into the multipliers. On the tail_at paths the phase one-hot first
drives the rounder's input select through two buffers, a decode and four more buffers of
fan-out (1.35 ns from the register's output, 3.19 ns, to the last fan-out buffer, 4.54 ns, on
a run 28 path from u_schedule.tail_at[18]_reg at sign-off). By the RTL, d1_value is written only at phase 17 (a_clock[17]) and
d1_block only at phase 18, and the rounder's result from them reaches a multiplier operand only
through multiplier 2's pick at INV_D2 (phase 22); at phase 7, where multiplier 3 takes the
rounder's output, the rounder takes deth[0]. These paths are therefore multicycle paths by the
schedule, but no exception states it and no bench assertion proves it yet. Two changes that
this reading supports are not made: a multicycle exception for d1_value and d1_block into the
operand registers, with a bench assertion that they are stable for the cycles it covers, and a
rounder select registered a phase ahead (the one-hot word rotates, so the select for the next
cycle is known a cycle early), which takes the decode and its fan-out off the tail_at paths.
Both change the flow's inputs and need the lane rebuilt from synthesis or placement, about five
hours at 8 threads before sign-off.

Run seward_eq 19
----------------

Run seward_eq 19 is the top's flow of commit 026d1d0 on run eq_lane 28's views, at 8 threads,
from its floorplan on. The lane's views of run 28 gave the same floorplan and placement stamps
as run 27's, so make would have started from the clock stage on run 18's placement, which was
made at 7 threads; that start was stopped and the top's floorplan and placement databases
were removed, so that the run places at 8 threads as a rebuild does. Stage times: floorplan
8 s, global placement 188 s, placement 111 s, clock stage 402 s, global route 160 s, detailed
route 1,660 s, repair stage 906 s, sizing stage 1,117 s, skew stage 1,304 s, final stage
131 s.

The clock stage's memory chains, with this placement, had a tap inside the window nearest
0.8 ns for each memory (band memories 0.801, 0.734 and 0.790 ns ahead of their registers), so
the new choice among the taps did not decide anything here. The clock stage read setup
-0.021 ns (TNS -0.021 ns) and hold +0.050 ns on placement estimates; global routing ended with
an overflow of 40.

The skew stage found no endpoint under its 0.05 ns target, so it delayed no register; its
electrical round at 1.19 times the capacitance found 3 pins (2 drivers, 1 resized, 1 net given
a repeater), and hold repair inserted one buffer. From its log::

   registers on port paths, clocks kept: 1245
   skew round 1: 0 endpoints under 0.05 ns, 0 register groups delayed by 0 buffers
   skew round 1: 3 pins over the tightened limits, 2 drivers, 1 resized, 1 nets given repeaters
   [INFO RSZ-0032] Inserted 1 hold buffers.
   skew ECO: 2355 nets to route again, 33066 cells kept in place
   routing violations: 0, antenna violations: 0
   cells after the skew ECO: 33071, area 559768 um2

The final stage: setup +0.533 ns, hold +0.087 ns slow and +0.050 ns fast.

Sign-off's timing groups alone, before the whole run::

   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row seward_eq:electrical: remove the row
   PASS  slack        36 of 36 items passed
   figures: period_ns=8.695 setup_slack_ns=0.284 hold_slack_ns=0.085391 timed_endpoints=19779

The seward_eq:electrical row was then removed: the two memory data inputs over the memory's
0.595 ns on run 16 (0.609 and 0.607 ns) are inside it now.

Own checks on run seward_eq 19 with run eq_lane 28's lanes:

- ``make flat-timing``: FAIL on setup in func mode at the slow corner, -0.523 ns (TNS
  -24.9 ns) on u_lane0/u_inverter.d1_value[6]_reg to u_lane0/u_pool.g_mult[3].u_mult.b_q[11]_reg,
  the lane's own path; met at the fast corner and in shift mode. Hold is met at every corner and
  mode, +0.076 ns worst (fast, inside lane 0); output hold +0.115 ns.
- ``make clock-report``: clk 0.894 / 2.426 / 2.606 ns at the slow corner over 3,949 registers,
  hclk 1.724 / 1.813 / 1.910 ns; fast clk 0.467 / 1.125 / 1.232 ns, hclk 0.792 / 0.839 /
  0.883 ns.
- ``scripts/trunk_report.py``: FAIL, 13 items (10 on run 16).
- ``make scan-flush`` on the top's and the lane's final netlists: PASS, 16 chains, 34,709 scan
  flops, 2,630 shift cycles (build 1,832 s, flush 91 s).
- ``make check-longlife``: PASS at both corners.
- ``make xprop``: PASS, 6 outputs known in reset and for 800 clk cycles after it (RTL, not the
  layout).

The whole run with --record (``signoff run signoff/seward_eq.toml --record``) says::

   SIGNOFF OPEN seward_eq (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record
   OPEN  levels       0 of 1 items passed
           fail eq_lane: build/signoff/eq_lane/report.json says OPEN

with slack (setup +0.284 ns, hold +0.085 ns), electrical, antenna, DRC (main rules, lanes as
black boxes), LVS, IR drop, gatesim, mutants and goals (die 18.98 mm2) among the 29 checks that
pass. The lane's whole run with --record on run 28 says::

   SIGNOFF OPEN eq_lane (not signed off): 27 passed; open: slack; not applicable: frozen, rebuilt, levels, goals, faults, record

with electrical, antenna, DRC with the extra rules, LVS, IR drop, gatesim, mutants, rtl and
equivalence among them. runs/signoff.csv holds both runs' figures.

Hand-off views: ``make handoff-copy`` with the top's views written one corner a session, from
runs eq_lane 28 and seward_eq 19, into build/handoff (manifest and long-life table written).

Not done: the multicycle exception and the registered rounder select above; ``signoff run
--release``, which admits no open item; ``make signoff`` from a clean checkout.
