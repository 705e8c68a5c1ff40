Verification
============

The top level is verified by a self-checking testbench, tb/seward_eq_tb.sv, written from the interface and datapath chapters and not from the RTL. It instantiates seward_eq as dut, drives every input port, and judges the block only by what it sees on its outputs. The expected LLR words, SNR entries, transmitted bits and DISCARDS counts come from the case files that the reference model writes under tests/cases, so the bench computes no LLR of its own. It overrides no parameter, reaches nothing inside dut, uses no DPI and writes no file.

Each run is selected by a plusarg (+test=workload and so on) and ends with BENCH PASS or BENCH FAIL as its last line. The bench stops at the twentieth error. The workload run prints the figures accept_cycles, symbol_cycles and latency_cycles.

Bench
-----

clk runs at the period given by +period_ns (8.695 ns by default). hclk runs at 20.013 ns instead of 20 ns, so its edges drift through every phase of clk and each crossing is exercised at many phase relations. test=snapshot_reset also stops hclk for a while and runs it at 100 ns. Both resets are asserted together at the start. hresetn is released on an hclk edge, as the fabric does, and rst_n at an arbitrary phase. scan_en, test_mode and scan_in are held at 0.

The carrier driver takes carriers from a queue and holds fft_data and fft_index while fft_valid is high and the carrier is not taken. While fft_valid is low the data and index inputs carry random values. Each accepted carrier is passed through the discard rule of the interface chapter, kept in the bench's own DISCARDS count when it is dropped, and otherwise queued with the word that the model gives for it. A carrier that the rule keeps but the model drops, or the reverse, is an error, so a disagreement between the two is reported rather than hidden.

The AHB-Lite master runs pipelined sequences of transfers, including IDLE, BUSY and burst beats, and feeds ahb_ready back as a one-slave fabric with a default slave does. A data phase that has not ended after 20,000 hclk cycles is an error.

Every run is bounded by a cycle limit of its own and by a progress watchdog, which fails the run when neither link has moved for 6,000 cycles while a carrier is offered or a word is outstanding.

Continuous checks
~~~~~~~~~~~~~~~~~

These checks are active in every run.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - every LLR word and llr_first equal to the model's, in acceptance order, and no word without an accepted carrier
     - LLR link, LLR word
   * - no LLR field equal to -32
     - LLR word
   * - llr_first high exactly on the word of index 0
     - LLR link
   * - fft_ready never high in two consecutive cycles
     - FFT link
   * - llr_valid held, with llr_data and llr_first unchanged, until the word is taken
     - LLR link
   * - fft_ready and llr_valid low at every clk edge while rst_n is low
     - FFT link, LLR link, Resets
   * - the sign of every LLR that bits.hex masks gives the transmitted bit, and is not 0
     - LLR word
   * - every ERROR response lasts two cycles, the first with ahb_readyout low
     - Address map

Case files
~~~~~~~~~~

The bench reads fft.hex, llr.hex, bits.hex, events.hex, snr_entries.hex, config.hex and track.hex of each case with $readmemh, and a missing file stops the run with an error. The registers of config.hex are written while the core is in reset. The tone map is loaded by the tone-map writes of events.hex, so words that a case leaves unwritten keep whatever the macro holds. The events between two symbols (applies, restarts, tone-map writes with their expected response, DISCARDS values) are carried out at the point where the model took them, after every earlier carrier has been accepted. The core restarts at the first index 0 offered after it has taken the request, so the next symbol is held back for 16 hclk cycles after a RESTART write. The final SNR entries listed in snr_entries.hex are read back over AHB after the case has drained.

Runs
----

