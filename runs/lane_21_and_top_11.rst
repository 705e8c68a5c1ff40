Lane run 21 with copied clock gates and fitted estimates, and top run 11 on the new outline
==========================================================================================

Run eq_lane 21 is the whole lane flow of commit 212274e at 8 threads, from the synthesis of commit
0bcf6e2 (the RTL of main), on the lane core of 1,487.52 x 2,615.76 um. It is the first whole run
with the placement estimates fitted to run eq_lane 19's extraction, the pre-route setup margin of
0.3 ns, the clock gates copied into each H-tree leaf region of their registers, no padding of the
clock groups to one arrival, the bounded setup repair after global route and the antenna round
that allows congestion. Run seward_eq 11 is the top of the same commit on the views that the
flow wrote from run eq_lane 21 (one corner a session). Both ran on a machine where the build
folder had been lost, so every result was rebuilt from committed files.

Stage times (s): lane synthesis 54, floorplan 6, global placement 101, placement 190, clock tree
471, global route 417, detailed route 1,878, repair stage 1,160, final 97; top global placement 220,
placement 54, clock tree 256, global route 85, detailed route 969, repair stage 584, final 67.

Lane, stage by stage
--------------------

.. list-table::
   :header-rows: 1

   * - slow corner
     - run eq_lane 19 (balanced groups, kit estimates)
     - run eq_lane 20 (gate copies, balanced)
     - run eq_lane 21 (gate copies, no balance)
   * - placement, WNS / TNS
     - not comparable (kit estimates)
     - -0.565 / -2.39 ns
     - -0.565 / -2.39 ns
   * - clock stage, WNS / TNS / hold
     - -0.248 ns
     - -0.359 / -11.86 ns / +0.047 ns
     - -0.389 / -3.92 ns / +0.047 ns
   * - clock stage, cells / area
     - 1,399,721 um2
     - 93,468 / 1,399,632 um2
     - 92,512 / 1,354,715 um2
   * - global route overflow
     - 240
     - 44
     - 49
   * - global route, WNS / TNS
     - -1.945 / -810.7 ns
     - -1.667 / -274.7 ns
     - -2.175 / -177.5 ns
   * - after the bounded setup repair
     - not run
     - -1.065 / -137.7 ns (reroute stopped, see below)
     - -0.693 / -65.1 ns, hold -0.088 ns
   * - routed, before the repair stage (extracted)
     - -1.571 / -219.2 ns
     - not run
     - -1.003 ns, hold -0.383 slow / -0.221 fast
   * - final stage (extracted)
     - not run
     - not run
     - -0.893 / -43.3 ns, hold +0.026 slow / -0.062 fast

The clock stage of run 21 equals run 20b (the same flow without the balance, at 4 threads) to the
last figure. Run 20's balance put 883 sg13g2_buf_16 and 96 more buffers into the tree; without it
the clock-stage TNS is a third and the cell area 45,000 um2 smaller. Run 20's incremental reroute
after the setup repair ran for over 25 minutes, dropping the trunk rule net by net (GRT-0273 on
clock_h0_1, clock_h01100_1 and clock_h01110_1); it now allows congestion with 10 iterations, as the
main route does, and took under a minute of the 417 s stage. The main global route still took the
trunk rule off one net, clock_h00100_1 (GRT-0273).

Detailed routing ended with 0 markers and 34 antenna nets; the repair stage's antenna rounds left 4.

Clock report
------------

``make clock-report`` on run 21's final database (register clock arrival in ns, extracted)::

   clock  corner registers       min      mean       max    spread
   clk    slow        7592     1.457     2.442     3.050     1.593
   clk    fast        7592     0.683     1.104     1.427     0.744

Against the repaired lane of run 18 (2.390 / 3.212 / 3.626 ns at the slow corner) the mean
insertion is 0.77 ns shorter; the spread is wider (1.59 against 1.24 ns), since the groups are no
longer padded, and the memories' early clocks are among the earliest arrivals. The aim of about
2 ns of insertion is not reached.

Trunk report
------------

``scripts/trunk_report.py`` on run 21's final database fails with 36 items: short pieces of 0.6
to 15.7 um on Metal2 and Metal3 away from the pins of H-tree nets (for example clock_h0110_1_net,
six pieces). The rule is open.

Lane sign-off
-------------

``signoff run signoff/eq_lane.toml`` on run 21 (the lock was not compared, since the run was made
from a work tree outside the checkout): 22 checks pass; rtl and clocks now pass, so their pending
rows were removed; slack, electrical and antenna are open; record fails because the figures moved
(cell area 1.367 against 1.421 mm2, power 40.4 against 57.4 mW, setup -1.530 against -2.961 ns).

