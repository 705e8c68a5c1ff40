Constraints
===========

Seward-EQ is timed in two modes at both levels, the top (seward_eq) and the lane partition (eq_lane), with the long-life set-up in force in every session. Each level has one SDC file per mode, and every SDC sources the same long-life file, which is written from the installed PDK at build time. Sign-off reads the SDC on the flat layout, so the files name ports and leaf pins only.

.. list-table::
   :header-rows: 1

   * - file
     - level
     - mode
   * - constraints/seward_eq_func.sdc
     - top
     - func
   * - constraints/seward_eq_shift.sdc
     - top
     - shift
   * - constraints/eq_lane_func.sdc
     - lane
     - func
   * - constraints/eq_lane_shift.sdc
     - lane
     - shift
   * - build/longlife/longlife.sdc
     - both
     - both, written by scripts/longlife.py
   * - build/longlife/trunk_ndr.tcl
     - both
     - clock-trunk routing rule, written by scripts/longlife.py

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func period
     - shift period
     - setup uncertainty
     - hold uncertainty
   * - clk
     - clk
     - 8.695 ns
     - 40 ns
     - 0.25 ns
     - 0.05 ns
   * - hclk
     - hclk (top only)
     - 20 ns
     - 40 ns
     - 0.6 ns
     - 0.05 ns

clk and hclk are asynchronous in both modes. The tester's two shift clocks have no fixed phase either, so the shift mode keeps the crossing bounds of the functional mode.

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
   * - func
     - scan_en = 0, test_mode = 0
   * - shift
     - scan_en = 1, test_mode = 1, rst_n = 1, hresetn = 1 (top), rst_n = 1 (lane)

In shift mode test_mode routes the reset pins straight to the registers, and the tester holds both resets inactive while the chains shift. The resets are therefore constant in shift mode and timed through their synchronizers in functional mode. The lane takes its test pins and, in shift mode, its reset from the top, so it has the same case analysis.

Clock latency is ideal until the tree is built. A flow sets ``::clock_tree_built`` to 1 after clock tree synthesis and sources the SDC again, and the clocks are then propagated and every port budget is counted from the mean clock arrival at the port registers (``at_mean_arrival``, which the SDC takes from /opt/signoff/sdc.tcl).

Long-life set-up
----------------

scripts/longlife.py writes build/longlife/longlife.sdc and build/longlife/trunk_ndr.tcl from the PDK under ``$PDK_ROOT``. It must run before any tool reads an SDC, and every SDC sources the long-life file by its path from the project root, so every tool that reads an SDC runs there.

Derates
~~~~~~~

The on-chip variation of 5% is multiplied by the end-of-life derate where the specification gives one: 8% late on every cell delay at the slow corner, and 3% early on clock cells at the fast corner.

.. list-table::
   :header-rows: 1

   * - corner
     - cells, late
     - clock cells, early
     - data cells, early
     - nets, late
     - nets, early
   * - slow (1.08 V, 125 C)
     - 1.05 x 1.08 = 1.134
     - 0.95
     - 0.95
     - 1.05
     - 0.95
   * - fast (1.32 V, -40 C)
     - 1.05
     - 0.95 x 0.97 = 0.9215
     - 0.95
     - 1.05
     - 0.95
   * - typical (1.20 V, 25 C)
     - 1.05
     - 0.95
     - 0.95
     - 1.05
     - 0.95
   * - two or more corners in one session
     - 1.134
     - 0.9215
     - 0.95
     - 1.05
     - 0.95

OpenSTA keeps one derate table per SDC mode, and set_timing_derate has no corner option, so every corner of a session that reads the SDC once shares the same factors. The long-life file finds the corner in this order: the ``SIGNOFF_ROLE`` variable that sign-off sets for each of its one-corner sessions, a ``::longlife_corner`` variable (slow, typical or fast) that a flow may set, and otherwise the kit's standard-cell Liberty libraries that are loaded. Where more than one corner is loaded, each factor takes its outer value over the slow and fast corners. That is safe but pessimistic: the slow corner gets the fast corner's early clock factor, and the fast corner the slow corner's late factor. In a session with both corners, one sg13g2_xor2_1 arc read 0.0765 ns late at the fast corner, against 0.0708 ns with the fast corner's own factor, 8% longer. Only the non-common part of a clock path feels the extra early or late factor, so a flow closes a few tens of picoseconds tighter than sign-off. A flow that wants the exact factors in one session can read the SDC once per corner into its own mode (define_scene with -mode), with ``::longlife_corner`` set before each read. This works in OpenSTA. It has not been tried with the resizer.