All runs together must stay under 40 seconds of Verilator time, because gate-level simulation and mutation testing repeat them.

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - run
     - case
     - drives
     - checks
   * - test=workload
     - workload
     - three 1,920-carrier symbols back to back, fft_valid and llr_ready always high
     - every word, DISCARDS at 0 and the SNR entries, with accept_cycles at most 3,840, symbol_cycles at most 5,290 and latency_cycles at most 44
   * - test=stalls
     - workload
     - the same symbols with 35% idle cycles on fft_valid and llr_ready random, a quarter of its low stretches 60 to 360 cycles long (+seed=N changes the pattern)
     - every word and its order, the continuous link checks under backpressure
   * - test=qam4096
     - qam4096, range
     - two symbols at 12 bits on both streams, then a core reset into the range case: every loading code from 0 to 15 on both streams in every lane, with start values from CFG_START 0x0100_0002, 0x0100_0000, 0xFFFF_7FFF and 0x0001_8000, the last three taken at restarts
     - every word, every transmitted bit of qam4096 from the LLR signs, and the SNR entries of both cases
   * - test=training
     - rotated
     - training symbols (TRAIN set and applied), then data symbols, on a rotated channel in even groups and swapped streams in odd groups
     - every word, and the transmitted bits of the data symbols from the LLR signs
   * - test=training,acquisition
     - rotated, then acquisition
     - test=training as above, then both resets and five 1,920-carrier training symbols at MU_H = MU_N = 0 over j 300 I in even groups and swapped streams in odd groups, with noise of 6 LSB per real dimension, followed by one data symbol at MU_H = 2
     - every word, and the transmitted bits of every carrier of the data symbol from the LLR signs. A group whose training points are proportional between the two streams learns its channel along one direction only and then decides its bits wrongly (datapath chapter, Training symbols).
   * - test=noise
     - noise_per_chain, ceiling
     - swapped streams with unequal chain noise, training then data symbols at other MU_H and MU_N, then a core reset into the ceiling case: sixteen noiseless 64-carrier symbols that hold the inverse noise at its ceiling
     - every word and SNR entry of both cases, and DISCARDS at 0
   * - test=noise,channel_limit
     - noise_per_chain, ceiling, then channel_limit
     - test=noise as above, then both resets and six QPSK symbols at MU_H = MU_N = 0 over a channel whose H[1][0] moves past the channel format's limit to -1150 - j1150 LSB, followed by six symbols at the reset CFG_TRACK
     - every word, the SNR entries and DISCARDS. Most data groups are detected with H[1][0] stored as (-16384, -16384), where the difference of the parts of conj(H) is 2^15, so the words show whether A_st conj(H[r][t]) is formed exactly (datapath chapter, Conventions).
   * - test=discontinuity
     - cut
     - five carriers ahead of the first index 0, a symbol cut after index 5, a full symbol, a skipped index, a short symbol
     - every word after each index 0, and DISCARDS after each symbol and at the end
   * - test=discontinuity,partial_groups
     - cut, then partial_groups
     - test=discontinuity as above, then both resets and four rounds of 64-QAM symbols of index 0 to 1, 0 to 3, 0 to 2 and 0 to 3 at full rate and MU_H = MU_N = 0, each round after the last map write and 8 cycles later on a 256-cycle grid, then a symbol of index 0 to 3
     - every word and the SNR entry of group 0. Partial and full groups of lane 0 follow each other, and every full-group carrier has a decision that differs from those of the partial groups beside it, so a tracker step that takes another carrier's decision changes the group's words (datapath chapter, Tracker).
   * - test=core_reset
     - base, first symbol
     - rst_n alone in mid-symbol during the snapshot of a STATUS read, in the data phase of a tone-map write and right after an APPLY write, each followed by dropped carriers and the symbol again. Then hresetn alone, an APPLY as the first transfer after it with a CFG_START write behind it, a RESTART and the first 64 carriers of the symbol.
     - The interrupted STATUS read completes with OKAY, and reads 0 in bits 4 to 7 if CORE_RESET is set. STATUS, DISCARDS and ZC_PERIOD during reset. Map accesses in reset end with ERROR and change nothing, and an APPLY written in reset stays pending until the copy at release. The interrupted write ends with ERROR or OKAY and leaves the old or the new word. The first carrier is taken at least 480 cycles after release, a tone-map read in the first hclk cycle after that works, both maps keep their content, two further applies complete, and every word after each reset is right. The CFG_START write behind the APPLY after hresetn gets wait states and does not reach the core, so the words after the restart come from the reset start values.
   * - test=core_reset,snapshot_reset
     - base, then start
     - test=core_reset as above, then both resets and eight trials of an APPLY with a STATUS read behind it, each after a three-carrier symbol. In four, hclk stops 1 to 4 hclk edges after the STATUS address phase, rst_n is low for one clk cycle 20 clk cycles later, and hclk starts again 200 clk cycles after that. In the other four, hclk runs at 10 MHz and the one-cycle core reset comes 1, 3, 5 or 20 clk cycles after the first hclk edge behind the address phase.
     - both transfers complete with OKAY within 4,000 clk cycles of hclk running again. Bits 4 to 7 read either 0 or the state before the reset (SLOT_VALID in slot 0), and 0 whenever CORE_RESET is set. The APPLY is copied, the core runs again, and STATUS then shows SLOT_VALID clear.
   * - test=fabric_reset
     - noise_per_chain
     - hresetn alone in mid-traffic, in the data phase of a tone-map write and right after an APPLY of the configuration that the core holds, with the FFT slowed so that all three fall in the data symbols
     - every word in content and order, which also rules out a false apply of the reset values. After each release a write whose address phase is in the first hclk cycle completes and reads back, and the registers read their reset values. The interrupted tone-map word is old or new, and word 0 of both slots is unchanged.
   * - test=tone_map
     - tone_write
     - writes to words of the active slot and of slots 2 and 3 during the first symbol, then the case's own writes and its second symbol
     - ERROR and no change for the active slot, OKAY and the new value for the others, the responses that the case expects, and the second symbol on the unchanged slot-0 loading
   * - test=tone_map,latency
     - tone_write, then latency
     - test=tone_map as above, then both resets and 32 symbols of 32 carriers with llr_ready always high and the timer unlocked. Each symbol waits until every map write of the one before is done and starts one cycle later on a 256-cycle grid, so the second group of each lane meets the lane's frame at every phase.
     - every word and the SNR entries, and at most 44 cycles from acceptance to word for every carrier, since neither FEC backpressure, nor groups faster than one per 32 cycles, nor a pending map write of the same address applies
   * - test=config
     - apply, start
     - the case's change of CFG_TRACK applied in three passes: completed just ahead of the next index 0, written right after an index 0, and inside a symbol followed at once by a configuration write. Each pass ends with a RESTART during traffic, and a new CFG_START is applied ahead of the last RESTART, which leads into the start case.
     - every symbol uses the setting that the rule gives. The held write gets wait states, reads back and does not reach the core. RESTART_PENDING is set and clears, the held index 0 is taken at least 480 cycles after the carrier before it, no word is lost or repeated, and the start values come from the CFG_START applied last.
   * - test=config,conflicts
     - apply, start, then base
     - test=config as above, then both resets as at power-up and the conflicts run: a RESTART written 0 to 24 cycles before an index 0 is offered (13 trials), two RESTART writes in one symbol, APPLY and RESTART in one COMMAND write with START_GAIN at 0 and back, two APPLY writes followed by a CFG_START write, and a tone-map write to slot 0 racing the index 0 that starts slot 0 (12 trials, each after a core reset)
     - each outcome that the interface chapter (Requests that meet) allows and no other: exactly one index 0 held for the 480-cycle map start in each race, with both outcomes seen, no second restart for a joined RESTART, zero LLRs after the zero-gain restart and the model's words after the restore, the write behind a joined APPLY held no longer than behind one APPLY and left out of the copy, and for each tone-map race either OKAY with zero words and the new value or ERROR with the model's words and the old value
   * - test=fabric_reset,resets_both
     - noise_per_chain, then base
     - test=fabric_reset as above, then both resets asserted in mid-traffic, six releases with rst_n first and six on the same hclk edge, each with a START_GAIN write of 0 after 0 to 5 IDLE transfers, and hresetn alone with STATUS and DISCARDS read in hclk cycles 1 to 5 after its release
     - fft_ready low and no carrier taken while hresetn is held, the probe words either all zero (the write entered the copy) or the model's with APPLY_PENDING clear behind the held write, the first carrier at least 480 cycles after the release, the tone map unchanged, and STATUS 0x04 with DISCARDS 0 in cycles 1 to 3 and the core's state (0x28, DISCARDS 2) from cycle 4
   * - test=zero_crossing
     - base, second symbol
     - a compressed mains (PRESCALE 1, FILTER 4, CFG_ZC_MIN 720, CFG_ZC_MAX 1,200, with 1,000 ticks standing for 50 Hz), with chatter at every edge and a glitch in each half period. It runs at 50, 65 and 45 Hz, then gives one half period of 600 ticks and a missing edge, with three-carrier symbols started at known times.
     - lock after the fourth good half period and not before, ZC_PERIOD within one tick, and ACTIVE_SLOT and SLOT_VALID for each symbol, including slot 3 once t passes the measured period and slot 0 while unlocked. Lock is lost on a short half period and once CFG_ZC_MAX ticks pass without an edge. The case's slot-1 symbol and its SNR entries match the model.
   * - test=ahb
     - base, registers only
     - resets, every register, the tone map window, IDLE, BUSY, an INCR4 burst, wrong sizes, unaligned and unmapped addresses, writes to read-only registers and to the SNR map. Then twelve tone-map writes with the map handshake settled, and twelve fabric resets, each followed by a tone-map write whose address phase is in the first hclk cycle after hresetn rises.
     - ID, reset values, every RW field, STATUS before and after bring-up, a write and a read in back-to-back transfers, a zero-wait OKAY for IDLE and BUSY, ERROR with nothing changed, and COMMAND reading 0. Each write after a fabric reset ends with OKAY, reads back, and takes at most 5 wait states more than the slowest settled write.
   * - test=ahb,slot_release
     - base, registers only, then start
     - test=ahb as above, then both resets and symbols of the first three carriers in slot 0 with the timer unlocked, some of them ended by a carrier of index 1919 that the discard rule drops. Tone-map writes to slot 0 word 0 follow index 0, the end of a symbol, 5,000 idle cycles, and the hold of the next index 0 by a RESTART, and one follows the symbol after that restart.
     - the write after index 0 ends with ERROR and changes nothing while SLOT_VALID is set. Every other write completes with OKAY, with SLOT_VALID clear, reads back, and is used by the next symbol: zero words after a write that unloads carriers 0 to 3, and the model's words once the loaded value is back.

