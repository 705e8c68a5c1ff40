Integration notes
=================

Seward-EQ is delivered as one hard block, seward_eq, which contains four placed copies of the hardened lane eq_lane (u_lane0 to u_lane3, west to east). The chip sees one macro with a single supply domain (VDD and VSS), two clocks, two resets, the FFT and LLR links on the north edge and the AHB-Lite slave, zero-crossing and test pins on the west edge. The block is not signed off. The open items are listed under Known limits, and every figure in this chapter names the run that produced it.

Hand-off views
--------------

``make handoff`` builds the views of both levels into build/handoff/eq_lane/ and build/handoff/seward_eq/ from each level's final database, after it has made sure that the GDS and the views of both levels are up to date. The lane is built first, because the top is laid out and extracted against the lane's views.

.. list-table::
   :header-rows: 1

   * - view
     - file (per level)
     - made by
   * - layout
     - LEVEL.gds
     - ``make gds``, KLayout's def2stream from the final DEF, with the standard cells and the kit's memory merged in. The block's GDS also merges in the lane's GDS, so it holds the whole block.
   * - abstract
     - LEVEL.lef
     - ``make views``, write_abstract_lef in the slow-corner session
   * - timing model
     - LEVEL_slow.lib, LEVEL_typ.lib, LEVEL_fast.lib
     - ``make views``, write_timing_model on the final database with its extracted parasitics, one OpenROAD session per corner, in functional mode
   * - netlist
     - LEVEL.v, LEVEL_pg.v
     - ``make final``, write_verilog without and with supply pins (scan chains included)
   * - parasitics
     - LEVEL.spef
     - ``make final``, one extraction per level with the platform's rcx_patterns.rules
   * - constraints
     - LEVEL_MODE_CORNER.sdc, for func and shift at slow, typ and fast
     - flow/lib/handoff_sdc.tcl, write_sdc after the mode's SDC is read on the final database with its SPEF, one mode and corner per session
   * - long-life set-up
     - longlife.rst
     - scripts/handoff.py, from the written SDC files and the specification's limits
   * - manifest
     - manifest.tsv
     - scripts/handoff.py

A timing model written with several corners loaded takes the slow corner's clock-to-output in every view, so each corner has a session of its own. The constraints of both levels leave out set_driving_cell while the flow writes a timing model (``::abstract_view``), because write_timing_model would otherwise fold the driver into every input arc.

There is one SPEF per level and no corner variants, since a single extraction rule set is used at both levels. The lane's SPEF serves all four lane instances. A flat analysis reads the block's SPEF for the top and the lane's SPEF at each of u_lane0 to u_lane3, as ``make flat-timing`` does.

The written SDC files differ by corner because each port budget is counted from the mean clock arrival at the port registers, which the constraints measure on the extracted layout of that corner. Each file also holds that corner's own long-life derates and the transition limits. The long-life table lists, for each level, mode and corner, the derates on clock and data cells and nets, the transition limits, the clock uncertainties and the port budgets as the written SDC holds them, with the level's IR-drop share and routing layers from the specification's limits.

The manifest has one line per file with the view, the command that made it and its SHA-256, under a header line that names the run and the commit the views were built from. The pin order (flow/seward_eq/pin_order.tcl) and the specification's limits (signoff/seward_eq.limits.toml and signoff/eq_lane.limits.toml) are not copied into build/handoff and are taken from the checkout at that commit. The views of runs eq_lane 25 and seward_eq 16 were written this way (``make handoff-copy``, which leaves out the step that brings the levels up to date).

Outline and pins
----------------

