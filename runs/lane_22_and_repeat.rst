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