The bound on the first tone-map write after a fabric reset follows from the crossings section of the top chapter. The address phase is sampled at the first hclk edge after hresetn rises. The fabric reset synchronizer releases at the second edge, the map sender holds req low for the next four, and req can rise at the seventh. A settled write raises req at the edge after its address phase, so the first write may take 5 more wait states, and a sender that waits one cycle longer takes 6. The run takes its reference from its own settled writes rather than from the wait-state table, because the phase of clk at the crossing decides which of the table's two counts a write takes.

The three-carrier symbols of test=zero_crossing are partial groups, which leave the lane maps alone, so the slot-1 symbol that follows still starts from start values.

Coverage of the interface chapter
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - rule
     - run or check
   * - transfer on fft_valid and fft_ready, fft_ready a register never high twice in a row
     - continuous checks, every run
   * - fft_ready low in reset, through the configuration copy and map start, during a restart, and when the lanes are full
     - continuous checks, test=core_reset and test=config (480-cycle bound), test=stalls
   * - discard from a break in the index sequence, and from a core reset to the first index 0, counted in DISCARDS
     - test=discontinuity, test=core_reset
   * - slot sampled at index 0 and held for the symbol, slot 0 while unlocked
     - test=zero_crossing
   * - one word per kept carrier, in order, llr_first, valid held until taken, words lost at a core reset
     - continuous checks, test=stalls, test=core_reset
   * - LLR word layout, range, unloaded fields and Gray demapping
     - equality with the model in every run
   * - loading codes 0 to 15, reserved codes 13 to 15 demapped as 12
     - test=qam4096 (range case)
   * - tone-map and SNR-map address layout
     - test=ahb, and the tone-map writes and SNR reads of every run
   * - neither map cleared by either reset
     - test=core_reset, test=fabric_reset
   * - sizes, alignment, unmapped addresses, read-only registers and the SNR map end with a two-cycle ERROR
     - test=ahb, and the continuous check of every ERROR
   * - IDLE and BUSY get a zero-wait OKAY, bursts taken as single transfers
     - test=ahb
   * - register reset values and RW fields, COMMAND reads 0
     - test=ahb, test=fabric_reset
   * - STATUS bits, snapshot fields reading 0 in core reset
     - test=core_reset, test=config, test=zero_crossing, test=tone_map, test=ahb
   * - a snapshot read cut by a core reset completes with the fields at 0, with hclk stopped or slow
     - test=snapshot_reset
   * - copy after APPLY, configuration writes held while APPLY_PENDING is set
     - test=config, test=core_reset (APPLY still waiting for its handshake after hresetn)
   * - CFG_TRACK from the first index 0 after the copy
     - test=config, test=training, test=noise
   * - CFG_START used by the next map start
     - test=config (start case after a restart), test=qam4096 (range case), test=core_reset
   * - CFG_ZC, CFG_ZC_MIN and CFG_ZC_MAX at the copy
     - test=zero_crossing
   * - configuration requested after a core reset, APPLY written in reset completes with that copy
     - test=core_reset
   * - map accesses by handshake with wait states, datapath first
     - every tone-map access while traffic runs
   * - tone-map write to the active slot ends with ERROR and changes nothing
     - test=tone_map, test=slot_release
   * - SLOT_VALID cleared at index 1919 and when a restart holds an index 0, and a write to the slot then used from the next index 0
     - test=slot_release
   * - map access in core reset ends with ERROR, an access in flight ends with ERROR unless the core had executed it, and leaves the word old or new
     - test=core_reset
   * - restart at the next index 0 offered, start values, RESTART_PENDING
     - test=config
   * - filter, ticks, half period, lock after four, loss on range and on a missing edge, slot formula limited to 3
     - test=zero_crossing
   * - core reset alone, fabric reset alone, first transfer after hresetn, accesses and applies carried out once or not at all
     - test=core_reset, test=fabric_reset, test=ahb (first map access after hresetn)

