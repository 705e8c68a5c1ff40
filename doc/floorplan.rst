Floorplan
=========

Seward-EQ is laid out as four identical lane partitions standing side by side along the south edge of the die, under a band across the north that holds the top's own logic, its three memories and the FFT and LLR pins. Each lane stands its four memories upright in two columns along its west and east edges, with their pins facing the logic between them, and keeps the rest of its logic in the north, next to its ports on the north edge. Both levels are built by the flow under flow/, whose scripts compute every position below from a few settings and from the sizes of the memories and of the lane.

All figures are in micrometres. Rows are 3.78 um high and sites 0.48 um wide. The memory is RM_IHPSG13_1P_512x64_c2_bm_bist, 784.48 x 191.34 um, with all signal pins on its bottom edge in R0.

Lane
----

Outline
~~~~~~~

The lane's core is set directly by its width and height. A margin of 4.80 um at the sides and 3.78 um at the top and bottom keeps the rails and Metal5 straps off the die edge, so that only the TopMetal1 straps become supply pins.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - memory column, width x height (2 x 784.48)
     - 191.34 x 1,568.96
   * - logic between the columns, width
     - 1,104.84
   * - logic above the columns, height
     - 1,043.02
   * - core
     - 1,487.52 x 2,615.76 (3,890,956 um2)
   * - die
     - 1,497.12 x 2,623.32

The core area follows from the specification's lane utilization of 52% on the routed lane, counting standard cells and macros over the core:

  core area = (A_cells x (1 + g) + A_macros) / 0.52

where A_cells is the placed cell area, g the growth from placement to the routed lane (clock tree, hold repair and antenna diodes, taken as 10% until a routed lane measures it) and A_macros = 4 x 784.48 x 191.34 = 600,410 um2. The shape then follows from the die. The lanes stand side by side with three 40 um channels and the band of 420 um above them, so a die of 2:1 needs 4 W + 120 = 2 (H + 420) in core terms, which with W x H = core area gives a quadratic in H.

The lane RTL after the timing rework places in 1,211,961 um2 of cells (run eq_lane 13). With g = 10% this gives a core of 3.72 mm2, and the 2:1 rule then gives H = 2,553 and W = 1,456, which the flow rounds to a core of 1,459.68 x 2,551.50 um. The outline before it, 1,600 x 2,843 um, was derived from the first full-size placement (1,714,476 um2) and left the rework's lane at 39.8% utilization. The outline is derived again from the frozen RTL's routed lane: run eq_lane 18 (the frozen logic, synthesized at commit b033dde, with the H-tree clock) holds 1,421,265 um2 of cells after its repair stage on the routed database (96,671 cells), 54.3% of the core of 1,459.68 x 2,551.50 um that the flow built until then; at 52% that gives a core of 1,487.52 x 2,615.76 um, a lane of 1,497.12 x 2,623.32 um and a die of 6,168.96 x 3,073.56 um (18.96 mm2, 2.01:1) with the 40 um channels, as scripts/die_outline.py computes, and the flow builds this core from run eq_lane 20 on. The specification's limit on the die is 19 mm2. Before the repair stage run 18 held 1,405,583 um2 (95,742 cells), which gave a die of 6,145.92 x 3,062.22 um. The first routed lane with the 300 um clock tree holds 1,341,087 um2 of cells before the repair stage on the routed database (93,533 cells), 52.1% of that earlier core. At 52% that area gives a core of 1,459.68 x 2,559.06 um, two rows taller, a lane die of 1,469.28 x 2,566.62 um and a die of 6,057.60 x 3,016.86 um (18.27 mm2, 2.01:1), as scripts/die_outline.py computes from the final stage's cell count. The repair stage adds about 1.5% of cell area in hold buffers and larger cells, which this figure does not yet include. The first estimate of 330,000 um2 of cells, and the lane of 1,040 x 1,720 um built on it, no longer hold, because the lane synthesizes to 65,773 cells without tie cells against 17,000 planned. The run records give the figures of each run.

Memory columns
~~~~~~~~~~~~~~

The memories are found by master name and by the name of their map wrapper (flow/eq_lane/setup.tcl). They stand upright, two in a column flush with the west edge of the core and two flush with the east edge, from the south edge upwards with 2 um between the two of a column, and every pin row faces the logic between the columns. Abutted, the two memories of a column left 1.66 um of PWell between their NWells, and the sign-off DRC of the first routed lane reported it as NW.b1 (at least 1.8 um).