Transition limits
~~~~~~~~~~~~~~~~~

The maximum transition is 0.8 ns on the whole design and 0.4 ns on clock paths (set_max_transition -clock_path on every clock). The file is sourced after the clocks are created for that reason.

Clock-trunk rule
~~~~~~~~~~~~~~~~

trunk_ndr.tcl creates the non-default rule trunk_2w2s at twice the minimum width and twice the minimum spacing of Metal4 and Metal5. The minimum width is the layer's WIDTH in the technology LEF, and the minimum spacing the smallest spacing the layer allows, which is the first entry of its spacing table. With the kit as installed both layers give 0.20 um and 0.21 um, so the rule is 0.40 um wide at 0.42 um spacing. Other layers keep their default rule. The flow sources the file in OpenROAD and assigns the rule to the trunk nets, from the root buffer to each lane's clock pin and through the first buffer level in each lane.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers behind the ports. Each input is driven by an sg13g2_buf_2 and each output drives 15 fF. The minimum delay is 0 in every case.

Top, functional mode
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - fft_valid, fft_data, fft_index, fft_ready
     - clk
     - 3.3 ns
     - 3.3 ns
   * - llr_ready, llr_valid, llr_first, llr_data
     - clk
     - 3.8 ns
     - 3.8 ns
   * - ``ahb_*``, hresetn
     - hclk
     - 10 ns
     - 10 ns
   * - scan_in[14:0], scan_out[14:0]
     - clk
     - 10 ns, setup cut
     - 10 ns, setup cut
   * - scan_in[15], scan_out[15]
     - hclk
     - 10 ns, setup cut
     - 10 ns, setup cut
   * - rst_n, zc_in
     - none
     - bounded at 8.0 ns
     -

The fabric asserts hresetn asynchronously and releases it synchronously to hclk, and the AHB address-phase registers take it directly so that a transfer in the first cycle after the release is accepted. hresetn is therefore timed with the bus, and its recovery and removal checks at those registers are real. rst_n is asynchronous at both edges and reaches only its synchronizer.

The scan flops' scan inputs have setup and hold arcs without a condition, so the timer reaches them from scan_in whatever scan_en holds, and the last flop of every chain drives scan_out in both modes. In functional mode scan_en is low, every scan flop takes its functional input and nothing samples scan_out, so these setup paths are false and are cut by two exceptions (table below). Their hold checks stay, because they equal the hold checks of shift mode (the same clock tree and a minimum delay of 0), and the flow repairs hold on the functional SDC only. The ports keep the tester's 10 ns as their maximum delay, as in shift mode, although no setup check uses it. signoff/seward_eq.toml therefore gives the scan ports no functional budget, only their driver and load.

Shift mode
~~~~~~~~~~

The tester gives every port of the top a quarter of the 40 ns shift period, 10 ns each way, against the clock of its domain (scan_in[15] and scan_out[15] and the AHB ports on hclk, the rest on clk). Functional ports keep toggling while the chains shift, so they are timed too.

Lane budgets
~~~~~~~~~~~~

Every lane port is registered on both sides of the boundary, so a path between the top and a lane runs from one register to the other with the channel wire between them. Of the 8.695 ns period, 0.25 ns of setup uncertainty is set aside and the rest is split at the lane's pin: the top keeps 5.4 ns and the lane 3.045 ns. The lane's input and output delays are therefore 5.4 ns in functional mode. The figures below are at the slow corner with the 1.134 derate. The wire delay is for a chain of sg13g2_buf_16 every 800 um on Metal4 (0.185 ns a stage in OpenSTA, plus the wire resistance), so about 0.3 ns per mm.