Coverage of the design review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - finding
     - covered by
   * - first review, 1
     - test=workload (accept_cycles and latency_cycles). The bound on a tracker step is an assertion inside the lane, which the bench cannot see.
   * - first review, 2
     - test=qam4096
   * - first review, 4
     - test=workload prints all three figures
   * - first review, 5
     - test=tone_map
   * - first review, 6
     - test=config
   * - first review, 7
     - test=core_reset, test=fabric_reset
   * - first review, 8
     - test=discontinuity, test=core_reset
   * - second review, 11
     - test=training
   * - second review, 12
     - test=discontinuity
   * - second review, 13
     - test=noise
   * - second review, 14
     - test=core_reset
   * - second review, 15
     - test=fabric_reset
   * - second review, 16
     - test=config

Findings 3, 9 and 10 of the first review concern synthesis, floorplan and clock tree, and are covered by their runs, not by the bench.

Not covered by the bench
------------------------

- The order of a lane report and an AHB read of the same SNR word in one cycle cannot be arranged from the ports, so only final SNR entries are compared.
- DISCARDS saturation at 0xFFFF would need 65,535 dropped carriers and is left out to keep the runs short.
- The lane map words of maps.hex and start.hex are not visible at the ports.
- Scan shift is covered by the scan simulation, not by this bench.
- The words of base barely depend on the start values, because at 30 dB with four bits per stream every LLR of its first symbol is saturated. Start values are therefore checked with range and start, and the CFG_START that test=core_reset holds back (0xFFFF_2000) has a START_NOISE that would leave the LLRs unsaturated.

