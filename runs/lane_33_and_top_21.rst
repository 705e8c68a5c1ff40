Antenna diodes at the blocks' edges and the hclk chains (runs eq_lane 33 and seward_eq 21)
==========================================================================================

Changes
-------

The lanes' and memories' abstracts carry no antenna figures, so the router's antenna check
counts neither the gates nor the wire inside a block. On the layout of runs eq_lane 32 and
seward_eq 20, the kit's antenna deck edited to count a diode only from the metal that joins it
marks three memory address nets in the lane (ratios 231 to 264 on Metal3 and Metal4, against
200) and 14 nets into the lanes at the top (up to 355 on Metal4); those figures come from that
check's report, and the project's own ``make check-antenna`` was not run on those layouts. The
same report gave clkbuf_0_hclk/A at 0.536 ns (slow) and 0.459 ns (typical) against the clock
paths' limit of 0.4 ns in the SDC.

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend
   * - antenna ratio over the rule on nets across a block's edge (lane memories, lanes at the top)
     - the blocks' abstracts have no antenna figures, so the flow's repair never saw these nets
     - an sg13g2_antennanp beside each block input pin and beside each gate that a block output
       drives, placed before global route and completed in every ECO stage (flow/lib/diodes.tcl,
       commit f21d529)
   * - hclk transition at the tree root clkbuf_0_hclk
     - the tree builder makes two trees on hclk (the held configuration's clock gate counts as
       a macro sink), about 900 um apart, and the single repeater chain towards their middle
       left the gate's root about 800 um from the last repeater
     - a buffer under the pin feeds one chain per root, each of the same number of
       sg13g2_buf_16, the last beside its root (flow/seward_eq/clock.tcl, commit 86ba7f5)
   * - the top's clock stage did not end on a trial placement (65 minutes in the tree builder's
       min-cost flow for the band's register tree)
     - costs of distance to the fourth power, about 5e8 each across the band's 5.7 mm, in an
       integer flow
     - clustering exponent 2 (commit 2e1f255); the stage then took 187 s on run seward_eq 21

``make check-antenna`` (commit f21d529) runs the kit's deck with the edit on a level's GDS and
fails on any gate over a ratio of 220; ``make check-antenna-case`` shows it failing on a
generated layout (ratio 55,388 on Metal2), and CI runs that case.

Run eq_lane 33
--------------

The lane of commit e1c9339's RTL, built from synthesis by the flow of commit f21d529 at 10
threads (run 32 ran at 8; the stages up to the clock tree are unchanged, and the clock stage
read the same setup and hold as on run 32). Stage times in seconds: synthesis 83, floorplan 10, global placement 162, placement
371, clock tree 852, global route 1,334, routing 2,673, repair 56 + 1,769, sizing 53 + 2,192,
skew 47 + 1,585, ties 1,057, final 210, GDS 10, views 50 + 34 + 37.