.. list-table::
   :header-rows: 1

   * - share
     - item
     - estimate
   * - top, 5.4 ns
     - register clock to output (sg13g2_dfrbpq_1)
     - 0.4 ns
   * -
     - skew between the top's register and the lane's mean arrival
     - 0.3 ns
   * -
     - channel wire, up to 2.5 mm from the band's logic to a lane
     - 0.75 ns
   * - lane, 3.045 ns
     - pin to port register, up to 1 mm across the logic
     - 0.3 ns
   * -
     - port register off the lane's mean arrival, at most what sign-off allows
     - 0.3 ns
   * -
     - register setup, or clock to output on the way out
     - 0.4 ns

A functional net runs at most about 2.5 mm from the band to a lane and needs about 1.5 ns of the top's 5.4 ns. The scan ports take no part in this share, because their setup paths are cut in functional mode. The lane's own need is about 1.0 ns, so its 3.045 ns leave room for a port register placed away from the pin. The minimum delays of 0 ask each side to hold against data that changes at the mean clock edge.

In shift mode the tester's 10 ns and up to 10 ns of the top's wiring lie outside the lane, so the lane's delays are 20 ns, half of the shift period. The longest such wiring runs about 5.5 mm along the band, from the west edge to lane 3's scan pins. On run seward_eq 14, whose repair had buffered it for a functional budget, it took 2.6 ns.

Exceptions
----------

Every exception has its reason in a comment right above it in the SDC. No clock group is set, and no false path removes a setup check between the clocks. The multicycle paths lie inside the lane's core clock and rest on assertions that every run of the testbench evaluates; the bad-input runs that make them fire are in the record "Registered rounder selects and multicycle operand paths (runs eq_lane 29 to 31)".

.. list-table::
   :header-rows: 1

   * - exception
     - level, mode
     - reason
   * - set_case_analysis on scan_en, test_mode
     - both, both
     - defines the mode
   * - set_case_analysis 1 on rst_n, hresetn
     - both, shift
     - the tester holds the resets inactive while shifting
   * - set_max_delay 8.0 -ignore_clock_latency between clk and hclk, each way
     - top, both
     - bounds every crossing (derivation below)
   * - set_false_path -hold between clk and hclk, each way
     - top, both
     - the receiving edge has no fixed phase to the launching one
   * - set_max_delay 8.0 -ignore_clock_latency from rst_n
     - top, func
     - asynchronous assertion, release through a two-stage synchronizer
   * - set_false_path -hold from rst_n
     - top, func
     - the synchronizer takes the release at any edge
   * - set_max_delay 8.0 -ignore_clock_latency from zc_in
     - top, both
     - comparator output without a clock, two-stage synchronizer and glitch filter
   * - set_false_path -hold from zc_in
     - top, both
     - the synchronizer takes an edge at any clock edge
   * - set_false_path -setup from scan_in
     - top, func
     - with scan_en low every scan flop takes its functional input, so scan_in changes no register's state. Hold stays checked, as in shift mode
   * - set_false_path -setup to scan_out
     - top, func
     - only the tester samples scan_out, at the shift rate that shift mode times. Hold stays checked, as in shift mode
   * - set_multicycle_path 3 -setup and 2 -hold from u_inverter's rounder select registers to the multipliers' operand registers
     - lane, func
     - an operand takes a block rounder's result only at phases 7 and 22, and no select changes at the two edges before either (specification, "Multicycle paths"; u_inverter's assertion)
   * - set_multicycle_path 2 -setup and 1 -hold from u_inverter's deth and deth_shift registers to the operand registers
     - lane, func
     - they load at phases 4 and 5 and reach an operand only at phase 7 (same section and assertion)
   * - set_multicycle_path 4 -setup and 3 -hold from u_inverter's d1_value and d1_block registers to the operand registers
     - lane, func
     - they load at phases 17 and 18 and reach an operand only at phase 22 (same section and assertion)
   * - set_false_path -setup from the block rounders' other input registers to the operand registers
     - lane, func
     - they reach an operand only through the rounders, which take only det H and d1 at the operand captures (same section and assertion); hold stays checked
   * - set_multicycle_path 3 -setup and 2 -hold from u_inverter.top_sel to the top and pair search registers
     - lane, func
     - the select changes only where none of those registers loads at the next two edges (same section and assertion)