Results
-------

The bench and mutant figures below were measured on the RTL after the lane's timing rework (commit af99e5e) with ``signoff run signoff/seward_eq.toml --only bench`` and ``--only mutants -j 6``, and coverage with ``--only coverage`` on commit 84c2022, whose RTL is the same. The mutant rows marked with the ceiling case come from ``--only mutants -j 2`` on the frozen RTL (commit b1b313d) with the ceiling case in test=noise, which drew the same 30 and 20 mutants as the last whole sign-off run. The rows marked with the map writes after fabric resets come from ``signoff run signoff/seward_eq.toml --only bench,mutants -j 3`` on the same RTL, with test=ahb as described under Runs, and the draw was again the same.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - bar
     - wall time
   * - bench, 12 runs
     - pass, 17.6 s of Verilator run time
     - 40 s
     - 84 s with the build
   * - mutants, all modules
     - 24 of 30 caught (80%), fails
     - 26 of 30 (85%)
     - 701 s with the bench
   * - mutants, control logic
     - 17 of 20 caught (85%)
     - 14 of 20 (70%)
     - same run
   * - mutants, all modules, with the ceiling case
     - 25 of 30 caught (83%), fails
     - 26 of 30 (85%)
     - 2,086 s at two cores
   * - mutants, control logic, with the ceiling case
     - 17 of 20 caught (85%)
     - 14 of 20 (70%)
     - same run
   * - bench, 12 runs, with the map writes after fabric resets
     - pass, 17.9 s of Verilator run time
     - 40 s
     - 199 s with the build at three cores
   * - mutants, all modules, with the map writes after fabric resets
     - 26 of 30 caught (87%), 1 more proved equivalent and redrawn
     - 26 of 30 (85%)
     - 1,114 s at three cores
   * - mutants, control logic, with the map writes after fabric resets
     - 17 of 20 caught (85%)
     - 14 of 20 (70%)
     - same run
   * - lane mutants (``signoff run signoff/eq_lane.toml --only mutants -j 3``), all modules, same bench
     - 27 of 30 caught (90%)
     - 26 of 30 (85%)
     - 547 s at three cores
   * - lane mutants, control logic
     - 16 of 20 caught (80%)
     - 14 of 20 (70%)
     - same run
   * - line coverage
     - 98.9% (1,722 of 1,741)
     - 90%
     - 122 s
   * - branch coverage
     - 97.7% (769 of 787)
     - 90%
     - same run

