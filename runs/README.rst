Runs
====

Each run that decided something has a record in this folder. Timing figures are at the slow corner with the long-life derates, OCV and uncertainty, with ideal clocks and no extracted parasitics until the clock tree is built. Hold, overflow and DRC are given once a run reaches the stage that measures them.

.. list-table::
   :header-rows: 1

   * - run
     - record
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - eq_lane 1, first complete RTL
     - eq_lane, first full-size placement
     - placement
     - -13.94
     - -9,373
     - not run
     - not run
     - not run
     - 1,714,476
   * - eq_lane 2, detector fixes
     - eq_lane, third placement (table)
     - placement
     - -4.80
     - -2,810
     - not run
     - not run
     - not run
     - 1,709,930
   * - eq_lane 3, names kept, arrays as flops
     - eq_lane, third placement
     - placement
     - -4.255
     - -3,455
     - not run
     - not run
     - not run
     - 1,422,011
   * - eq_lane 4, RTL eaced48 with the area rework
     - eq_lane, placement on the reworked RTL
     - placement
     - -4.193
     - -4,372
     - not run
     - not run
     - not run
     - 1,387,203
   * - eq_lane 5, RTL eaced48, no abc buffering in synthesis
     - eq_lane and seward_eq, placement without abc buffering
     - placement
     - -4.608
     - -4,672
     - not run
     - not run
     - not run
     - 1,378,242
   * - eq_lane 6, RTL 5b11965, no generic abc pass, rebuffer chains removed
     - eq_lane, placement closure: synthesis, repair and RTL
     - placement
     - -3.521
     - -3,154
     - not run
     - not run
     - not run
     - 1,424,391
   * - eq_lane 8, RTL 888ddcf, no routability mode
     - eq_lane, placement closure: synthesis, repair and RTL
     - placement
     - -2.476
     - -605
     - not run
     - 39,415 (probe, no tree)
     - not run
     - 1,328,282
   * - eq_lane 12, RTL 6ff09ab, fences lifted for global placement
     - eq_lane, placement closure: synthesis, repair and RTL
     - placement
     - -1.052
     - -13.2
     - not run
     - not run
     - not run
     - 1,216,619
   * - eq_lane 13, RTL af99e5e
     - eq_lane, placement closure: synthesis, repair and RTL
     - placement
     - -0.324
     - -5.49
     - not run
     - not run
     - not run
     - 1,211,961
   * - eq_lane 14, RTL af99e5e, outline 1,469.28 x 2,559.06 um
     - eq_lane, placement closure: synthesis, repair and RTL
     - placement
     - -0.051
     - -0.154
     - not run
     - not run
     - not run
     - 1,210,722
   * - eq_lane 15, memory stack with three 151.2 um channels
     - eq_lane, memory columns
     - placement, global route probe
     - -0.105
     - -0.209
     - not run
     - 20,165
     - not run
     - 1,214,877
   * - eq_lane 16, memories in two edge columns
     - eq_lane, memory columns
     - placement, global route probe
     - +0.004
     - 0
     - not run
     - 6
     - not run
     - 1,205,730
   * - eq_lane 17, fenced registers returned to their strips
     - memory columns record (check), first full pass
     - placement
     - -0.004
     - -0.004
     - not run
     - not run
     - not run
     - 1,205,730
   * - eq_lane 17, clock stage at 133edf6
     - first full pass
     - clock tree, global route
     - -1.494
     - -336.2
     - +0.025
     - 62
     - not run
     - 1,373,000
   * - eq_lane 17, clock stage at fd2cb4f
     - first full pass
     - clock tree, global route
     - -0.642 (-2.191 at global route)
     - -272.4
     - +0.025
     - 71 (124 at ten iterations)
     - not run
     - 1,373,142
   * - eq_lane 17, clock stage at c4ff022, routed
     - first routed pass
     - detailed route, final
     - -2.057 (sign-off -2.400)
     - -594
     - -1.236 slow, -0.846 fast
     - 124
     - 0 markers, 13 antenna nets
     - 1,376,092
   * - eq_lane 17, tree at 300 um (clock stage at fefb0a4)
     - Lane clock tree at 300 um
     - clock tree
     - -0.501
     - -26.3
     - +0.048
     - not run
     - not run
     - 1,336,971
   * - eq_lane 17, tree at 300 um, routed
     - first routed pass
     - detailed route, final
     - -2.398
     - -417
     - -0.402 slow, -0.446 fast
     - 144
     - 0 markers, 18 antenna nets
     - 1,341,087
   * - eq_lane 18, names kept in synthesis, rows 3 um from the memories
     - Lane H-tree and second full pass
     - placement
     - -0.068
     - -0.400
     - not run
     - not run
     - not run
     - 1,207,318
   * - eq_lane 18, H-tree with balanced register groups
     - Lane H-tree and second full pass
     - clock tree
     - -0.323
     - -11.2
     - +0.039
     - not run
     - not run
     - 1,401,914
   * - eq_lane 18, global route without repair
     - Lane H-tree and second full pass
     - global route
     - -2.162
     - -750.6
     - -0.325
     - 90
     - not run
     - 1,401,914
   * - eq_lane 18, routed
     - Lane H-tree and second full pass
     - detailed route, final
     - -1.888
     - -135.4
     - -0.403 slow, -0.194 fast
     - 90
     - 0 markers, 11 antenna nets
     - 1,405,583
   * - eq_lane 18, repair stage of commit 5493a90
     - "Repair stage on run eq_lane 18, and the top on its views"
     - repair on the routed database, final
     - -2.151 (sign-off -2.749)
     - -281.0
     - +0.031 slow, -0.029 fast
     - 90
     - 0 markers, 2 antenna nets; sign-off: 24 trunk nets open
     - 1,421,265
   * - eq_lane 18, repair stage with the trunk fix (commit 6fa7f43)
     - "Repair stage on run eq_lane 18, and the top on its views"
     - repair on the routed database, final
     - -2.347
     - -288.4
     - +0.036 slow, +0.018 fast
     - 90
     - 0 markers, 2 antenna nets, no open net
     - 1,421,265
   * - seward_eq 1, scan_en unbuffered
     - seward_eq, first placement
     - placement
     - -157.17
     - -346.36
     - not run
     - not run
     - not run
     - 500,622
   * - seward_eq 2, test pins free during repair
     - seward_eq, first placement
     - placement
     - -1.061
     - -56.09
     - not run
     - not run
     - not run
     - 506,789
   * - seward_eq 3, repair_timing after repair_design, lane views of eq_lane 3
     - this table
     - placement
     - -0.149
     - -0.424
     - not run
     - not run
     - not run
     - 514,909
   * - seward_eq 4, lane views of eq_lane 4
     - eq_lane and seward_eq, placement without abc buffering
     - placement
     - +0.137
     - 0
     - not run
     - not run
     - not run
     - 512,020
   * - seward_eq 5, no abc buffering, lane views of eq_lane 5
     - eq_lane and seward_eq, placement without abc buffering
     - placement
     - +0.093
     - 0
     - not run
     - not run
     - not run
     - 513,219
   * - seward_eq 6, lane views of eq_lane 12 (old lane outline)
     - eq_lane, placement closure: synthesis, repair and RTL
     - placement
     - +0.241
     - 0
     - not run
     - not run
     - not run
     - 511,229
   * - seward_eq 7, lane views of eq_lane 14 (outline 1,469.28 x 2,559.06 um)
     - seward_eq, band grid and pin rows on the lane's new outline
     - placement
     - +0.099
     - 0
     - not run
     - not run
     - not run
     - 506,842
   * - seward_eq 8, lane views of eq_lane 16
     - eq_lane, memory columns
     - placement
     - +0.120
     - 0
     - not run
     - not run
     - not run
     - 507,065
   * - seward_eq 8, clock stage on lane views after the tree
     - first full pass
     - clock tree, global route
     - -0.278
     - -5.9
     - -0.028
     - 152 (196 at ten iterations)
     - not run
     - 574,855
   * - seward_eq 8, drop buffers, lane views of the 300 um tree, routed
     - first routed pass
     - detailed route, final
     - +0.009
     - 0
     - -0.206 slow, -0.212 fast
     - 156
     - 0 markers, 3 antenna nets
     - 558,866
   * - seward_eq 8, routed, after the repair stage
     - first routed pass
     - repair on the routed database, final
     - -0.741
     - -0.946
     - +0.200 slow, +0.050 fast
     - 156
     - 0 markers, 0 antenna nets
     - 562,903

   * - seward_eq 9, lane views of eq_lane 18 before repair, band memories 2 um apart, TopMetal2 of 16 um
     - "Repair stage on run eq_lane 18, and the top on its views"
     - placement
     - +0.284
     - 0
     - not run
     - not run
     - not run
     - 507,284
   * - seward_eq 9, clock tree
     - "Repair stage on run eq_lane 18, and the top on its views"
     - clock tree
     - -1.009
     - -2.46
     - +0.050
     - not run
     - not run
     - 559,913
   * - seward_eq 9, global route
     - "Repair stage on run eq_lane 18, and the top on its views"
     - global route
     - -1.781
     - -6.44
     - +0.008
     - 75
     - not run
     - 559,913
   * - seward_eq 9, routed, repair stage with the trunk fix
     - "Repair stage on run eq_lane 18, and the top on its views"
     - repair on the routed database, final
     - -1.568 (sign-off -1.681 on scan_out, -0.414 from llr_ready)
     - -2.59
     - +0.145 slow, -0.006 fast
     - 75
     - 0 markers, 1 antenna net, no open net
     - 564,565

   * - eq_lane 18, repaired with the trunk fix, whole sign-off run
     - "Repaired lane in sign-off, top run 10, and local clock buffers in the lane"
     - sign-off
     - -2.961 (sign-off), -2.347 (flow)
     - -539.7 (sign-off)
     - +0.071
     - 90
     - DRC, LVS, routing and parasitics pass their items; 2 antenna nets
     - 1,421,265
   * - seward_eq 10, placement
     - "Repaired lane in sign-off, top run 10, and local clock buffers in the lane"
     - placement
     - +0.182
     - 0
     - not run
     - not run
     - not run
     - 507,450
   * - seward_eq 10, clock tree
     - "Repaired lane in sign-off, top run 10, and local clock buffers in the lane"
     - clock tree
     - -1.099
     - -2.70
     - +0.050
     - not run
     - not run
     - 559,066
   * - seward_eq 10, global route
     - "Repaired lane in sign-off, top run 10, and local clock buffers in the lane"
     - global route
     - -0.059
     - -0.13
     - +0.002
     - 123
     - not run
     - 559,066
   * - seward_eq 10, routed, repair stage with the second design repair
     - "Repaired lane in sign-off, top run 10, and local clock buffers in the lane"
     - repair on the routed database, final, whole sign-off run
     - -0.203 (flow, scan_out[9] in functional mode); sign-off -0.103 (llr_valid into u_merge) and -0.373 (scan_out[9])
     - -0.20 (flow); -0.55 and -0.69 (sign-off)
     - +0.062 slow, -0.012 fast (flow); +0.005 (sign-off)
     - 123
     - 0 markers, no open net; sign-off DRC passes with the lanes as black boxes; 1 antenna net
     - 562,273
   * - eq_lane 19, synthesis 0bcf6e2, local clock buffers
     - "Repaired lane in sign-off, top run 10, and local clock buffers in the lane"
     - clock tree
     - -0.248
     - -6.97
     - +0.017
     - not run
     - not run
     - 1,399,721
   * - eq_lane 21, clock tree, gate copies, no group balance
     - "Lane run 21 with copied clock gates and fitted estimates, and top run 11 on the new outline"
     - clock tree
     - -0.389
     - -3.92
     - +0.047
     - not run
     - not run
     - 1,354,715
   * - eq_lane 21, global route and bounded setup repair
     - "Lane run 21 with copied clock gates and fitted estimates, and top run 11 on the new outline"
     - global route
     - -2.175 before, -0.693 after the repair
     - -177.5 before, -65.1 after
     - -0.088
     - 49
     - not run
     - not measured
   * - eq_lane 21, routed, repair stage, final
     - "Lane run 21 with copied clock gates and fitted estimates, and top run 11 on the new outline"
     - repair on the routed database, final, whole sign-off run
     - -0.893 (flow); sign-off -1.530
     - -43.3 (flow); sign-off -132.4
     - +0.026 slow, -0.062 fast (flow); sign-off -0.030
     - 49
     - 0 markers; 4 antenna nets; sign-off DRC and LVS pass
     - 1,367,446
   * - seward_eq 11, on the views of eq_lane 21, final
     - "Lane run 21 with copied clock gates and fitted estimates, and top run 11 on the new outline"
     - repair on the routed database, final, sign-off
     - -0.096 (flow); sign-off -0.078 (scan_out[9])
     - -0.10 (flow)
     - +0.124 slow, +0.047 fast (flow)
     - not measured
     - 0 markers; 1 antenna net
     - 562,390
   * - eq_lane 22, run 21's routed lane, repair stage without sg13g2_buf_1, final
     - "Lane run 22 without sg13g2_buf_1 in the repair stage, and run 21 repeated"
     - repair on the routed database, final
     - -2.650 (flow)
     - -226.5 (flow)
     - +0.098 slow, -0.034 fast (flow)
     - 49
     - 0 markers; 3 antenna nets
     - 1,367,406
   * - eq_lane 23, run 21's repair stage repeated on the same routed lane, final
     - "Lane run 22 without sg13g2_buf_1 in the repair stage, and run 21 repeated"
     - repair on the routed database, final
     - -0.893 (flow)
     - -43.3 (flow)
     - +0.026 slow, -0.062 fast (flow)
     - 49
     - 0 markers; 4 antenna nets
     - 1,367,446
   * - seward_eq 12, on the views of eq_lane 22 and 23, final
     - "Lane run 22 without sg13g2_buf_1 in the repair stage, and run 21 repeated"
     - repair on the routed database, final
     - -0.078 (flow)
     - -0.078 (flow)
     - -0.010 slow, +0.011 fast (flow)
     - not measured
     - 0 markers; 0 antenna nets
     - 562,239
   * - eq_lane 24, run 23's routed and repaired lane through the sizing stage, final
     - "Sizing stage on the routed lane (run eq_lane 24), and the top on its views (runs seward_eq 13 and 14)"
     - sizing on the routed database, final, whole sign-off run
     - -0.769 (flow); sign-off -1.116
     - -18.7 (flow); sign-off -73.0
     - +0.189 slow, +0.044 fast (flow); sign-off +0.025
     - 49
     - 0 markers; 2 antenna nets; sign-off DRC and LVS pass
     - 1,368,892
   * - seward_eq 13, on the views of eq_lane 23, final
     - "Sizing stage on the routed lane (run eq_lane 24), and the top on its views (runs seward_eq 13 and 14)"
     - repair on the routed database, final
     - -0.096 (flow)
     - -0.096 (flow)
     - +0.124 slow, +0.047 fast (flow)
     - 64 (global route)
     - 0 markers; 1 antenna net
     - 562,390
   * - seward_eq 14, on the views of eq_lane 24, sizing stage, final
     - "Sizing stage on the routed lane (run eq_lane 24), and the top on its views (runs seward_eq 13 and 14)"
     - sizing on the routed database, final, whole sign-off run
     - -0.013 (flow); sign-off -0.043 (scan_out[9])
     - -0.013 (flow); sign-off -0.043
     - +0.084 slow, +0.052 fast (flow); sign-off +0.075
     - 94 (global route)
     - 0 markers; 0 antenna nets; sign-off DRC and LVS pass
     - 563,083
   * - seward_eq 15, scan ports of lanes 2 and 3 on the east edge, sizing stage, final
     - "Sizing stage on the routed lane (run eq_lane 24), and the top on its views (runs seward_eq 13 and 14)"
     - sizing on the routed database, final, whole sign-off run
     - +0.412 (flow); sign-off +0.208
     - 0 (flow and sign-off)
     - +0.052 slow, +0.049 fast (flow); sign-off +0.072
     - 44 (global route)
     - 0 markers; 0 antenna nets; sign-off DRC and LVS pass
     - 559,389
   * - eq_lane 25, run 23's routed and repaired lane through the sizing stage with repeaters and diodes, final
     - "Repeaters and diodes in the sizing stage (run eq_lane 25), and the top on its views (run seward_eq 16)"
     - sizing on the routed database, final, whole sign-off run
     - -0.778 (flow); sign-off -1.126
     - -17.4 (flow); sign-off -59.3
     - +0.189 slow, +0.028 fast (flow); sign-off +0.022
     - 49
     - 0 markers; 0 antenna nets; sign-off DRC, LVS and antenna pass
     - 1,371,024
   * - seward_eq 16, on the views of eq_lane 25, sizing stage with repeaters, final
     - "Repeaters and diodes in the sizing stage (run eq_lane 25), and the top on its views (run seward_eq 16)"
     - sizing on the routed database, final, whole sign-off run
     - +0.201 (flow); sign-off +0.218
     - 0 (flow and sign-off)
     - +0.081 slow, +0.051 fast (flow); sign-off +0.066
     - 46 (global route)
     - 0 markers; 0 antenna nets; sign-off DRC, LVS and antenna pass
     - 560,403
   * - eq_lane 26, run 25's sized lane through the first skew stage, final
     - "Skew stage on sign-off's parasitics (runs eq_lane 26 and 27), and the top on its views (run seward_eq 18)"
     - skew on the routed database, final, sign-off timing groups only
     - sign-off -0.949
     - sign-off -40.9
     - sign-off +0.013
     - 49 (run 23's global route)
     - not judged
     - not recorded
   * - eq_lane 27, run 25's sized lane through the skew stage of commit ffa3759, final
     - "Skew stage on sign-off's parasitics (runs eq_lane 26 and 27), and the top on its views (run seward_eq 18)"
     - skew on the routed database, final, whole sign-off run
     - -0.582 (flow, unscaled extraction); sign-off -0.960
     - sign-off -40.2
     - +0.193 slow, +0.012 fast (flow); sign-off +0.015
     - 49 (run 23's global route)
     - 0 markers; 0 antenna nets; sign-off DRC, LVS and antenna pass
     - 1,374,401
   * - seward_eq 17, on the views of eq_lane 26
     - "Skew stage on sign-off's parasitics (runs eq_lane 26 and 27), and the top on its views (run seward_eq 18)"
     - stopped by hand in its skew stage's routing
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - seward_eq 18, on the views of eq_lane 27
     - "Skew stage on sign-off's parasitics (runs eq_lane 26 and 27), and the top on its views (run seward_eq 18)"
     - stopped in the clock stage (a band memory's clock 0.692 ns ahead, window 0.7 to 1.0 ns)
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - eq_lane 28, run 25's sized lane through the skew stage of commit 026d1d0, final
     - "Pin-box loads in the skew stage (run eq_lane 28), and the top on its views (run seward_eq 19)"
     - skew on the routed database, final, whole sign-off run
     - -0.555 (flow, unscaled extraction); sign-off -0.931
     - sign-off -38.7
     - +0.193 slow, +0.029 fast (flow); sign-off +0.018
     - 49 (run 23's global route)
     - 0 markers; 0 antenna nets; sign-off DRC, LVS and antenna pass
     - 1,374,648
   * - seward_eq 19, on the views of eq_lane 28, final
     - "Pin-box loads in the skew stage (run eq_lane 28), and the top on its views (run seward_eq 19)"
     - skew stage, final, whole sign-off run
     - +0.533 (flow); sign-off +0.284
     - 0 (flow and sign-off)
     - +0.087 slow, +0.050 fast (flow); sign-off +0.085
     - 40 (global route)
     - 0 markers; 0 antenna nets; sign-off DRC (main rules, lanes as black boxes), LVS and antenna pass
     - 559,768
   * - eq_lane 29, registered rounder selects and the d1 multicycle path (commit 6cb4f94), from synthesis, clock tree
     - "Registered rounder selects and multicycle operand paths (runs eq_lane 29 to 31)"
     - clock tree (stopped)
     - -0.676
     - -20.2
     - +0.049
     - not run
     - not run
     - 1,354,065
   * - eq_lane 30, multicycle operand paths from the selects, det H and d1 (commit 36d444d), global route and bounded repair
     - "Registered rounder selects and multicycle operand paths (runs eq_lane 29 to 31)"
     - global route (stopped in detailed routing)
     - -1.723 before, -1.480 after the repair
     - -191.2 before, -89.5 after
     - +0.001
     - 53
     - not run
     - not measured
   * - eq_lane 31, top search select, false paths from the rounders' other inputs, registered alignment controls (commit 5632cf2), clock tree
     - "Registered rounder selects and multicycle operand paths (runs eq_lane 29 to 31)"
     - clock tree
     - -0.239
     - -3.53
     - +0.045
     - not run
     - not run
     - 1,350,066
   * - eq_lane 31, global route
     - "Registered rounder selects and multicycle operand paths (runs eq_lane 29 to 31)"
     - global route (repair skipped at the overflow)
     - -1.155
     - -130.7
     - -0.004
     - 182
     - not run
     - not measured
   * - eq_lane 31, routed, repair stage (sign-off timing on a scratch final stage of its database)
     - "Registered rounder selects and multicycle operand paths (runs eq_lane 29 to 31)"
     - repair on the routed database
     - -0.686 before, -0.326 after the repair (flow); sign-off -0.877 (261 endpoints)
     - -12.58 before, -1.27 after (flow); sign-off -60.96
     - +0.050 fast (flow); sign-off +0.067
     - 182 (global route)
     - 0 markers; 5 antenna nets; sign-off electrical fails (211 transition pins, slow corner)
     - 1,359,180
   * - eq_lane 31, sizing stage (sign-off timing on a scratch final stage of its database)
     - "Registered rounder selects and multicycle operand paths (runs eq_lane 29 to 31)"
     - sizing on the routed database
     - sign-off -0.665 (76 endpoints)
     - sign-off -10.08
     - sign-off +0.063
     - 182 (global route)
     - 0 markers; 0 antenna nets; sign-off electrical fails (15 transition pins, 4 capacitance pins, slow corner)
     - 1,361,921
   * - eq_lane 31, skew stage, final (sign-off timing checks alone)
     - "Registered rounder selects and multicycle operand paths (runs eq_lane 29 to 31)"
     - skew on the routed database, final
     - -0.223 (flow, unscaled extraction); sign-off -0.501 (24 endpoints)
     - -1.12 (flow); sign-off -3.81
     - +0.161 slow, +0.013 fast (flow); sign-off +0.071
     - 182 (global route)
     - 0 markers; 0 antenna nets; sign-off electrical fails on 1 memory output pin (66.33 fF against 64)
     - 1,363,941
   * - eq_lane 32, mended lane RTL (commit e1c9339), clock tree
     - "Mended faults in one new layout (runs eq_lane 32 and seward_eq 20)"
     - clock tree
     - -0.325
     - -4.80
     - +0.049
     - not run
     - not run
     - not measured
   * - eq_lane 32, global route
     - "Mended faults in one new layout (runs eq_lane 32 and seward_eq 20)"
     - global route (repair skipped at the overflow)
     - -1.103
     - -116.9
     - +0.014
     - 534
     - not run
     - not measured
   * - eq_lane 32, routed, repair, sizing and skew stages
     - "Mended faults in one new layout (runs eq_lane 32 and seward_eq 20)"
     - skew on the routed database
     - -0.603 before and -0.183 after the repair (flow); -0.543 on sign-off's parasitics after the skew stage
     - -9.25 before the repair (flow)
     - not measured
     - 534 (global route)
     - 0 markers after routing; 5 Metal5 shorts between tie nets after the skew stage
     - 1,366,147
   * - eq_lane 32, tie stage, final (whole sign-off run)
     - "Mended faults in one new layout (runs eq_lane 32 and seward_eq 20)"
     - tie cells beside their memory pins, final
     - -0.192 (flow, unscaled extraction); sign-off -0.463 (52 endpoints)
     - -1.17 (flow); sign-off -7.22
     - +0.161 slow, -0.005 fast (flow); sign-off +0.064
     - 534 (global route)
     - 0 markers; 0 antenna nets; sign-off DRC and LVS pass, electrical fails (3 transition pins)
     - 1,366,163
   * - eq_lane, tie cells fenced with their memories' pin registers (trial, not committed)
     - "Mended faults in one new layout (runs eq_lane 32 and seward_eq 20)"
     - global route (repair skipped at the overflow)
     - -1.227
     - -136.9
     - not measured
     - 256
     - not run
     - not measured
   * - seward_eq 20, on the views of eq_lane 32 before its tie stage, final
     - "Mended faults in one new layout (runs eq_lane 32 and seward_eq 20)"
     - final
     - +0.239 (flow); sign-off +0.128
     - 0
     - +0.112 slow, +0.045 fast (flow); sign-off +0.066
     - not recorded
     - 0 markers; 0 antenna nets
     - 559,982
   * - eq_lane 33, diodes at the blocks' edges (flow of commit f21d529), global route
     - "Antenna diodes at the blocks' edges and the hclk chains (runs eq_lane 33 and seward_eq 21)"
     - global route (repair skipped at the overflow)
     - -1.158
     - -97.9
     - +0.004
     - 549
     - not run
     - not measured
   * - eq_lane 33, routed through the tie stage, final (whole sign-off run)
     - "Antenna diodes at the blocks' edges and the hclk chains (runs eq_lane 33 and seward_eq 21)"
     - final
     - -0.111 (flow, unscaled extraction); sign-off -0.403 (26 endpoints)
     - -0.396 (flow); sign-off -4.833
     - +0.178 slow, +0.051 fast (flow); sign-off +0.075
     - 549 (global route)
     - 0 markers; 0 antenna nets; sign-off DRC and LVS pass, electrical open (3 transition pins); make check-antenna passes
     - 1,371,676
   * - seward_eq 21, hclk chains and clustering exponent 2, on the views of eq_lane 33, final
     - "Antenna diodes at the blocks' edges and the hclk chains (runs eq_lane 33 and seward_eq 21)"
     - final
     - +0.302 (flow); sign-off +0.342
     - 0
     - +0.121 slow, +0.052 fast (flow); sign-off +0.086
     - 85
     - 0 markers; 0 antenna nets; make check-antenna passes
     - 572,445

signoff.csv is written by `signoff run signoff/eq_lane.toml --record` and `signoff run signoff/seward_eq.toml --record`; it holds the figures of the whole runs on runs eq_lane 33 and seward_eq 21.

Other records: "Quantization floor of the equalizer" (model), "Lane size at first synthesis and NUM_MULT" (synthesis), "eq_lane, power grid with Metal5 straps over the logic" (floorplan), "Floorplan check on a damaged database" (the floorplan check seen to fail) and "eq_lane, first global routes and where they overflow" (clock tree and global routing), "Lane clock tree at 300 um" (clock tree), "First routed pass" (detailed routing, repair on the routed database and sign-off), "Lane H-tree and second full pass" (register names, NW.b1, the lane's H-tree and run eq_lane 18), "Top, whole sign-off run", "Top mutants with the ceiling case", "Lane rtl check and the synthesis of arrays and constant flops" (synthesis), "Repair stage on run eq_lane 18, and the top on its views" (repair stage, the lane's whole run and run seward_eq 9), "Repaired lane in sign-off, top run 10, and local clock buffers in the lane" (second design repair, run seward_eq 10, flat timing, scan flush and the lane's local clock buffers), "eq_lane, placement parasitic estimates against extraction" (estimates), "Lane run 21 with copied clock gates and fitted estimates, and top run 11 on the new outline" (clock gate copies, no group balance, bounded repair at global route, runs eq_lane 21 and seward_eq 11), "Lane run 22 without sg13g2_buf_1 in the repair stage, and run 21 repeated" (the repair stage without sg13g2_buf_1, and its cause), "Sizing stage on the routed lane (run eq_lane 24), and the top on its views (runs seward_eq 13 and 14)" (the sizing stage, runs eq_lane 24 and seward_eq 13 to 15, and the scan ports of lanes 2 and 3 moved to the east edge) "Repeaters and diodes in the sizing stage (run eq_lane 25), and the top on its views (run seward_eq 16)" (repeaters and diodes in the sizing stage, runs eq_lane 25 and seward_eq 16, and the multiplier's path against the multiplier synthesized alone) "Skew stage on sign-off's parasitics (runs eq_lane 26 and 27), and the top on its views (run seward_eq 18)" (the skew stage, sign-off's capacitance scaling, runs eq_lane 26 and 27, and the top's runs 17 and 18 that did not finish) "Pin-box loads in the skew stage (run eq_lane 28), and the top on its views (run seward_eq 19)" (wire loads on the skew stage's new nets, the memory clock tap inside its window, runs eq_lane 28 and seward_eq 19, and the failing lane paths by launch) "Registered rounder selects and multicycle operand paths (runs eq_lane 29 to 31)" (u_inverter's registered selects, the multicycle and false paths into the multiplier operands with their assertions, and runs eq_lane 29 to 31) "Mended faults in one new layout (runs eq_lane 32 and seward_eq 20)" (the seven mends and their tests, the tie stage, the global-route band, and both levels' whole sign-off runs) and "Antenna diodes at the blocks' edges and the hclk chains (runs eq_lane 33 and seward_eq 21)" (diodes at the blocks' edges, the antenna check with diodes counted from their own metal, the hclk chains, the clustering exponent, and both levels' whole sign-off runs).

The layout picture eq_lane_place.png shows run eq_lane 31 placed (made with flow/lib/picture.py from its 3_place database), and seward_eq_place.png run seward_eq 8 placed. eq_lane_route.png shows the routed lane of run eq_lane 33 after its tie stage (final database), and seward_eq_route.png the routed top of run seward_eq 21 after its skew stage, with the signal wires on Metal2 to Metal5 (Metal2 covers most of the lane at this scale).