.. list-table::
   :header-rows: 1

   * - stage
     - diodes added at blocks' edges
     - result
   * - clock tree
     - none (stage before the diodes)
     - setup -0.325 ns, hold +0.049 ns (estimate, as run 32)
   * - global route
     - 1,388 for 1,390 pins
     - overflow 549 (run 32: 534), setup -1.158 ns (estimate); bounded repair skipped
   * - routing
     -
     - 0 markers, 15 antenna nets by the router's check
   * - repair
     - 19
     - 0 markers, 3 antenna nets
   * - sizing
     - 8
     - 3 markers, 0 antenna nets after the diode round
   * - skew
     - 9
     - 0 markers, 0 antenna nets
   * - ties
     - 6
     - 826 tie cells moved, 0 markers, 0 antenna nets
   * - final
     -
     - 95,224 cells, 1,371,676 um2; setup -0.111 ns, hold +0.178 ns slow and +0.051 ns fast
       (flow's unscaled extraction)

``make check-antenna`` on run 33's GDS (26 minutes, 4 threads): PASS, no gate over 220; four
gates stand between 200 and 201 (two inside u_maps.u_inverse.u_macro at 201 on Metal3, on the
net of A_DIN[32], which has its diode, and one sg13g2_o21ai_1 at 200 on Metal4). The same check
on the routed stage before the ECO stages (a GDS written from 5_route.odb) failed with 35 gates
over 220, mostly at the enables of copied clock gates, on nets that the router's check also
listed (15 nets); the ECO stages' diode rounds cleared them.

Run seward_eq 21
----------------

The top of commit 2e1f255 (RTL as run seward_eq 20, the hclk chains and the clustering exponent
in its clock stage, the diodes from global route on) at 8 threads from synthesis, on run eq_lane
33's views. Stage times in seconds: synthesis 16, floorplan 5, global placement 117, placement
45, clock tree 187, global route 100, routing 1,218, repair 20 + 657, sizing 20 + 519, skew 19 +
652, final 66, GDS 16.

.. list-table::
   :header-rows: 1

   * - stage
     - diodes added at blocks' edges
     - result
   * - clock tree
     - none (stage before the diodes)
     - setup +0.296 ns, hold +0.049 ns (estimate); hclk: 219 um to the registers' delay buffer
       and 1,249 um to clkbuf_0_hclk, five sg13g2_buf_16 on each chain after the one under
       the pin
   * - global route
     - 2,101 for 2,403 pins
     - overflow 85, setup +0.226 ns (estimate)
   * - routing
     -
     - 0 markers, 7 antenna nets by the router's check
   * - repair
     - 101
     - 0 markers, 2 antenna nets
   * - sizing
     - 6
     - 0 markers, 0 antenna nets
   * - skew
     - 0
     - 0 markers, 0 antenna nets
   * - final
     -
     - 35,232 cells, 572,445 um2; setup +0.302 ns, hold +0.121 ns slow and +0.052 ns fast
       (flow's unscaled extraction)

The repair stage added 101 diodes where the global-route stage's diodes had been legalized more
than 40 um from their pins or gates, or where the repair put new gates on a block's output.

clkbuf_0_hclk/A, read in OpenSTA on the final database with sign-off's parasitics of this run
(func SDC, one corner a session): 0.03 ns at the slow corner and 0.02 ns at the typical corner
(run seward_eq 20: 0.536 and 0.459 ns), and report_check_types lists no pin over a transition
limit, the clock paths' 0.4 ns included. The flow's final report lists pins over the kit's
fanout limit of 8 (place24670/X drives 12), counting the diodes as loads; sign-off counts
diodes as capacitance only and passes fanout.

Sign-off of run eq_lane 33
--------------------------

``signoff run signoff/eq_lane.toml --record -j 6`` on the tie stage's final database::

   OPEN  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 3 pins over; worst place42782/A 0.8148 ns (at most 0.8),
           u_maps.u_inverse.u_macro/A_DIN[0] 0.61 ns (at most 0.5952)
           (the same in shift mode)
           note: antenna diodes count as capacitance, and not as fanout
   OPEN  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -0.40338 ns (at least 0), u_inverter.g_term[0].value[2][9]_reg/Q
           to u_inverter.g_top[0].held_off[5]_reg/D; 26 of 15873 endpoints miss, by 4.833 ns in all
   PASS  drc, lvs, ir, antenna, gatesim, mutants, rtl, equiv, crossings, clocks, ... (26 in all)
   SIGNOFF OPEN eq_lane (not signed off): 26 passed; open: slack, electrical

The third transition pin is _107352_/A at 0.814 ns; none is over its limit at the typical
corner. Electrical is open, not failed, since its row in signoff/pending stood from run 32; the
tie stage still has no electrical round. Hold is met at every corner (+0.075 ns). Mutants: 28 of
30, and 18 of 20 in control logic; the survivors are 9 and 19 (all) and 95 and 103 (control), as
on run 32.

Own checks on run 33: the long-life set-up is in force in both modes at both corners; the clock
report gives 1.402 / 2.371 / 2.884 ns at the slow corner (min / mean / max) and 0.652 / 1.057 /
1.299 ns at the fast one; the trunk report fails with 84 items on 12 H-tree nets (53 pieces on
Metal3 and 31 on Metal2 away from their pins, up to 41.8 um; run 32: 37); the scan flush passes
the 3 chains (7,611 scan flops, 2,637 shift cycles); the routed lane fills 50.7% of its core
(scripts/die_outline.py); ``make check-antenna`` passes (above).

Sign-off of run seward_eq 21
----------------------------

``signoff run signoff/seward_eq.toml --record -j 8``, after the lane's run::

   OPEN  levels       0 of 1 items passed
   PASS  slack, electrical, antenna, macros, crossings, drc, lvs, ir, gatesim, mutants, goals, ... (29 in all)
   SIGNOFF OPEN seward_eq (not signed off): 29 passed; open: levels

Setup +0.342 ns and hold +0.086 ns at the worst mode and corner (run 20: +0.128 and +0.066 ns).
Mutants: 26 of 30 and 16 of 20 in control logic. Coverage: lines 99.1%, branches 98.0%.

Own checks on run 21: the floorplan check passes; the long-life set-up is in force in both modes
at both corners; the clock report gives clk 0.892 / 2.492 / 2.671 ns and hclk 1.682 / 1.852 /
1.925 ns at the slow corner; the trunk report fails with 7 items (run 20: 15), for example
10.3 um of clock_branch_0_net on Metal3; the scan flush passes all 16 chains with run eq_lane 33's netlist in each lane (34,803 scan
flops, 2,637 shift cycles); ``make flat-timing`` on runs seward_eq 21 and
eq_lane 33 misses setup by 0.082 ns at the slow corner in func mode (TNS -0.874 ns), inside lane
1 on u_inverter.g_term[0].value[2][9]_reg to g_top[0].held_off[5]_reg, the lane's own worst
path; hold is met at every corner (+0.074 ns at the fast corner) and shift mode is met.
``make xprop`` was not run again: it reads only the RTL, which did not change.

Antenna check at the top
------------------------

``make check-antenna LEVEL=seward_eq`` on run 21's GDS, which holds the four lanes of run 33
and the memories' layouts (42 minutes, 4 threads): PASS, no gate over 220. Eight gates stand
between 200 and 201: output26759 (sg13g2_buf_1 on llr_data[91]) at 201 on Metal4, the
synchronizer flop u_cdc.u_restart_tx.u_ack_sync.stage1_reg at 200 on Metal3, and inside
u_lane0 the memory gates and the sg13g2_o21ai_1 that the lane's own check lists (the report
gives each gate's layout once, and these lie in the lane at the origin). The procedure of
flow/lib/diodes.tcl, run again on the final databases, adds none at the top; in the lane it
asks for six, at u_maps.u_noise.u_macro's pins A_DIN, A_BIST_DIN and A_BM of bits 62 and 63 at
the end of its pin row, whose diodes the tie stage's legalization set more than 40 um away.
Those nets pass the antenna check.