Mutants took 16 to 19 minutes over the runs made at four cores and 12 minutes at six, which is most of the 20 minutes that CI aims at for a landing, and coverage takes under 2 minutes more. The draw comes from the expression text, so the lane mutants move whenever the lane RTL is reworked, while the top-level ones have stayed the same over four runs.

The survivors of the whole sign-off run were checked against the interface, top and datapath chapters. Two of them are now caught: the q rounder by the ceiling case that test=noise runs, and the settle count of the map handshake by the map writes after fabric resets in test=ahb. The other seven change nothing that the ports show, or only what the interface leaves free (whether a request cut off by a fabric reset is carried out), for the reasons in the table. Each was also run against all twelve runs of the bench, on the mutated netlist with its number given as +signoff_mutant, and passed every run, while the q rounder mutant failed test=noise and the settle mutant failed test=ahb.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - outcome
   * - lane_round.sv:41, bit 1 of a negative shift cleared in the lane 0 q rounder
     - Caught by test=noise. In the ceiling case the samples are exactly H d and the stored channel is one step off, so the mean error power of a group is a few 2^-10 LSB^2 and the inverse noise rises to its ceiling (ep = 31). q is then rnd(mp gm, -1), and the mutant shifts by 3 instead of 1. The lane 0 groups settle at about half the inverse noise, and their four SNR entries differ from the model's (0x6269 against 0x6E70 for group 0). The quantization noise of the samples does not prevent this, because noiseless samples of an integer signal carry none.
   * - cdc_handshake_tx.sv:41, the map handshake settles 5 hclk cycles after a fabric reset instead of 4
     - Caught by test=ahb. A map access as the first transfer after hresetn then gets one more wait state than the four settle cycles of the top chapter allow. The settled tone-map writes of the run take 6 or 7 wait states and the first writes after a fabric reset 11 or 12, while with the mutant they take 12 or 13, and 4 of the 12 exceed the bound of 12. Over 400 resets at other phases the correct design gave 11 or 12 and never more.
   * - eq_cdc.sv:183, bit 1 of the configuration request settle counter inverted
     - The counter then runs 0, 3, 2, 1, 4, 7, 6, 5, 8 and still settles after eight cycles, so the request leaves in the same cycle. It is equivalent, but the proof does not finish on the full design.
   * - eq_reset_sync.sv:11, second stage of the fabric reset synchronizer not reset
     - The fabric logic enters reset at the first hclk edge after hresetn falls instead of at once. A handshake request that is high then stays high up to one hclk cycle longer, and the core may still take it. The interface allows a request that reached the core to be carried out once or not at all, and it gives no time at which a request reaches the core, so the two designs cannot be told apart at the ports. Whatever the fabric logic launches at that edge is cleared again at once, and the AHB outputs and the address phase are reset straight from hresetn.
   * - eq_lane.sv:417, lane 2 ignores the DROPPED state of context 1 in idle
     - A context becomes DROPPED only when the first carrier of the next group is in the lane, and it is freed before that group has been detected, so the detector is busy and idle is low anyway. The idle register therefore never differs, and no input sequence can show the mutant.
   * - lane_pkg.sv:202, bit 5 of the selected byte held at 1 in the leading-one search for the lane 0 inverter block shift of M_00
     - The stuck bit changes the search only when the leading one is bit 4 of its byte, which is then reported as bit 5, so the block shift of M_00 changes only for a lead of 20 (6 to 7) or 28 (14 to 15). The alignment places the largest of the two k00 terms and the unit term at bit 30 and adds two terms below 2^31 each, all of them positive, so M_00 has a lead of 30 to 32 whenever block00 loads it. This holds for the start values as well as for tracked groups, so no input at the lane's ports or the top's can give a lead of 20 or 28. A probe on the twelve runs saw only leads of 30 (2,003 loads in lane 0) and 31 (36 loads). It is equivalent, but the proof does not finish on the full design.
   * - ingress.sv:317, car_order and car_mu_n loaded in every cycle (two mutants)
     - The fields then also change in the gaps between carriers, but the lane writes them into an entry only with car_valid and the detector takes the arriving MU_N only with arrive_valid. In that cycle they hold the same value as before, so no gap pattern shows the change.
   * - lane_detector.sv:647, w_first never reset
     - w_first loads q_due in every cycle, and q_due is 0 while the lane control is held in reset, so w_first is 0 from the first clock edge of any core reset. Every group writes its Wm rows and shifts before its first carrier is detected, so a stale value could not reach an output either.

