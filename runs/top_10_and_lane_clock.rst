Repaired lane in sign-off, top run 10, and local clock buffers in the lane
=========================================================================

The lane of run eq_lane 18 with the repair stage's trunk fix (commit 6fa7f43) had its whole sign-off run. The top was laid out again on that lane's views as run seward_eq 10, with a repair stage whose second design repair times the nets it changes on placement estimates. The lane's clock stage gained local buffers for registers far from their leaf, and run eq_lane 19 started from the synthesis of commit 0bcf6e2 with it.

Second design repair in the repair stage
----------------------------------------

The repair stage's design and timing repair work on the extraction of the routed database, and the nets that they create have no parasitics (EST-0027). On run seward_eq 9 this left wire28186, a sg13g2_buf_1, driving 0.31 pF of wire to the scan_out[3] output at 1.9 ns of slew, and the lane's worst path ran through a sg13g2_buf_1 at 0.42 pF. Since commit 1315df9 the nets that the repair changed get a second design repair on placement estimates, with every other net held by dont_touch, so that the extraction still times the rest.

Reading the extraction over placement estimates, so that only the new nets would be estimated, is refused by the timer (EST-0104, inconsistent parasitics state). On the repair-stage input of run seward_eq 9 (4 threads, a probe without rerouting), the first repair inserted 65 buffers in 89 nets and 110 hold buffers; the second found 16 slew violations on the 439 changed nets, sized up 4 cells and inserted 16 buffers, and turned wire28186 into a sg13g2_buf_4. The report of every net on placement estimates then listed no slew or capacitance violation.

The antenna round now gives three rounds of diodes on the global routes before its one detailed reroute (commit 62beebc), since one round left two lane nets at memory pins and one top net over the ratio.

Top run 10
----------

Run seward_eq 10 is built by the flow of commit 62beebc on the lane views that the flow wrote from the repaired lane (``make LEVEL=eq_lane views``, one corner a session), at 8 threads: global placement 225 s, placement 82 s, clock tree 398 s, global route 196 s, detailed route 2,537 s, repair stage 1,700 s and final stage 140 s.

In the repair stage, design repair on the extraction found 108 slew violations, sized 51 cells and inserted 52 buffers; the second design repair on the 369 changed nets found 12 more, sized 5 cells and inserted 8 buffers. 2,660 nets were routed again with no marker, and one antenna net remained. The final stage's extraction reaches every load.

.. list-table::
   :header-rows: 1

   * - slow corner unless noted
     - run seward_eq 9
     - run seward_eq 10
   * - setup WNS / TNS, final stage
     - -1.568 ns on scan_out outputs
     - -0.203 ns / -0.203 ns, from u_lane3 to scan_out[9]
   * - hold, slow / fast, final stage
     - +0.145 / -0.006 ns
     - +0.062 / -0.012 ns (fast: u_ingress.car_data[45]_reg to u_lane2)
   * - cells / cell area
     - 33,458 / 564,565 um2
     - 33,052 / 562,273 um2
   * - routing markers / antenna nets / nets the extraction misses
     - 0 / 1 / 0
     - 0 / 1 / 0

The worst output path now reads::

   1    0.044    0.277    5.019    6.043 ^ u_lane2/scan_out[0] (eq_lane)
   ...
                                    -0.203   slack (VIOLATED)

where run 9 had a sg13g2_buf_1 at 0.309 pF and 1.945 ns of slew on the same kind of path.

Flat timing
-----------

``make flat-timing`` on run seward_eq 10 with the repaired lane of run 18 (both final netlists and SPEF files)::

   flat func slow: setup -2.285 ns (TNS -1301.820 ns), hold -1.037 ns, pins without parasitics 0
   flat func fast: setup 2.147 ns (TNS 0.000 ns), hold -0.604 ns, pins without parasitics 0
   flat shift slow: setup 6.384 ns (TNS 0.000 ns), hold -1.037 ns, pins without parasitics 0
   flat shift fast: setup 7.384 ns (TNS 0.000 ns), hold -0.604 ns, pins without parasitics 0

