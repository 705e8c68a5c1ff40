Skew stage on sign-off's parasitics (runs eq_lane 26 and 27), and the top on its views (run seward_eq 18)
========================================================================================================

Cause
-----

Run eq_lane 25 read setup at -0.778 ns in the flow's final stage and at -1.126 ns at sign-off,
and memory pins that the flow read inside their limits were over them at sign-off. Sign-off
extracts with the same rules as the flow; its three SPEF files carry the flow's numbers with
``*C_UNIT 1.12 PF`` (slow), ``1 PF`` (typical) and ``0.88 PF`` (fast), and sign-off's corner
check notes "max and min RC are its capacitance times 1.12 and 0.88". The total capacitance and
resistance of run 25's SPEF and of sign-off's three files were compared and are equal
number for number; only the unit differs.

The 225 failing endpoints of run 25's sign-off were read in OpenSTA with sign-off's own
database, SPEF and SDC (scratch script, one thread): for each, the capture register's worst
setup slack on the paths it launches (at its Q pin) and its worst hold slack at its inputs.
By endpoint group (worst slack, and the worst sum of the endpoint's slack and its register's
launch slack)::

   u_pool.g_mult[].u_mult.b_q[]_reg/D            33 endpoints  worst -1.126  worst sum -0.625
   u_pool.g_mult[].u_mult.a_q[]_reg/D            52            -0.974              -0.330
   u_inverter.deth_shift[]_reg/D                  5            -0.511              -0.526
   u_inverter.g_top[].held_off[]_reg/D           18            -0.505              +3.615
   u_inverter.block01[]_reg/D                     5            -0.500              -0.954
   u_inverter.k_block[][]_reg/D                   5            -0.495              -0.743
   u_inverter.align_twice[]_reg/D                14            -0.292              +2.964
   u_tracker.g_error[].held_re[]_reg/D           23            -0.179              +0.381
   (11 more groups, all with a positive sum)

The capture clocks of the operand registers arrive at 1.87 to 2.37 ns, their launching
u_inverter registers' at 2.78 to 3.35 ns. A register whose sum is positive can take a later
clock and meet both sides; the multiplier operand registers mostly cannot, since their own
product paths are near a whole period too.

The change
----------

Commit ffa3759 adds the skew stage (flow/lib/eco_skew.tcl, ``make eco-skew``) after the sizing
stage, on its extracted database, and moves the sizing stage's procedures to
flow/lib/sizing.tcl:

- The extraction is read with sign-off's scaling, 1.12 at the slow corner and 0.88 at the fast
  one. The scan enable is left free so that the shift paths' hold is timed as well.
- In up to five rounds, every register (a scan flop) that captures an endpoint under +0.05 ns
  gets a chain of sg13g2_buf_2 on its clock pin, at most four a round and 1.5 ns in all,
  limited by the slack of the paths that it launches (less 0.10 ns, counted at 1.08 for the
  late derate) and the hold slack at its inputs (the same). Registers on a path to or from a
  port of the block keep their clock; a walk through the netlist from the ports found 316.
- Setup repair by sizing alone (0.05 ns margin), then the sizing stage's electrical rounds
  with the slow corner's capacitance read at 1.19 times the extraction, clock nets (not the
  trunk) included, and with repeaters for drivers placed FIRM or dont-touch (memories, clock
  gates); then hold repair (0.05 ns) and one more electrical round.
- The sizing stage's ``violating_nets`` looked pins up by the timer's names. The database keeps
  an instance's brackets escaped, so a pin of ``u_inverter.g_phase_clock[24]...`` was not
  found and was taken for a port of the block; the memories are placed FIRM, so their pins did
  not get the repeaters either. The lookup now escapes the instance's name and stops the run
  on a name that is neither pin nor port (seen to stop on ``nothing/A`` in a scratch session).
  As it ran for run eq_lane 25, the sizing stage had these two gaps.

The sizing stage's database of run 25 was not made again: the stage's own behaviour is the same
with the procedures moved (their new options are off there), except the name lookup above.

Run eq_lane 26 and the attempt after it
---------------------------------------

Run eq_lane 26 is the first version of the stage on run 25's sized lane (8 threads, about 32 minutes).
Sign-off's timing groups alone (``--only timing``): setup -0.949 ns, 137 endpoints, TNS
-40.93 ns, hold +0.013 ns; the memory pins over their limits were gone, and the gated clock net
of u_inverter.g_phase_clock[24].g_b (0.880 ns against 0.8 ns) was left, by the lookup gap above.

With the lookup fixed, the stage was started again, and a second ``make`` of the same stage
ran beside it by mistake, both writing the same files. That attempt's database was set aside;
its timing check showed the gated clock net cleared and a new pin, the output of a hold delay
cell (0.811 ns against 0.8 ns). The stage then got a last electrical round after its hold
repair, and ran alone as run 27.

Run eq_lane 27
--------------