The ceiling case lengthens test=noise by 3,947 clk cycles. The figures below were measured outside the sign-off command with the same Verilator options, in four rounds of all twelve runs that alternate the two benches, on a build machine shared with placement and clock-tree jobs. The spread of the totals comes from its load, and within a round test=noise took 0.12 to 0.45 s longer with the ceiling case.

.. list-table::
   :header-rows: 1

   * - figure
     - bench before the ceiling case
     - bench with it
   * - test=noise, clk cycles
     - 5,070
     - 9,017
   * - test=noise, Verilator wall time
     - 0.37 to 0.64 s
     - 0.49 to 1.09 s
   * - twelve runs, Verilator wall time
     - 17.7 to 28.0 s
     - 17.9 to 27.8 s

The lines and branches that stay uncovered are listed below. None is excluded, because both figures are above their bars.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - place
     - reason
   * - eq_cdc.sv:99, eq_reset_sync.sv:22, the test_mode arms
     - test_mode is 0 in functional mode. The scan shift simulation covers the bypass.
   * - snr_map.sv:143, an SNR-map write
     - ahb_regs ends every SNR-map write with ERROR before it crosses, so the core never receives one.
   * - lane_demapper.sv:27, a loading above 12
     - Ingress passes the codes 13 to 15 on as 12.
   * - lane_demapper.sv:35, lane_detector.sv:234, 733 and 735, lane_inverter.sv:464, 467, 664, 740, 1142, 1145 and 1189, lane_tracker.sv:286
     - Limits inside the lane (row shifts outside -16 to 32, noise and inverse exponents outside 0 to 31, the imaginary part of a channel estimate at its 15-bit limit) that none of the cases reaches.

Gate-level and four-state checks
--------------------------------

The project's own checks stand beside the bench.

The scan flush (``make scan-flush``, tests/scan) takes a gate netlist written from a level's database, holds test_mode and scan_en high and shifts a pattern through every chain in Verilator, with the kit's cell models read in place. Each scan_in receives eight ones, a zero, its chain number in Manchester code and then 0011 repeated, and each scan_out must repeat it after exactly the chain length that the flow's stitching report gives. The script also checks that the lengths add up to the netlist's scan flops. Verilator leaves the kit flops' delayed reset undriven, so tests/scan/delayed_reset.sv binds RESET_B onto it. The top is flushed flat, with each of its four lanes from the lane's netlist.