- setup -1.530 ns (450 of 15,853 endpoints, -132.4 ns) from u_inverter.hold_valid_reg to
  u_inverter.u_a_gate.u_gate_copy_13/GATE; hold -0.030 ns at the fast corner at
  u_maps.u_inverse.u_macro/A_DIN[52];
- 233 pins over the transition limit at the slow corner, worst wire50447/A at 2.286 ns;
- 4 antenna nets on memory inputs.

The worst path reads (flow's final stage, slow corner)::

     6    0.097    0.325    0.650    3.093 ^ u_inverter.hold_valid_reg/Q (sg13g2_sdfrbpq_2)
   ...
     3    0.035    0.228    0.324    5.986 ^ fanout50441/X (sg13g2_buf_1)
     1    0.311    1.967    1.520    7.506 ^ wire50448/X (sg13g2_buf_1)
     2    0.054    0.356    1.078    8.584 ^ wire50447/X (sg13g2_buf_1)
   ...
                   0.400    0.001   11.025 ^ u_inverter.u_a_gate.u_gate_copy_13/GATE (sg13g2_slgcp_1)

A query of each stage's database finds wire50442 to wire50448 and fanout50441 only in the repair
stage's output: the repair stage's design repair strung sg13g2_buf_1 along the enable that now
reaches 13 copies of the gate, and its second repair on placement estimates read the net short.
The enable of a copied gate is a new long net, which the copies brought. The repair stage now
leaves sg13g2_buf_1 out of its repairs; that repair stage was started on run 21's routed
database and had not finished when this record was written.

Top run 11
----------

.. list-table::
   :header-rows: 1

   * - slow corner unless noted
     - run seward_eq 10 (old outline)
     - run seward_eq 11 (new outline)
   * - final stage, setup WNS / TNS
     - -0.203 / -0.203 ns
     - -0.096 / -0.096 ns
   * - final stage, hold slow / fast
     - +0.062 / -0.012 ns
     - +0.124 / +0.047 ns
   * - cells / cell area
     - 33,052 / 562,273 um2
     - 33,166 / 562,390 um2
   * - sign-off setup
     - -0.103 ns (llr_valid into u_merge), -0.373 ns (scan_out[9])
     - -0.078 ns (u_lane3/scan_out[0] to scan_out[9], functional mode, 1 of 197 outputs); the
       path into u_merge passes
   * - sign-off transition pins, slow / typical / fast
     - 23 / 11 / 7
     - 22 / 10 / 9
   * - antenna nets
     - 1
     - 1 (u_tone_map.u_tone_map_low.rdata[55], ratio 281.6)

The top's whole sign-off run (``signoff run signoff/seward_eq.toml -j 8`` on run seward_eq 11)
says SIGNOFF FAIL on its record check alone, since the figures moved from runs/signoff.csv (die
18.98 against 18.25 mm2, power 205.3 against 272.9 mW, setup -0.078 against -0.373 ns); slack,
electrical, antenna and levels are open (levels reads the lane's FAIL). 25 checks pass, among them
goals (the die of 18.98 mm2 within the specification's 19 mm2), DRC (main rules, the lanes as black
boxes), LVS, IR drop, gatesim, clocks and rtl. The top's trunk report fails with 14 items: 7 on
clock_branch_0_net, 2 on clock_branch_2_net and 5 on net28046 and net28047, repair buffers in the
trunk. Neither run was repeated with --record.

Flat timing
-----------

``make flat-timing`` on runs seward_eq 11 and eq_lane 21 (both final netlists and SPEF files)
exits non-zero, as it must on a miss::

   flat func slow: setup -0.863 ns (TNS -145.805 ns), hold 0.064 ns, pins without parasitics 0
   flat func fast: setup 2.601 ns (TNS 0.000 ns), hold -0.027 ns, pins without parasitics 0
   flat shift slow: setup 6.321 ns (TNS 0.000 ns), hold 0.110 ns, pins without parasitics 0
   flat shift fast: setup 7.356 ns (TNS 0.000 ns), hold 0.032 ns, pins without parasitics 0

The setup miss is the lane's own worst path (u_lane0/u_inverter.hold_valid_reg to a copy of
u_a_gate), and the fast hold miss the lane's memory input u_maps.u_inverse.u_macro/A_DIN[52]. The
lane-boundary hold misses of run seward_eq 10 (-0.040 and -0.033 ns) are gone; scan_out[9] has
+0.070 ns of output setup flat, against -0.078 ns at the top's sign-off through the lane views.