Run 27 is run 25's sized lane (5_3_eco_size) through the skew stage of commit ffa3759, at 8
threads, 2,377 s. From the stage's
log::

   before the skew ECO, sign-off's parasitics: setup -1.158 ns, TNS -67.740 ns, hold fast +0.012 ns
   registers on port paths, clocks kept: 316
   skew round 1: 294 endpoints under 0.05 ns, 76 register groups delayed by 77 buffers, 145 registers held by their launch or hold slack
   skew round 2: 267 endpoints under 0.05 ns, 54 register groups delayed by 54 buffers, 195 registers held by their launch or hold slack
   skew round 3: 261 endpoints under 0.05 ns, 26 register groups delayed by 26 buffers, 233 registers held by their launch or hold slack
   skew round 4: 261 endpoints under 0.05 ns, 13 register groups delayed by 13 buffers, 247 registers held by their launch or hold slack
   skew round 5: 260 endpoints under 0.05 ns, 4 register groups delayed by 4 buffers, 256 registers held by their launch or hold slack
   skew buffers inserted: 174, registers delayed: 173             setup -0.940 ns, TNS -46.086 ns
   after setup sizing                                             setup -0.897 ns, TNS -38.195 ns
   skew round 1: 26 pins over the tightened limits, 19 drivers, 14 resized, 5 nets given repeaters
   skew round 2: 0 pins over the tightened limits, 0 drivers, 0 resized, 0 nets given repeaters
   [INFO RSZ-0032] Inserted 42 hold buffers.
   skew_after_hold round 1: 0 pins over the tightened limits, 0 drivers, 0 resized, 0 nets given repeaters
   skew ECO: 2182 nets to route again, 93908 cells kept in place
   routing violations: 0, antenna violations: 0
   cells after the skew ECO: 94286, area 1374401 um2

(The slack lines are the stage's report_corner_slack at the slow corner; new nets carry no
parasitics inside the stage.) The final stage, on the flow's unscaled extraction, reads setup
-0.582 ns and hold +0.193 ns slow and +0.012 ns fast.

Sign-off's timing groups (``signoff run signoff/eq_lane.toml --only timing``, before the whole
run, so that the pending rows could be written from them):

.. list-table::
   :header-rows: 1

   * - item
     - run eq_lane 25 (whole run)
     - run eq_lane 27
   * - setup, slow corner, func
     - -1.126 ns, 225 endpoints, -59.27 ns
     - -0.960 ns, 139 endpoints, -40.24 ns
   * - hold, worst mode and corner
     - +0.022 ns
     - +0.015 ns
   * - transition pins, slow / typical / fast
     - 5 / 0 / 0
     - 2 / 0 / 0 (one net)
   * - capacitance pins
     - 1
     - 0
   * - clocks, constrained, sdc, exceptions, corners, parasitics
     - pass
     - pass

The worst path is u_inverter.d1_value[6]_reg into u_pool.g_mult[3].u_mult.b_q[11]_reg. The
electrical pins left are the output of hold50837, a sg13g2_dlygate4sd3_1 that the stage's hold
repair inserted, and the register input it drives (u_inverter.g_term[0].value[1][9]_reg/D),
0.811 ns against 0.8 ns. Its net is new in the stage and carries no parasitics there, so the
last electrical round read it inside the limit. A fix is to give such nets a placement estimate
before that round, or to route and extract once more; neither was tried.

What skew cannot do here: the operand registers of the multipliers feed their own product
registers through the multiplier, whose routed path is near a whole period (run 25's record),
so a later clock on them moves the miss to the product path; the worst sum of the two slacks
is -0.625 ns. The remaining misses need the data paths shortened (the multipliers' placement
or the RTL), which was not tried.

The whole run (``signoff run signoff/eq_lane.toml --record``, commit ffa3759 with the pending
rows of this record) says SIGNOFF OPEN: 26 checks pass, among them antenna, DRC with the extra
rules (4,948 s), LVS, IR drop, gatesim, mutants, rtl, equivalence, crossings and clocks; slack
and electrical are open with the figures above.

Own checks on run eq_lane 27
----------------------------

- ``make scan-flush`` on the lane's final netlist: PASS, 3 chains of 2,529 to 2,530 flops,
  7,588 scan flops, 2,630 shift cycles.
- ``make check-longlife``: PASS at both corners.
- ``make clock-report``: slow corner 1.460 / 2.447 / 2.991 ns (min / mean / max over 7,592
  registers), fast 0.686 / 1.108 / 1.445 ns. The report's register arrivals stop at the
  registers' clock pins, so the skew chains are in them.
- ``scripts/trunk_report.py``: FAIL, 47 items (54 on run 25), pieces on Metal2 and Metal3 off
  the pins of H-tree nets, which the ECO stages route again whole.
- ``scripts/die_outline.py``: 94,286 cells, 1,374,401 um2, 50.8% of the present core.

The top on the new views
------------------------

Run seward_eq 17 (the top's whole flow on run 26's views, 8 threads) routed and passed its
repair and sizing stages, and was stopped during its skew stage's routing when the lane's
stage was stopped by hand (the same process name). Run seward_eq 18 (on run 27's views, 7
threads, since the lane's sign-off took the other cores) stopped in its clock stage::

   u_snr_map.u_snr_map.u_macro: tap clknet_1_1_4_clock_band_regs, 3 buffers, clock 0.692 ns ahead of 95 registers
   u_snr_map.u_snr_map.u_macro: tap clknet_1_1_3_clock_band_regs, 3 buffers, clock 0.934 ns ahead of 95 registers
   FLOW-ERROR: u_snr_map.u_snr_map.u_macro comes at best 0.692 ns ahead of its registers, outside 0.7 1.0

The clock stage steps a memory's chain up or down the tree's ancestry and keeps the tap nearest
0.8 ns; with this placement the two nearest taps give 0.692 and 0.934 ns. The window is the
floorplan chapter's; a tap between them, or a chain with one buffer fewer, was not tried. The
top's figures therefore stay those of run seward_eq 16, made on run eq_lane 25's views, and
the top was not signed off on run 27's lane.