The four-state reset simulation (``make xprop``, tests/xprop) runs the RTL of seward_eq in Icarus Verilog, holds both resets for 20 clk cycles, releases them at unrelated phases and runs 800 clk cycles with every input idle. From the fourth clk edge of reset on, fft_ready, llr_valid, llr_first, scan_out, ahb_readyout and ahb_resp must never be unknown. llr_data is qualified by llr_valid and ahb_rdata by the read data phase, so neither is checked. Icarus does not parse the implication operator of the concurrent assertions or a genvar in one instance port expression of lane_detector.sv, so tests/xprop/icarus.patch rewrites those lines in copies of the RTL under build/ before compiling, and the concurrent assertions are left out.

The long-life check (``make check-longlife``) loads a level's database in one session for each mode and corner, reads the mode's constraints, writes them back with write_sdc and holds the derates and transition limits that OpenSTA then holds against the specification's values.

The clock report (``make clock-report``) gives every register's clock arrival on a level's final database with its extracted parasitics, one corner a session, and fails when a clock is ideal or misses a register clock pin that no tie cell holds. Flat timing (``make flat-timing``) links the top's final netlist with the lane's for all four lanes in OpenSTA, reads each level's SPEF, the lane's at each lane's path, and times both modes at both corners, each in a session of its own. It fails on a setup or hold miss, on a driver with loads but no parasitics, and on a constraint that names an object the design lacks. The trunk report (scripts/trunk_report.py) walks the routed wires of every net with the trunk rule, and the die outline (scripts/die_outline.py) derives the outline at 52% from the final stage's cell area.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
     - seen to fail on
   * - scan flush, eq_lane
     - placed netlist of run eq_lane 14
     - pass, chains of 2,527, 2,528 and 2,528 flops; 275 s to build, 21 s to run
     - the same netlist with chain 1 cut: no delay repeats scan_in[1]
   * - scan flush, seward_eq flat
     - placed netlists of runs seward_eq 6 and eq_lane 14
     - pass, all 16 chains at their lengths; 1,257 s to build, 81 s to run
     -
   * - four-state reset
     - RTL of commit 84c2022
     - pass, 6 outputs known for 800 clk cycles
     - a copy of ahb_regs.sv whose ahb_readyout has no reset value
   * - long-life set-up
     - placed top, both modes, both corners
     - pass
     - constraints that lower the late data cell derate to 1.0
   * - scan flush, eq_lane
     - final netlists of both routed lanes (old tree and 300 um tree)
     - pass, 3 chains, 7,583 scan flops; 326 s and 372 s to build, 23 s to run
     - see the placed netlist above
   * - long-life set-up
     - final database of the routed lane (300 um tree), both modes, both corners
     - pass
     - see above
   * - clock report
     - final database of the routed lane (300 um tree)
     - pass, registers and memories clocked 1.37 to 3.18 ns after the pin at the slow corner, 0.68 to 1.55 ns at the fast corner
     - tests/cases/clock_report/ideal_clock.sdc on the lane's clock-tree database: clock clk is ideal
   * - flat timing
     - final netlists and SPEF of the routed top (before repair) and the routed lane (300 um tree, before repair)
     - fails: func slow setup -2.356 ns and hold -0.370 ns, func fast hold -0.404 ns; no driver with loads lacks parasitics
     - its first run failed on the annotation report's format; on the repaired top it stops on 10 pins of three nets whose extracted RC is not connected
   * - trunk report
     - routed lane (300 um tree) and routed top
     - lane pass; top fails on four pieces of 0.7 to 19.4 um on Metal2 and Metal3 away from the pins
     - the top routed before the drop buffers: 37 failures on the branch nets, which ran on Metal1 to Metal3
   * - clock report
     - final database of run eq_lane 18 (H-tree)
     - pass, registers and memories clocked 2.391 to 3.620 ns after the pin at the slow corner, mean 3.212 ns
     - see above
   * - trunk report
     - final database of run eq_lane 18 (H-tree)
     - fails on 8 items: pieces of 1.5 to 19.4 um on Metal2 and Metal3 on five H-tree nets, and one H-tree leaf over the west memory column with no sink, whose net has no wire
     - see above
   * - four-state reset
     - RTL of commit b1b313d
     - pass, 6 outputs known for 800 clk cycles
     - see above

The top has not yet been flushed after the clock tree, and its flat flush takes 21 minutes to build.