The flow builds a die of 6,168.96 x 3,076.92 um (18.98 mm2, which is also sign-off's figure for runs seward_eq 11 to 16). The core is inset 30.24 um at the sides and 15.12 um at the top and bottom. The four lanes (1,497.12 x 2,623.32 um each, R0) stand on the south edge of the core with 40 um channels between them, and the top's logic and its three memories fill the band above them. The chip must not route over the block on Metal1 to Metal5, because the block uses them for signals, and TopMetal1 and TopMetal2 carry the block's supply.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer, pin size, pitch
   * - north
     - fft_*, clk, rst_n, llr_*
     - Metal4, 0.4 x 2.0 um, 0.96 um (every second track)
   * - west
     - scan_in, scan_out, scan_en, test_mode, zc_in, hclk, hresetn, ahb_*
     - Metal3, 2.0 x 0.4 um, 0.84 um (every second track)
   * - whole die, west to east
     - VDD, VSS
     - TopMetal2 straps, see Power

The pin order is held in flow/seward_eq/pin_order.tcl, which also gives each row's edge and layer. flow/seward_eq/pins.tcl places each row pin by pin from a fixed end in that order, and scripts/check_floorplan.py reads the placed order, edge and layer back and fails on any difference. The positions below follow from the pin script's rule on the present die (x for the north edge, y for the west edge, pin centres in um). They are computed, not read from a database.

.. list-table::
   :header-rows: 1

   * - group, in placement order
     - edge
     - span
     - order
   * - fft_data[0] to fft_data[47], fft_index[0] to fft_index[10], fft_valid, fft_ready
     - north
     - 3,006.72 to 3,064.32, ending 20 um west of the centre
     - west to east, fft_data[0] westmost. fft_data[0] is bit 0 of rx0 I, then rx0 Q, rx1 I and rx1 Q from their bit 0.
   * - clk, rst_n
     - north
     - 3,082.08 and 3,086.88, 2.4 um either side of the centre
     -
   * - llr_first, llr_valid, llr_ready, llr_data[0] to llr_data[143]
     - north
     - 3,104.64 to 3,244.80, starting 20 um east of the centre
     - west to east. The three control pins come first, then llr_data[0] (bit 0 of LLR 0 of stream 0) up to llr_data[143].
   * - scan_in[0] to [15], scan_out[0] to [15], scan_en, test_mode, zc_in, hclk, hresetn, ahb_sel, ahb_addr[0] to [15], ahb_trans[0] to [1], ahb_write, ahb_size[0] to [2], ahb_burst[0] to [2], ahb_prot[0] to [3], ahb_ready, ahb_readyout, ahb_resp, ahb_wdata[0] to [31], ahb_rdata[0] to [31]
     - west
     - 2,661.96 to 2,773.68, starting 20 um above the band's nominal south edge
     - south to north, as listed

Both links therefore read with bit 0 at the west end. The FFT's and the FEC's own pins must be ordered the same way to keep the chip-level wires from crossing.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - functional
     - scan shift
     - setup / hold uncertainty
   * - clk
     - clk
     - 8.695 ns (115 MHz)
     - 40 ns (25 MHz)
     - 0.25 / 0.05 ns
   * - hclk
     - hclk
     - 20 ns (50 MHz), asynchronous to clk
     - 40 ns (25 MHz), no fixed phase to clk
     - 0.6 / 0.05 ns

The uncertainties are what the block's timing sets aside for the jitter of the clocks at its pins. The long-life set-up limits clock transitions to 0.4 ns at the slow corner, and sign-off drives each clock pin from an sg13g2_buf_2, so the chip must deliver clk and hclk with transitions that fit that limit.

Inside the block, clk feeds a root buffer 20 um below the pin. A trunk on Metal5 and Metal4 with the double-width rule trunk_2w2s runs from it to two branch buffers at the foot of the band (between lanes 0 and 1 and between lanes 2 and 3) and on to a drop buffer above each lane's clk pin, so that each lane receives the same trunk length. A second buffer, 40 um below the pin, drives the band's own tree. hclk drives only the band's logic: a buffer under its pin feeds two chains of four sg13g2_buf_16, one to the root of the registers' tree and one to the root of the held configuration's clock gate's tree, each ending beside its root. In each lane the clock runs from its clk pin along a chain of sg13g2_buf_16 to an H-tree of five levels and local trees below it. Each memory is clocked about 0.8 ns ahead of its registers.

Register clock arrival after the pin (extracted, ns):

.. list-table::
   :header-rows: 1

   * - level, clock
     - corner
     - min
     - mean
     - max
     - run
   * - eq_lane, clk (from the lane's clk pin)
     - slow
     - 1.454
     - 2.444
     - 2.988
     - eq_lane 28
   * - eq_lane, clk
     - fast
     - 0.679
     - 1.105
     - 1.432
     - eq_lane 28
   * - seward_eq, clk (the top's own registers)
     - slow
     - 0.915
     - 2.456
     - 2.623
     - seward_eq 16
   * - seward_eq, clk
     - fast
     - 0.493
     - 1.134
     - 1.249
     - seward_eq 16
   * - seward_eq, hclk
     - slow
     - 1.756
     - 1.897
     - 1.999
     - seward_eq 16
   * - seward_eq, hclk
     - fast
     - 0.833
     - 0.873
     - 0.907
     - seward_eq 16

The figures are from ``make clock-report`` on the final databases of runs eq_lane 28 and seward_eq 19 (record "Pin-box loads in the skew stage (run eq_lane 28), and the top on its views (run seward_eq 19)"). The hand-off views are of the same runs. The lane's figures include the skew stage's clock buffers on 173 registers inside the lane; the lane's port registers keep their clock. The delay of the top's trunk from the clk pin to the lanes' clk pins is not given separately. Flat, on run seward_eq 10, the lanes' registers were clocked about 1.5 ns after the top's.

The chip's clock tree must meet the following:

- The FFT, LLR and AHB budgets count from the mean clock arrival at the block's port registers (Port budgets). The chip must therefore clock the FFT's launching registers, the FEC's registers and the fabric's AHB registers at that arrival. This means that the chip's clk and hclk reach the block's pins early by the block's own insertion delay to its port registers, which the timing models include in their arcs.
- The lanes are clocked inside the block, and the paths between the top and the lanes are timed inside it. The chip has no lane clock pin to balance.
- clk and hclk need no phase relation. Every crossing inside the block is a synchronizer or a four-phase handshake, bounded by a maximum delay of 8.0 ns.
- hclk may stop while clk runs, because the datapath keeps the configuration that it last copied. clk must run while the fabric reads STATUS, DISCARDS or ZC_PERIOD, accesses a map or applies a configuration, unless the core reset is asserted. Such a transfer otherwise waits, with ahb_readyout low, until clk runs again.

Resets
------

rst_n resets the clk domain and hresetn the hclk domain. Both are active low and are asserted asynchronously, with or without a running clock. Each is released through a two-stage synchronizer in the block (u_cdc.u_core_reset_sync and u_cdc.u_fabric_reset_sync), and the lanes take the core reset through one more register, so the release takes effect only while the clock of its domain runs.

- rst_n may be released at any phase of clk. Its path to the synchronizer is bounded by a maximum delay of 8.0 ns from the pin.
- hresetn must be released synchronously to hclk, as AHB-Lite requires. The AHB address-phase and response registers take hresetn directly, so that a transfer in the first hclk cycle after the release is accepted, and its recovery and removal checks are timed with the AHB budget of 10 ns.
- test_mode bypasses both synchronizers and the lanes' reset register, so in test mode the reset pins act on the registers directly. In shift mode the tester must hold both resets high.

Either reset can be asserted alone and at any time. What each one does, alone or together and in either order of release, is given in the interface chapter (Resets). After the core reset ends, the core asks the fabric side for its configuration and then initializes the lane maps. The block therefore takes no carrier until hresetn has also been released with hclk running. With the fabric idle, the first fft_ready follows the release of rst_n by 582 clk cycles at 115 and 50 MHz (directed simulation, top chapter, Core sequence).

Port budgets
------------

Every budget counts from the mean clock arrival at the registers behind the ports, with each input driven by an sg13g2_buf_2 and each output loaded with 15 fF. The minimum delay is 0 throughout, so the chip must hold each input past the mean clock edge of the port registers, and it must accept an output that changes at that edge. The figures come from constraints/seward_eq_func.sdc, constraints/seward_eq_shift.sdc and the constraints chapter.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func, outside the block, in / out
     - shift, in / out
   * - fft_valid, fft_data, fft_index / fft_ready
     - clk
     - 3.3 / 3.3 ns
     - 10 / 10 ns
   * - llr_ready / llr_valid, llr_first, llr_data
     - clk
     - 3.8 / 3.8 ns
     - 10 / 10 ns
   * - ahb_*, and hresetn as an input in func
     - hclk
     - 10 / 10 ns
     - 10 / 10 ns
   * - scan_in[14:0] / scan_out[14:0]
     - clk
     - hold only
     - 10 / 10 ns
   * - scan_in[15] / scan_out[15]
     - hclk
     - hold only
     - 10 / 10 ns
   * - rst_n
     - none
     - maximum delay of 8.0 ns to the synchronizer, no hold requirement
     - held at 1
   * - zc_in
     - none
     - maximum delay of 8.0 ns to the synchronizer, no hold requirement
     - the same
   * - scan_en, test_mode
     - static
     - 0
     - 1

The scan ports have no setup budget in functional mode. There scan_en is low, so every scan flop takes its functional input and scan_out is not sampled, and the functional SDC cuts their setup paths. Their hold checks stay, with a minimum delay of 0 as in shift mode. At chip level their setup therefore matters only at the shift rate. All of them stand on the west edge, so the chains of lane 3 run about 5.5 mm along the band between their pins and the lane. That wire took 2.6 ns on run seward_eq 14, against about 30 ns that the shift period leaves inside the block.

Power
-----

The block has one supply domain, VDD and VSS at 1.20 V nominal (timed at 1.08 V slow and 1.32 V fast). The memories' VDD!, VDDARRAY! and VSS! are joined to VDD and VSS inside the block. The block's supply pins are its TopMetal2 straps, 16 um wide at a pitch of 80 um per net, with VDD and VSS 40 um apart, which run across the whole die from the west edge to the east edge. They join the lanes' TopMetal1 supply pins and the band's TopMetal1 grid.

The chip must feed every strap at both ends, on the west and east edges, from its core ring. The band's worst static drop lies at the centre of the die, about 3 mm from either end (floorplan chapter, Top, Power grid). scripts/strap_ends.py lists the feed points from a routed top, 5 um in from each strap end, for sign-off's IR-drop check.

The specification's static IR-drop limit of 2% per rail is shared between the levels, because their drops add: 1.5% inside a lane and 0.5% at the top. Both shares are counted from the strap ends, so the drop in the chip's ring and in its wires to the strap ends is outside this budget and must be held by the chip. Sign-off's IR-drop check passes at both levels on runs eq_lane 21 and seward_eq 11. Those runs do not record the figures. The last recorded top figure is 0.32% on VDD and VSS (run seward_eq 9, earlier outline).

Scan and test
-------------

The block has full scan with 16 chains, each in one clock domain. Scan shift runs at 25 MHz on both clocks with scan_en and test_mode high and both resets held high. The memories are disabled while scan_en is high, and their BIST ports are tied off inside eq_sram, so the block gives no memory test access.

.. list-table::
   :header-rows: 1

   * - chains (scan_in and scan_out bit)
     - domain
     - length (flops)
   * - 3i to 3i+2 for lane i, 0 to 11
     - clk, inside u_lane0 to u_lane3
     - 2,529, 2,529 and 2,530 in each lane
   * - 12, 13, 14
     - clk, the top
     - 1,314 each
   * - 15
     - hclk, the top
     - all of the top's hclk flops, 415

The flow stitches the chains after global placement, along a snake over bands of 50 um, and cuts each domain into chains of equal length. No chain ends on the first stage of a synchronizer. The chain lengths are those measured by ``make scan-flush`` on the final netlists of runs seward_eq 16 and eq_lane 25 (34,709 scan flops), which passed all 16 chains with 2,630 shift cycles per flush (record "Repeaters and diodes in the sizing stage (run eq_lane 25), and the top on its views (run seward_eq 16)"). The flow writes each chain's length to build/LEVEL/reports/scan_chains.txt.

Only the shift mode is constrained. A capture cycle (scan_en low with test_mode high) is not a mode of the constraints, so capture timing is not given.

Known limits
------------

The block is not signed off. The figures below come from the whole sign-off runs on runs eq_lane 28 and seward_eq 19 unless another run is named, and they will change with later runs. signoff/pending holds the measured misses with their figures.

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - lane setup
     - -0.931 ns at the slow corner (139 of 15,853 endpoints, TNS -38.7 ns), from u_inverter.d1_value[6]_reg into u_pool.g_mult[3].u_mult.b_q[11]_reg, whose capture clock arrives about 1.4 ns before its launch clock. The misses run through u_inverter's block rounder into the multipliers' operand registers (from d1_value and from the phase register u_schedule.tail_at) and from u_pool's products into u_tracker's error registers.
   * - lane hold
     - met in both modes at every corner (+0.018 ns)
   * - lane transition and capacitance
     - no pin over its transition, capacitance or fanout limit at any corner
   * - lane antenna
     - no net over the rule in sign-off's check
   * - lane clock
     - register arrival 1.454 to 2.988 ns at the slow corner, above the aim of about 2 ns
   * - top timing
     - setup (+0.284 ns) and hold (+0.085 ns) met in both modes at every corner
   * - top transition
     - no pin over its limit at any corner (run seward_eq 16 had 2 memory data inputs over the memory's 0.595 ns); no antenna net
   * - antennas across the lanes' edges
     - the lanes' abstracts carry no antenna figures, so the top's check does not see a lane's gates; each lane input pin and each gate that a lane or memory output drives has an antenna diode beside it, and the kit's antenna deck with each diode counted from the metal that joins it passes on the GDS of run seward_eq 21 with its four lanes (no gate over 220; the largest ratio 201 against 200)
   * - flat timing
     - setup -0.523 ns at the slow corner in func mode (lane 0's own multiplier operand path, TNS -24.9 ns), on runs seward_eq 19 and eq_lane 28; hold met at every corner (+0.076 ns worst). The script does not judge the typical corner, slew and capacitance, or coupling between levels.
   * - trunk report
     - fails on 40 short pieces on Metal2 and Metal3 in the lane (run eq_lane 28; 7 after its detailed routing, 36 after its repair stage) and on 13 items in the top's trunk (run seward_eq 19); the repair, sizing and skew stages route the trunk nets again whole
   * - DRC at the top
     - main rules pass with the lanes as black boxes. The kit's extra rules run in each lane's sign-off only.
   * - lane size
     - 65,778 logic cells synthesized against the planned 60,000 (within the size check)
   * - hand-off views
     - written from runs eq_lane 28 and seward_eq 19

The lane's whole sign-off run (run eq_lane 28) says SIGNOFF OPEN, with slack open. The top's whole run (run seward_eq 19) says SIGNOFF OPEN, with only levels (the lane's verdict) open. The top passes 29 checks, among them slack, electrical, antenna, goals, DRC, LVS, IR drop, gate-level simulation and equivalence.
