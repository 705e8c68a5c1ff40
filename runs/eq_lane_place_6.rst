eq_lane, placement closure: synthesis, repair and RTL
======================================================

The fifth lane run missed timing by 4.61 ns. Its worst path held 75 buf_1 cells named rebuffer* in series, about 8 ns of it, and the logic of most other failing paths was twice as deep as the same arithmetic synthesized on its own. The runs below took the causes apart one at a time. Every run used the lane outline of 1,609.92 x 2,850.12 um and the slow corner with the long-life derates, OCV and 0.25 ns of setup uncertainty, with ideal clocks. Runs 6 and 8 were built by ``make LEVEL=eq_lane place`` at eight threads; the trials marked as such were run by hand from a copy of a stage's database with one setting changed, at four to six threads, and are not in the repository's flow except where adopted.

Causes and fixes
----------------

Rebuffer chains. Setup repair at placement worked on the single worst endpoint and strung buffers along it until it gave up. Removing every rebuffer cell whose driver or single load is another rebuffer cell (228 on the fifth run's database) and repairing all endpoints again without new buffers took that database from -4.608 to -3.435 ns. The placement script now does this after its first repair pass.

Synthesis. The generic abc pass inside Yosys's synth script restructures the logic for area before the project's own mapping for delay, which then starts from that structure. A 16 x 16 Booth multiplier synthesized alone took 4.65 ns with the pass and 4.13 ns without, and the tracker's five-term error sum 3.71 and 2.69 ns (OpenSTA, slow corner, no derate or wire). Synthesis now runs synth with -noabc. On the lane this took the placed WNS from -3.435 to -2.524 ns and TNS from -4,217 to -1,894 ns, and the lane grew from 59,697 to 63,443 cells.

Priority loops. Without the generic pass, the leading-one searches written as loops (lead32, lead36 and one in the noise update) stayed 32-deep priority chains. They lay on the inverter's worst paths in run 6 and on the detector's in the trial without routability mode. They are written as halving searches, proved equal to the loops over every input with a SAT miter in Yosys.

Placement mode. Routability-driven global placement inflated the cells of congested bins and spread the logic. On the netlist of run 6, placement without it gave -3.194 ns and -943 ns TNS against -3.521 ns and -3,154 ns. It was dropped. Its effect on routing is not yet measured.

RTL. The lane's reset pin reached every register through twelve levels of buf_1 after the top's 5.4 ns budget (recovery slack -3.35 ns); a register of the lane now drives the internal reset. The tracker's correction step is registered before it is added to H, which the loop allows. The demapper registers both axes of a carrier before its first fold. After run 8 the detector's shift amounts no longer add and subtract the noise exponents in series, the magnitude's leading-one searches run side by side, and the inverter decodes the frame phase from a one-hot register. Each change passed the testbench with every LLR word equal to the model.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ns)
     - TNS (ns)
     - placed cells
     - cell area (um2)
   * - eq_lane 5
     - as landed before
     - -4.608
     - -4,672
     - 100,318
     - 1,378,242
   * - trial on run 5's database
     - rebuffer chains removed, every endpoint repaired again
     - -3.435
     - -4,217
     - 99,957
     -
   * - trial, RTL of run 5
     - synthesis with -noabc, chain removal in the flow
     - -2.524
     - -1,894
     - 103,119
     - 1,418,208
   * - trial, RTL of run 5, old synthesis
     - placement density 0.75 for 0.60
     - -3.814
     - -3,658
     - 
     - 
   * - eq_lane 6, RTL 5b11965
     - reset stage, registered correction step, -noabc
     - -3.521
     - -3,154
     - 104,482
     - 1,424,391
   * - trial, netlist of run 6
     - global placement without routability mode
     - -3.194
     - -943
     - 99,931
     - 1,343,509
   * - eq_lane 8, RTL 888ddcf
     - halving searches, demapper input register, no routability mode
     - -2.476
     - -605
     - 97,841
     - 1,328,282
   * - eq_lane 12, RTL 6ff09ab, flow af99e5e
     - shift amounts, one-hot phase, fences lifted for global placement
     - -1.052
     - -13.2
     - 88,459
     - 1,216,619
   * - eq_lane 13, RTL af99e5e
     - scale search as a tree, diagonal carry beside its adder
     - -0.324
     - -5.49
     - 88,829
     - 1,211,961
   * - eq_lane 14, RTL af99e5e
     - outline derived again, 1,469.28 x 2,559.06 um
     - -0.051
     - -0.154
     - 88,686
     - 1,210,722

The trial and run 6 share the RTL changes but not the netlist or the thread count, and differ by 1 ns: the worst path moves between units from run to run, so a single run's WNS is read with that spread in mind. Run 7 was stopped in global placement when the demapper change was ready.

Runs 9, 10 and 11, on the RTL with the new shift amounts and the one-hot phase, stopped in global placement with GPL-0307 (divergence), without routability mode, with -max_phi_coef 1.03 and with routability mode again; a trial that kept no resizer changes stopped the same way. Each time the two channel fences had reached an overflow near 0.2 within 260 iterations while the rest of the lane stood above 0.9, and their overflow rose again as the lane spread. The fences are now lifted before global placement, and their registers are moved into their channels afterwards, keeping their x and taking the nearest y in the channel. Run 12 converged without a divergence and placed with most of the remaining misses in the inverter:

.. code-block:: text

   -1.052   9  u_inverter.det_scale
   -0.513   6  u_inverter.g_diag[0].held_mant
   -0.221   8  u_inverter.g_top[0].held_off
   -0.202   4  u_inverter.block01
   -0.098   3  u_pool.g_mult[3].u_mult.b_q
   70 endpoints below zero, TNS -13.2 ns

The worst one, det_scale, is the maximum of five term tops, which was written as a loop and built as five compare-and-select steps in series; the diagonal's mantissa was compared with 16,384 after its rounding adder to detect the renormalizing carry. Both were rewritten, as a tree of pairs and as a test of the shifted bits beside the adder, and proved equal with SAT miters.

Run 13 met the stage's target of -0.43 ns: 37 endpoints miss by at most 0.324 ns, all but two of them in the inverter (held_off, snr_data, snr_low, block01), and TNS is -5.49 ns. Five electrical violations remain: one slew of 0.81 ns against 0.80 ns, and four read-data pins of u_maps.u_channel_high.u_macro loaded with 0.07 pF against the memory's limit of 0.06 pF. The lane's floorplan check failed on this database: its cells and macros fill 39.8% of the core, more than ten points below the 52% that the outline is derived for, and 7 of the 133 read data registers were legalized just outside their channel. The outline is derived again from this run's cell area in the floorplan chapter.

Run 14 placed the same netlist on the new outline of 1,469.28 x 2,559.06 um (48.6% at placement): six endpoints miss by at most 0.051 ns (TNS -0.154 ns), in the inverter's diagonal exponent, snr_data, one multiplier operand and one channel-map read register, and 20 small slew and capacitance violations remain. Synthesis took 110 s, the floorplan 17 s, global placement 374 s and placement 332 s at eight threads. The floorplan check passes on the global placement, but on the placed database 3 of 154 read data registers lie outside their channel, because legalization and repair are free to move them once the fences are gone.

.. code-block:: text

   -0.051  u_inverter.g_diag[0].held_exp
   -0.051  u_inverter.g_diag[1].held_exp
   -0.030  snr_data (two bits)
   -0.003  u_pool.g_mult[4].u_mult.a_q
   -0.001  u_maps.u_channel_high.rdata

The top could not yet be placed on the smaller lane. Its floorplan stage stops at the grid check (PSM-0069, the VSS! pins of its three memories unconnected), and the pin placer reports sections too short for the FFT and LLR pin groups (PPL-0078). The top's last placement, seward_eq 6, used views of run 12 on the old outline and met timing at +0.241 ns.

The worst endpoints of run 8:

.. code-block:: text

   -2.476  10  u_detector.amount
   -2.334   9  u_inverter.g_top[0].held_off
   -2.167   8  snr_data
   -2.111   5  u_inverter.block01
   -1.937   6  u_inverter.snr_low
   -1.690   3  u_pool.g_mult[4].u_mult.a_q
   -1.627  14  u_inverter.g_diag[0].held_mant

The paths to snr_data, snr_low, held_mant and the multiplier operands all started at the frame counter u_schedule.tail_phase and its phase compares, which led to the one-hot phase register.

Trials that changed nothing: global placement with -timing_driven_net_weight_max 5 and -timing_driven_nets_percentage 30 gave a database identical to the default, and a delay target for the mapper (map -D) gave the same netlist as none. Mapping without area recovery (map -r) gave 145,325 cells and was not placed.

Not run: clock tree, hold, routing, DRC.