The asynchronous inputs also carry a zero input delay on the clock of their synchronizer. It only gives the timer a start for the maximum delay, which then replaces the setup check, so the flow's check for unconstrained endpoints stays clean.

Crossing bound
~~~~~~~~~~~~~~

Every crossing is either a two-stage synchronizer or data held stable in the sender while a four-phase handshake carries its request. The held data is launched no later than the request. The request is first captured at some receiving edge e1 and appears at the synchronizer's output one receiving period later, at e2, and the receiver copies the data at e2 or later. A bound of 8.0 ns on every path from the sender's register to the receiver's, without clock latency, keeps the data settled before e2, since the shorter receiving period is 8.695 ns.

Configuration for sign-off
--------------------------

signoff/seward_eq.toml and signoff/eq_lane.toml include the locked limits and add only what follows the implementation: the modes and their SDC files, the built files, the macros, the budgets of ports that the specification leaves open (the scan ports, the lane's ports and the drivers of the clock, reset and test pins), the scan ports that layout inserts, and the crossings. The design files list the RTL, and scripts/design_files.py rewrites their file lists from ``rtl/*.sv``, with the files of the lane's hierarchy in designs/eq_lane.json and the rest of the RTL ahead of the testbench in its bench.

The crossings of the top are listed by scheme. The lane has none, since its reset comes from the top's synchronizer.

.. list-table::
   :header-rows: 1

   * - scheme
     - starts
     - receiver
   * - synchroniser
     - zc_in
     - the zero-crossing timer's two-stage synchronizer
   * - reset (func)
     - rst_n
     - the core reset synchronizer in eq_cdc
   * - synchroniser
     - request and acknowledge registers of the four-phase handshakes in eq_cdc
     - the eq_sync inside each handshake end
   * - synchroniser
     - core state flags (running, configured, up)
     - the three-bit eq_sync on hclk
   * - qualified
     - held configuration, held map access, map response and status snapshot in eq_cdc
     - registers enabled by the handshake that carries them

The top takes the lane's LEF and Liberty views from the ``lane_views`` variable (build/eq_lane/views by default), so an early run can point it at other views with ``-D lane_views=FOLDER``.

Flow use
--------

.. list-table::
   :header-rows: 1

   * - variable
     - set by
     - effect
   * - ``::clock_tree_built``
     - flow, after clock tree synthesis
     - clocks propagated, port budgets counted from the measured mean arrival
   * - ``::abstract_view``
     - flow, when it writes the lane's Liberty views
     - the lane's inputs get no driving cell, which write_timing_model would otherwise count into every arc
   * - ``::longlife_corner``
     - flow, optional
     - the corner whose derates apply, where the SDC is read for one corner
   * - ``SIGNOFF_ROLE``
     - sign-off
     - the corner of the session

An SDC can be read again once the tree is built, but a port that already has an input delay with a reference pin cannot get another one, so it is read at most once after ``::clock_tree_built`` is set.

Pre-route setup margin
~~~~~~~~~~~~~~~~~~~~~~

Placement and the clock stage repair setup to 0.3 ns of slack (``preroute_setup_margin`` in flow/lib/estimates.tcl), and the SDC is unchanged. The placement estimate reads the worst endpoints better than the extraction does, because the routes of long nets run 12 to 26% longer than their Steiner trees. With the wire RC fitted to the extraction of run eq_lane 19 the worst endpoint still reads 0.84 ns better than extracted and the worst 300 read 0.22 ns better on average (record "eq_lane, placement parasitic estimates against extraction"). The margin covers that mean. A margin sized for the worst endpoint would send the repair after more than 1,600 endpoints that route with slack. Global route, the routed repair stage and sign-off repair and judge against zero.

Repair on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three stages repair the routed database, each with the parasitics extracted from its own wires, and none changes the SDC. The repair stage (flow/lib/eco.tcl) runs design repair, setup repair and hold repair with 15% electrical margins, 0.05 ns of setup margin and 0.05 ns of hold margin, because sign-off's extraction reads about 1.12 times the flow's. The buffers that it inserts have no extracted load, so it sizes them on placement estimates, and detailed routing lays some of their nets around congestion at more length than estimated. The sizing stage (flow/lib/eco_size.tcl, ``make eco-size``) follows it. It extracts the repaired database again and gives each driver of a net over the transition or capacitance limit the next larger size of its own function, in up to four rounds, against the data transition limit less 15%. It then repairs setup by sizing alone, with a 0.05 ns margin, and hold with a 0.05 ns margin. Sizing changes no net, so every wire keeps its extracted RC and the sizes are chosen on real loads. A driver whose function has no larger size in the kit (sg13g2_nand3_1, sg13g2_o21ai_1, sg13g2_xor2_1, sg13g2_xnor2_1, sg13g2_dlygate4sd3_1 and the largest flip-flops among them), or a memory's or hardened block's output pin, gets sg13g2_buf_8 repeaters on its net instead: one beside the driver unless it is already a sg13g2_buf_16 or sg13g2_inv_16, and one for every further 300 um of the straight line from the driver to the middle of its loads. The loads keep the original net. Design repair cannot serve here: run on the extracted loads it found the 13 slew misses of run seward_eq 15's input and inserted one buffer, since it judges its own repairs on wire estimates that this stage does not make. The nets between repeaters carry no parasitics inside the stage, so the repeaters are judged by the final stage's extraction and by sign-off. After the sizing stage's own diode round, a gate pin that still breaks the antenna rule gets a diode placed beside it (flow/lib/diodes.tcl), and its net is routed again: a diode on the net raises the kit's cumulative Metal3 ratio limit from 200 to over 3,200. Only the nets of new, resized or moved cells, the signal nets on block and macro pins and the trunk nets are routed again. As the stage ran for run eq_lane 25, a memory's pin was not given repeaters after all, since the memories are placed FIRM and the stage leaves a FIRM driver alone, and a pin of an instance whose name holds brackets was taken for a port of the block and skipped; the skew stage below treats both, and the name lookup now stops the run on a name that is neither a pin nor a port.

The skew stage (flow/lib/eco_skew.tcl, ``make eco-skew``) follows. Sign-off extracts with the same rules as the flow and multiplies every net's capacitance by 1.12 at the slow corner and 0.88 at the fast one; the stage reads its extraction with the same factors, and on run eq_lane 25's sized lane it read setup at -1.158 ns where sign-off read -1.126 ns. It delays the clocks of registers that capture failing paths (Clock trees, in the floorplan chapter), times the scan shift paths' hold too by leaving the scan enable free, repairs setup by sizing alone with a 0.05 ns margin, and then runs the electrical rounds of the sizing stage with the slow corner's capacitance read at 1.19 times the extraction (about 6% inside sign-off), taking clock nets (the trunk aside) and memory pins and clock gates, which get repeaters. Hold repair with a 0.05 ns margin and one more electrical round close it. The nets that the stage makes (skew chains, repeaters, hold delay cells) carry no extracted parasitics until the final stage extracts them, so before each electrical round, the setup sizing and the hold repair every such net gets a wire load (set_load, max analysis only) from its pins' bounding box at the placement estimates' capacitance per Steiner um, times 1.5 for detours around the wiring already in place and times the factor that the extraction is read with. On run eq_lane 27 a hold delay cell's new net, 0.37 mm from driver to register, read as its pins alone and came to 0.811 ns against 0.8 ns at sign-off; it extracted at 0.111 pF, 1.44 times its pin-box estimate. The loads are set before each call of the electrical rounds, not between their rounds, so a net split by a round's repeaters keeps the whole net's load in the next round of the same call and can take repeaters again. The figures of each run are in its record.
