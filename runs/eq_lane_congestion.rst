eq_lane, first global routes and where they overflow
=====================================================

The clock-tree and routing stages were first run on the fifth lane placement, and global routing was then probed on the eighth. Neither route is clean, and the overflow sits in one place: over and between the memory stack.

Runs
----

The clock stage (``flow/lib/cts.tcl`` with ``flow/eq_lane/clock.tcl``, four threads, 991 s) built the tree on the fifth placement, hung each memory's clock on the tree net that puts it ahead of its registers, and gave the trunk nets trunk_2w2s. Global routing of that database (``flow/lib/global_route.tcl``, 2,600 s) stopped with GRT-0116. The two probes took the eighth placement straight to global routing, with the clock net left out, once with the layer adjustments of the routing stage and once with lighter ones, at four threads and ten congestion iterations.

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree and route, fifth placement
     - probe, eighth placement
     - probe, lighter adjustments
   * - adjustments Metal1 to Metal5
     - 0.8, 0.65, 0.5, 0.15, 0.15
     - 0.8, 0.65, 0.5, 0.15, 0.15
     - 0.8, 0.3, 0.3, 0.1, 0.1
   * - total overflow
     - 63,328
     - 39,415
     - 35,920
   * - Metal2 usage, overflow
     - 89%, 28,886
     - 66%, 14,516
     - 54%, 19,001
   * - Metal4 usage, overflow
     - 66%, 17,009
     - 50%, 17,285
     - 31%, 6,767
   * - average usage
     - 
     - 42%
     - 32%
   * - wire length
     - 
     - 10.81 m
     - 10.11 m

Memory clocks at the slow corner after the tree were 0.791, 0.795, 0.829 and 0.773 ns ahead of their registers (0.357 to 0.408 ns at the fast corner). The tree itself is poor: register insertion 3.94 ns, setup skew 2.68 ns, and setup at -5.08 ns after it. The clock gates were clustered as sinks in groups of four across up to 1,569 um, which explains most of the insertion and skew.

Cause
-----

The overflow of the first probe, summed over tiles of 200 x 200 um, lies entirely in the south-west of the lane, over the memory stack (784 um wide, 925 um tall from the south edge) and its two channels. 31,806 of it is vertical and 7,609 horizontal. The rest of the lane, 1.9 mm of logic band and the region east of the stack, has none.

.. code-block:: text

   y (um)   x = 0     200     400     600     800
   800      2737    2754    2159     806      62
   600      4508    4536    3984    1860       0
   400      1657    1666    2421    4904       0
   200       728     722    1167    1228       0
     0       442     425     232     403       0

The memories block Metal1 to Metal4, so over them only Metal5, which runs horizontally, is free. Each 80 um channel takes the pins of two macros (the middle channel) or of one (the south channel) and the registers fenced beside them, about 200 signals a macro, and every one of those wires must leave the channel sideways to the east before it can turn north. The lighter adjustments freed tracks on Metal2 and Metal4 but left the total nearly unchanged, so the floorplan and not the adjustments is to change: channels wide enough for their wires, or memories rotated so that their pins face the logic (the macro allows R90).

Not run: detailed routing, DRC, antenna repair, and global routing with the tree on the eighth placement.