.. list-table::
   :header-rows: 1

   * - instance
     - column
     - orientation
     - lower edge above the core's south edge
     - pins face
   * - u_maps.u_channel_high.u_macro
     - west
     - R90
     - 0
     - east
   * - u_maps.u_channel_low.u_macro
     - west
     - R90
     - 784.48
     - east
   * - u_maps.u_noise.u_macro
     - east
     - MXR90
     - 0
     - west
   * - u_maps.u_inverse.u_macro
     - east
     - MXR90
     - 784.48
     - west

The first floorplan stacked the memories at the west side of the lane with their pins in 80 um channels between them, and then in 151 um channels of their own (runs eq_lane 14 and 15). Global routing overflowed over the stack both times, because the stack is a wall that no vertical layer crosses. Every wire from a channel had to leave it eastwards before it could turn north, and the router sent the wires of registers west of the side region straight over the memories instead (run record "eq_lane, memory columns"). In the columns no memory stands between its pins and the logic.

The pins are Metal2 squares on the memory's bottom edge, reached only from outside the macro, since the macro blocks Metal2 right up to them and Metal3 over them. Turned upright, each pin is reached by a short Metal2 stub across the edge. The router's pin access found an access point for every one of the 1,404 signal pins of the four memories on the floorplan.

Pin strips
~~~~~~~~~~

A strip of 120 um along each memory's pin row, 2 um clear of the memory, holds the registers at its pins, which the flow finds by connectivity (the flops that take the read data and the flops one gate behind the address, data, mask and enable pins). The floorplan fences these registers into their strip. Global placement runs with the fences lifted, because small fence regions made it diverge, and each fenced register is then moved into its strip at the nearest point to where global placement put it. No fence is kept for legalization, because the legalizer keeps every cell without a group out of a fence and the ties, repair buffers and clock buffers added later have none. Rows are cut 3 um from the memories' sides and 2 um from their ends. The memories' NWell reaches 0.23 um past their long sides and the cells' NWell 0.14 um past the row's end, so rows cut 2 um from the sides left 1.64 um of PWell between them, and the first routed lane's sign-off DRC found 416 markers of NW.b1 along both columns.

Pins
~~~~

All signal pins lie on the north edge, on Metal4, at least two tracks apart, and are assigned by port name.

.. list-table::
   :header-rows: 1

   * - ports
     - position on the north edge
   * - clk
     - at the middle, under the drop of the top's clock trunk
   * - rst_n, car_*, cfg_*, init_start, scan_en, test_mode, scan_in
     - from 20 um to 10 um short of the middle
   * - llr_*, snr_*, init_busy, idle, scan_out
     - from 10 um past the middle to 20 um short of the east edge

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch
   * - Metal1
     - rails along the rows
     - 0.44
     - 3.78
   * - Metal5
     - straps over the logic, midway between two rails
     - 1.2
     - 37.8 per net, VDD and VSS 18.9 apart
   * - TopMetal1
     - straps over the whole lane, which are also the supply pins
     - 4.0
     - 75.6 per net

The rails connect to TopMetal1 by via stacks, and so do the Metal5 straps. The memories' supply pins VDD!, VDDARRAY! and VSS! run on Metal4 along the length of the memory, so in the columns they lie across the lane and no Metal5 strap can cross them. The TopMetal1 straps pass over the columns and reach them by via stacks from Metal4, two or three straps of each net over every memory. A Metal5 strap drawn over a rail blocks the via stacks of the rails beside it, and pdngen then stops with PDN-0179, so the straps over the logic sit midway between rails. Signals use Metal1 to Metal5. Over the memories only Metal5 is free for signals, since the memories block Metal1 to Metal4.

Top
---

Outline
~~~~~~~