The setup miss is the lane's own worst path, u_maps.u_channel_high.rdata[1]_reg to u_pool.g_mult[6].u_mult.b_q[12]_reg, in each of the four lanes. The hold misses are on the top's outputs, such as llr_data[85]: the top's constraints place the output's external delay at the mean clock arrival of the registers, and read flat that mean takes in the lanes' registers, whose clock arrives about 1.5 ns after the top's (3.655 ns at u_lane2's u_output.g_spare[2].spare_word[114]_reg against 2.158 ns at llr_data[85]_reg). The hierarchical check at the top, which sees the lanes through their views, takes the mean of the top's own registers. The flat check therefore does not yet judge the top's ports as sign-off does; this is listed as a weakness of the script.

Scan flush
----------

``make scan-flush`` on the repaired lane's final netlist (7,583 scan flops) passed: ``SCAN FLUSH PASS: 3 chains, 2628 shift cycles`` (Verilator build 770 s, flush 29 s). On the final netlists of run seward_eq 10 with four copies of that lane (34,689 scan flops) it passed as well: ``SCAN FLUSH PASS: 16 chains, 2628 shift cycles`` (build 1,428 s, flush 95 s).

Local clock buffers in the lane
-------------------------------

The lane's whole sign-off run found 29 register clock pins over the 150 ps clock transition limit at the typical corner (393 ps at u_detector.g_context[1].held_noise[30]_reg). A probe on the routed lane found 120 clock nets with a register over 200 um from the buffer that drives it, up to 1,334 um: the tree builder's leaves under the clock gates of u_detector.g_context[0] and [1] hold the held_noise registers, which lie together far from the rest of their gate's registers. The flow's clock buffers were also followed by clock gates up to 1,149 um away, which the tree builder moves towards their registers.

Since commit 49dba7c the clock stage gathers registers and gates over 200 um from their buffer in clusters of at most 8 within 100 um, and gives each cluster a sg13g2_buf_8 at its centre, driven by the net that drives the leaf's buffer. On the routed lane of run 18 (typical corner, placement estimates, a probe without legalization) it moved 354 registers and gates onto 182 buffers; the register clock pins over 150 ps fell from 50 to 0 and the worst transition from 0.527 to 0.058 ns. Regrouping the far registers onto other leaves of their gate's tree instead moved 356 of them, but left the 50 pins over the limit, since no leaf of those trees lies near the held_noise registers.

Run eq_lane 19 (synthesis of commit 0bcf6e2, clock stage of commit 49dba7c, 8 threads) moved 416 registers and gates onto 220 local buffers. After the tree and its repair it reads setup -0.248 ns (TNS -6.97 ns) and hold +0.017 ns on placement estimates, against -0.323 ns (TNS -11.2 ns) and +0.039 ns on run 18, with 95,023 cells and 1,399,721 um2. The local buffers add the wire to their input to their registers' clock: the latest register clock arrival is 4.313 ns at u_detector.g_context[1].held_noise[3]_reg, against the balance target of 3.449 ns.

Sign-off of the repaired lane
-----------------------------

``signoff run signoff/eq_lane.toml --record -j 7`` on run eq_lane 18 repaired with the trunk fix ended in about 2 h 10 min::

   SIGNOFF FAIL eq_lane (not signed off): 18 passed; failed: routing, drc, lvs, parasitics; open: size, rtl, antenna, slack, clocks, electrical

Routing, DRC (the main and the extra rules, 7,023 s), LVS and parasitics passed every item of their own and failed only on their pending rows from the run before the trunk fix ("nothing fails under the pending row"), which were then removed. Setup reads -2.961 ns (957 of 15,565 endpoints), hold +0.071 ns, 491 pins over the transition limit at the slow corner, 2 antenna nets (ratios 299.2 and 215.7) and 29 register clock pins over 150 ps at the typical corner. With the rows removed, ``signoff run signoff/eq_lane.toml --only drc,lvs -j 7`` on the same GDS passed both (DRC 6,275 s, LVS 1,879 s), which lets the top's sign-off take the lanes as black boxes.

Sign-off of the top
-------------------

``signoff run signoff/seward_eq.toml --record -j 10`` on run seward_eq 10 ran whole in about 45 minutes, with the lanes taken as black boxes on the lane run above and the kit's extra rules left out (``[decks] extra_rules = false``), and wrote the top's row of runs/signoff.csv::

   PASS  drc          3 of 3 items passed, 2227 s
           note: black boxes, not checked inside: eq_lane (passed in build/signoff/eq_lane_decks_eco2/report.json)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   FAIL  lvs          11 of 12 items passed, 2130 s
           fail pending/*: nothing fails under the pending row seward_eq:lvs: remove the row
   PASS  ir           2 of 2 items passed, 1692 s
   OPEN  slack        34 of 36 items passed, 315 s
           fail setup/func/slow_1p08V_125C: -0.10252 ns (at least 0), u_lane0/llr_valid to u_merge.g_lane[0].u_buffer.entries[1][22]_reg/D; 10 of 9597 endpoints miss, by 0.5518 ns in all
           fail output_setup/func/slow_1p08V_125C: -0.3728 ns (at least 0), u_lane3/scan_out[0] to scan_out[9]; 3 of 197 endpoints miss, by 0.6907 ns in all
   OPEN  levels       0 of 1 items passed, 0 s
           fail eq_lane: build/signoff/eq_lane_whole_eco2/report.json says FAIL
   SIGNOFF FAIL seward_eq (not signed off): 22 passed; failed: crossings, macros, lvs, record; open: mutants, antenna, slack, electrical, levels

DRC, LVS, routing, parasitics, macros, IR drop, clocks, gatesim, rtl, equivalence and hold at every corner (+0.005 ns) pass their items; LVS, macros and record failed only on pending rows that the run made obsolete (the top's DRC 'tool:' row among them), which were removed. The electrical check finds 23 pins over the transition limit at the slow corner (worst 1.312 ns at _20931_/B), and one antenna net remains (net22216, ratio 249.7).

Crossings failed on names: the synthesis of commit 0bcf6e2 keeps the handshakes' acknowledge registers as u_cdc.u_*_rx.ack and the core-state flags as u_control.running and u_control.configured, which the crossing entries did not name, so 7 crossings were unlisted and two entries matched nothing. With the entries renamed (commit 96e70a7), ``--only crossings`` on the same run passes 7 of 7 items.

Own checks on this pass
-----------------------

On the repaired lane of run 18 and on run seward_eq 10 (final databases):

- ``make check-longlife``: every derate and transition limit in force in both modes at both corners, at both levels.
- ``make clock-report`` (register clock arrival in ns, extracted parasitics)::

     clock  corner registers       min      mean       max    spread
     lane clk    slow  7587     2.390     3.212     3.626     1.235
     lane clk    fast  7587     1.084     1.463     1.820     0.735
     top  clk    slow  3949     0.949     2.459     2.642     1.693
     top  hclk   slow   415     1.753     1.821     1.905     0.152
     top  clk    fast  3949     0.520     1.139     1.266     0.747
     top  hclk   fast   415     0.790     0.850     0.930     0.140

- ``scripts/trunk_report.py`` fails at both levels: 32 trunk segments on Metal3 away from their pins in the lane (17 of them on clock_h0100_1_net) and 23 at the top (11 on clock_branch_2_net, 86.6 um of Metal3 runs, and 10 on the nets of repair buffers that the top's timing repair put into the trunk, net27218 to net27220). The repair stage's incremental global route ran without the routing stage's layer setting, so the trunk nets that it routes again whole got guides on Metal3; since commit 1a517a2 it sets clock nets to Metal4 and Metal5 first. Run eq_lane 19's routing stage also fails the report, with 19 short pieces on Metal3: its global route, at an overflow of 240 against 90 on run 18, took the trunk rule off seven trunk nets to ease congestion (GRT-0273), which run 18's did on four. Neither fix has been laid out yet.

Run eq_lane 19 after routing
----------------------------

Global route took 48 minutes (12 on run 18) and left an overflow of 240 (Metal4 167, Metal2 50), spread over the lane rather than on the local clock buffers' nets; setup read -1.945 ns (TNS -810.7 ns) and hold -0.236 ns on global-route parasitics, against -2.162 ns on run 18. Detailed routing took 6,714 s and ended with no marker and 12 antenna nets after its antenna round. Its repair stage was stopped at landing, since it could not end in the session; it reruns with the repair stage of this commit.