The core is four lane widths and three channels of 40 um wide, and one lane height plus the band of 420 um high, rounded up to whole rows. Margins of 30.24 um at the sides and 15.12 um at the top and bottom take the die to its edge.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - lane (die of the lane's abstract)
     - 1,497.12 x 2,623.32
   * - channel between lanes
     - 40
   * - band, 420 rounded up to whole rows
     - 423.36
   * - core
     - 6,108.48 x 3,046.68
   * - die
     - 6,168.96 x 3,076.92 (18.98 mm2, 2.00:1)

scripts/die_outline.py leaves out the rounding to rows and gives a die 3.36 um lower (6,168.96 x 3,073.56 um, 18.96 mm2). Sign-off measures 18.98 mm2 on run seward_eq 11.

Lanes and memories
~~~~~~~~~~~~~~~~~~

u_lane0 to u_lane3 stand in that order from west to east on the south edge of the core, all in R0, with channels of exactly 40 um. The two tone-map memories stand 2 um apart in the north-west corner and the SNR-map memory in the north-east corner, all flush with the north edge in R0, so that their pins face south into the band. Rows are cut 40 um to either side of every macro and 4 um above and below it, which leaves the lane channels without rows: they carry wires only. The 2 um between the tone-map memories keeps their NWells 1.8 um apart, as NW.b1 requires; abutted, they left 1.66 um. The top's logic fills the band. Between the lanes and the band lie 4 um without rows, through which the band's wires reach the lane pins.

Pins and pin order
~~~~~~~~~~~~~~~~~~

flow/seward_eq/pin_order.tcl holds the order of the north and west pins. The floorplan places every pin of a group itself, in that order, on every second track of the edge's pin layer (0.96 um on Metal4 in the north, 0.84 um on Metal3 in the west), and the check reads the order back. The pin placer is not used for these groups, because it places an ordered group within one of its fixed sections of an edge, and a group whose region starts inside a section does not fit there (PPL-0078).

.. list-table::
   :header-rows: 1

   * - group
     - edge and span
     - order
   * - fft_data[0] to [47], fft_index[0] to [10], fft_valid, fft_ready
     - north, ending 20 um west of the centre (3,006.72 to 3,064.32)
     - west to east, as listed (fft_data bit 0 is bit 0 of rx0 I)
   * - clk, rst_n
     - north, 2.4 um either side of the centre
     -
   * - llr_first, llr_valid, llr_ready, llr_data[0] to [143]
     - north, starting 20 um east of the centre (3,104.64 to 3,244.80)
     - west to east, as listed (llr_data bit 0 is bit 0 of LLR 0 of stream 0)
   * - scan_in, scan_out, scan_en, test_mode, zc_in, hclk, hresetn, ahb_*
     - west, starting 20 um above the bottom of the band, taken as 420 um below the core's north edge (2,661.96 to 2,773.68)
     - south to north, as listed in the pin-order file

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch
   * - Metal1
     - rails in the band
     - 0.44
     - 3.78
   * - TopMetal1
     - straps over the band, and one VDD and one VSS strap down each lane channel
     - 4.0
     - 76.855 per net (a twentieth of the lane pitch), VDD and VSS 20 apart
   * - Metal5
     - straps across each memory, on its Metal4 supply pins
     - 2.0
     - 20 per net
   * - TopMetal2
     - straps across the whole die, joined to the lanes' TopMetal1 pins and to the band's TopMetal1; the supply pins of the top
     - 16.0
     - 80 per net

The lanes block TopMetal1, so the band's grid is joined to the TopMetal2 straps over the lanes only by the TopMetal1 straps in the three lane channels. The flow therefore derives the TopMetal1 pitch from the lane pitch (1,537.12 um), as the nearest whole fraction of it to 75.6 um, and sets the offset so that a VDD and a VSS strap stand about 8 um clear of the lanes in the middle of every channel. It stops if a channel misses either strap. With a pitch that does not divide the lane pitch, a channel can receive a strap of one net only, and the other net's band grid, with the VSS! pins of the top's memories, is then joined to the rest of the grid only through the die edge, which the grid check reports as unconnected (PSM-0069).

The die is fed at the west and east ends of the TopMetal2 straps, so the band's worst static drop lies at the centre of the die, about 3 mm from either end. With straps of 8 um it was 0.530% of VDD (whole sign-off run on the repaired top), against the specification's 0.5%, and the average drop was already 0.33%, which the straps' length accounts for. The straps are therefore 16 um wide.

Clock trees
-----------

The top builds its tree with clock_tree_synthesis from sg13g2_buf_4, sg13g2_buf_8 and sg13g2_buf_16, with leaf clusters of at most 8 sinks and 100 um across for the kit's fanout limit of 8, and a buffer at most every 300 um, below a trunk that the clock stage draws itself. The lane's upper tree is drawn by the clock stage too, as an H-tree, and the tree builder adds only the local trees below it.

Left to build the lane's whole tree, the tree builder gave the ungated registers a tree of their own and the clock gates another and balanced them by delay buffers. After routing, the registers' clock arrivals spread from 1.85 to 3.18 ns at the slow corner, and the worst setup path lost 1.27 ns between a late ungated register and an early gated one (record "Lane clock tree at 300 um" and the first routed pass). In the H-tree every leaf lies the same number of sg13g2_buf_16 and the same length of wire from the root, and registers near each other share the path down to their leaf, which the pessimism removal of the long-life derates gives back.

A clock gate's registers can spread over much of the lane (up to 1,400 um on run eq_lane 18). Each gate is therefore copied into every leaf region that holds its registers, and each copy takes that region's registers and stands at their centre, so that every gated group stays local. The copies share the gate's enable and test inputs. At each of the lane's 32 leaves the ungated registers then hang on a buffer of their own and the clock gates on buffers of at most 8 gates each, placed at their gates' centre.

The groups are not padded to one mean arrival. Up to run eq_lane 20 each group, a leaf's ungated registers or a gate's, was brought to the latest group's mean by sg13g2_buf_16 in series. With the gates copied, that balance put 883 sg13g2_buf_16 and 96 more buffers into the tree, and run eq_lane 20b without it reached a clock-stage TNS of -3.92 ns against -11.86 ns with 45,000 um2 less cell area and the same hold slack. Hold repair now adds delay only where a path needs it. On run eq_lane 21 the register clock arrival at the slow corner spreads from 1.457 to 3.050 ns (record "Lane run 21 with copied clock gates and fitted estimates, and top run 11 on the new outline").

After routing, the skew stage (flow/lib/eco_skew.tcl, ``make eco-skew``) delays the clock of registers that capture a failing setup path, where the register's own launched paths and the hold of its inputs leave room: a chain of sg13g2_buf_2 (sg13g2_buf_4 last where it drives more than four clock pins) between the register's clock net and its clock pin, placed at the middle of the registers that share it. It works in up to five rounds of at most four buffers, with the timing updated between them, and at most 1.5 ns in all. Registers on a path to or from a port of the block keep their clock, since the port budgets count from the mean arrival. On run eq_lane 26 it delayed 173 registers with 174 buffers, mostly the multiplier operand registers of u_pool, which the ungated tree clocks about 1.5 ns before u_inverter's gated registers that feed them, and u_inverter's and u_tracker's holding registers after the products. The stage times with sign-off's parasitics (Repair on the routed database, in the constraints chapter).

The tree builder's leaves under a clock gate can hold registers far from their buffer, where a gate's registers lie in a few places across the lane: on the routed lane of run eq_lane 18, 120 clock nets had a register over 200 um from their driver, up to 1,334 um, and 29 register clock pins broke the 150 ps clock transition limit at the typical corner at sign-off. After the local trees, the lane's clock stage therefore gathers the registers and gates over 200 um from their buffer in clusters of at most 8 within 100 um and hangs each cluster on a sg13g2_buf_8 of its own at its centre, driven by the net that drives the leaf's buffer, so that the cluster keeps its depth in the tree and the long wire ends on a buffer's input (record "Repaired lane in sign-off, top run 10, and local clock buffers in the lane").

.. list-table::
   :header-rows: 1

   * - item
     - lane
     - top
   * - clock pin to the tree's root
     - sg13g2_buf_16 at most 400 um apart, the first under the clk pin, the last at the core's centre
     - clk: the trunk below; hclk: a buffer under the pin feeding one chain of sg13g2_buf_16 to each root of its trees (the registers' tree and the held configuration's clock gate's), all chains of the same length in buffers, at most 300 um apart, the last beside its root
   * - upper tree
     - H-tree of five levels, splitting the core in y, x, y, x and y into 32 regions of 372 x 327 um; one sg13g2_buf_16 at each branch's end and one midway on the first level's 654 um branches
     - root buffer 20 um under the clk pin, a branch buffer at the foot of the band midway between lanes 0 and 1 and between lanes 2 and 3, and a drop buffer above each lane's clk pin
   * - trunk, rule trunk_2w2s on Metal4 and Metal5
     - the pin's chain and every net of the H-tree, the leaves' nets included
     - the nets of the trunk above
   * - below the upper tree
     - a copy of each clock gate in every leaf region that holds its registers, standing at their centre; the tree builder's local trees on each leaf's register net and each gated net; a local sg13g2_buf_8 for each cluster of registers and gates over 200 um from their buffer; no balance of the groups
     - the tree builder's tree on the band's net, hclk and every gated net
   * - after routing
     - the skew stage's buffer chains on the clock pins of registers that capture failing paths
     - the same stage, which finds no register to delay where setup is met
   * - memories, about 0.8 ns ahead of their registers
     - each on its own chain of sg13g2_buf_16 at most 600 um apart from the tree net that brings it nearest to 0.8 ns
     - the same, for the three memories of the band

The memories' clock pins leave the tree before it is built and are then hung on their chains, and the stage stops if a memory ends outside 0.7 to 1.0 ns ahead at the slow corner. Of the taps that a memory's chain has tried, the stage keeps the one nearest 0.8 ns among those inside the window, and the nearest of all only when none is inside: on run seward_eq 18 a band memory's two taps gave 0.692 and 0.934 ns, and the nearer one, outside the window, stopped the stage. A chain at the tree's spacing is as slow as the tree it bypasses. The router keeps a clock net on Metal4 and Metal5 only when it drives no register, and a lane's clock pin counts as one, so the top's drop buffers leave only a short stub into each lane's pin to the router's signal layers. The trunk report (scripts/trunk_report.py) lists every net with the trunk rule on the routed database and fails on any segment off Metal4 and Metal5, or narrower than the rule, except pieces of at most 10 um beside a pin.

Antenna diodes at the blocks' edges
-----------------------------------

The abstract of a hardened block carries no antenna figures: the memories' LEF gives none for their pins, and OpenROAD's abstract of the lane gives none. The router's antenna check therefore counts neither the gates nor the wire inside a block, and nets across a block's edge can break the kit's rule in the layout while the check passes. On the layout of runs eq_lane 32 and seward_eq 20, a stricter copy of the kit's antenna deck, which counts a diode only from the metal that joins it, marks three memory address nets of the lane (ratios up to 264 on Metal4 against 200; a memory's own wire takes up to 41% of the limit) and 14 nets into the lanes at the top (up to 355 on Metal4). Those figures come from that check's report on the two layouts; ``make check-antenna`` below was written after them and was not run on those layouts, whose build is gone.

At both levels the global-route stage therefore puts an sg13g2_antennanp beside each input pin of a hardened block, 4 um outside the block across its nearest edge, and beside each gate that a block's output drives, and legalizes them with every other cell held in place (flow/lib/diodes.tcl). Every ECO stage adds the diodes that its new gates lack before it legalizes and routes: a diode of the same net within 40 um counts, since the legalizer moved diodes up to 34 um from their places beside the lane's memories. The diode joins the net on the low metal wherever the router takes the wire, so a later reroute does not move the fault to another layer. ``make check-antenna`` runs the kit's deck with that edit on a level's GDS (the memories' and lanes' layouts included) and fails on any gate over a ratio of 220; ``make check-antenna-case`` shows it failing on a generated layout with a ratio of 55,388 on Metal2. On runs eq_lane 33 and seward_eq 21 the flow placed 1,430 diodes in the lane and 2,208 at the top, and the check passes at both levels, with no gate over 201 (record "Antenna diodes at the blocks' edges and the hclk chains (runs eq_lane 33 and seward_eq 21)").

Scan chains
-----------

Scan flops replace the plain flops in the floorplan step, ahead of the power grid, because scan_replace crashes once the grid exists. After global placement the flops of each clock domain are ordered along a snake over horizontal bands of 50 um and cut into chains of equal length. No chain ends on the first stage of a synchronizer (a flop named stage1). The scan ports then get their buffers like every other port.

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - chains (scan_in and scan_out bits)
   * - eq_lane
     - clk
     - 0, 1, 2
   * - seward_eq
     - clk
     - 12, 13, 14
   * - seward_eq
     - hclk
     - 15

Chains 0 to 11 of the top are the lanes' own, wired to lane ports in the RTL. Their pins stand on the west edge with the other test pins, so the chains of lane 3 reach them through about 5.5 mm of the band. Their setup is timed only in shift mode, where that wire is far inside the budget (constraints chapter, Port budgets).

Checks
------

scripts/check_floorplan.py reads a placed database and the flow's settings and fails on any of the following.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - lane utilization
     - placed cells and macros over the core at most 52% and at least 42%, and the settings give 52%
   * - top outline
     - aspect ratio within 10% of 2:1
   * - memory columns
     - each memory upright at its place and orientation in its column, fixed
   * - pin strips
     - every read data register of each memory in the strip along its pin row
   * - lanes
     - four lanes in R0 on the south edge, channels at most 40 um
   * - keep-outs
     - no cell overlaps a macro, judged on a legalized database (with --global-placement, as in CI, the count is only printed, since global placement leaves cells on the macros' edges)
   * - pins
     - every signal pin on its edge and on Metal1 to Metal5 (at the top, the FFT and LLR links, clk and rst_n on the north edge, and every AHB-Lite, zero-crossing, scan and test pin on the west edge), every row of the pin-order file on the edge of its pins, the top's north and west groups in the order of the pin-order file, clk and rst_n within 20 um of the centre
   * - layers
     - supply pins only on TopMetal1 (lane) or TopMetal2 (top), signals routed only on Metal1 to Metal5, and the settings agree
   * - scan
     - chains per clock as the specification gives, each chain continuous from scan_in to scan_out through scan flops of one clock domain, every scan flop on exactly one chain and on scan_en, no chain ending on a synchronizer's first stage
