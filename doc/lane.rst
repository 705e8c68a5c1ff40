Seward-EQ lane
==============

A lane partition, eq_lane, serves every fourth group of a symbol. It reads the channel, inverse and noise words of the group and slot once, detects and demaps each carrier with them and returns one LLR word per carrier in arrival order. For a full group it then corrects the channel carrier by carrier, updates the inverse noise, computes the new inverse and weights and writes all four map macros once. The arithmetic of every step is given in the datapath chapter. This chapter gives the lane's units, its timing and its multiplier schedule. The lane is hardened once and placed four times, and its parameter NUM_MULT keeps its default of 10.

Ports
-----

Every input is taken into a register of the lane and every output comes from one, so no combinational path crosses the boundary. llr_ready is the exception on the input side: it reaches the load enable of the output register through a few gates, as the valid and ready rule needs.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - clk
     - in
     - 1
     - core clock
   * - rst_n
     - in
     - 1
     - reset, synchronized at the top, asserted asynchronously
   * - car_valid
     - in
     - 1
     - a carrier is at the port for one cycle, at most one every two cycles
   * - car_first
     - in
     - 1
     - first carrier of a group
   * - car_symbol
     - in
     - 1
     - carrier index 0, not used by the lane
   * - car_data
     - in
     - 48
     - the two samples, as fft_data
   * - car_group, car_slot
     - in
     - 7, 2
     - local group (0 to 119) and slot, read with the first carrier
   * - car_order
     - in
     - 8
     - bits per carrier, stream 0 in [3:0] and stream 1 in [7:4]
   * - car_train, car_known
     - in
     - 1, 4
     - training symbol and the signs of the known points
   * - car_mu_h, car_mu_n
     - in
     - 3, 3
     - MU_H and MU_N of the symbol, read with the first carrier
   * - car_credit
     - out
     - 1
     - one pulse for each input buffer place freed; the top starts with 8
   * - llr_valid, llr_ready, llr_data
     - out, in, out
     - 1, 1, 144
     - one LLR word per carrier in arrival order, valid and ready
   * - snr_valid, snr_addr, snr_data
     - out
     - 1, 9, 16
     - one SNR entry per full group at slot x 120 + local group, at most once in 32 cycles
   * - cfg_start_gain, cfg_start_noise
     - in
     - 16, 16
     - START_GAIN and START_NOISE, read while the start values are computed
   * - init_start
     - in
     - 1
     - writes the start values into all 480 words of the four macros
   * - init_busy
     - out
     - 1
     - high from the cycle after init_start until the last start value is written
   * - idle
     - out
     - 1
     - no carrier waits for detection and no full group waits for its map write
   * - scan_en, test_mode
     - in
     - 1, 1
     - scan_en drives the test enable of every clock gate and holds the macros; test_mode is not used
   * - scan_in, scan_out
     - in, out
     - 3, 3
     - chains 3 i to 3 i + 2 of lane i, stitched by the flow; scan_out is 0 in the RTL

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - job
   * - lane_input_buffer
     - input registers, 8 carrier places with their fields and decisions, credit return
   * - lane_maps
     - request registers and the four eq_sram macros, reads before writes
   * - lane_detector
     - admission of a group, the two group contexts, the per-group filter Wm, the carrier slots, x
   * - lane_demapper
     - weights per group, the LLR recursion on one datapath per stream, the 24 LLR fields and the decisions
   * - lane_llr
     - one LLR field from the magnitude and sign of u_j
   * - lane_output
     - the LLR output register and OUT_DEPTH - 1 more places (4 at NUM_MULT = 10)
   * - lane_tracker
     - one correction step per carrier, error power, handoff to the inverter
   * - lane_inverter
     - noise update, inverse and weights in two stages, map write, SNR report, start values
   * - lane_mult_pool, lane_mult
     - NUM_MULT multipliers, each with registered operands and a registered product
   * - lane_schedule
     - the frame counter of the tail multipliers
   * - lane_round
     - rnd() with optional saturation, for a shift right or both ways, with the rounding bit added to the OUT bits of the result only
   * - lane_detector_round
     - rnd() with saturation for a shift from -16 to 47, taken as one right shift, for the detector's Vm, Wm and x
   * - lane_pkg
     - the head schedule functions, the tail phases and shared helpers

Multiplier pool
---------------

A product issued in cycle t is in the multiplier's output register in cycle t + 2: the operands are registered at the end of t, and the 16 x 16 multiply has cycle t + 1 to itself. Every batch of products that a unit combines is issued in at most two consecutive cycles, so the unit reads the product and, for the first cycle, the product of the cycle before.

The pool is split by the timing of its users. Multipliers 0 to 5 form the tail. They serve the tracker and the inverter on a frame of 32 cycles counted by lane_schedule, which runs freely. Multipliers 6 to NUM_MULT - 1 form the head. They serve the detector and the demapper's weight multiply on a program that starts when a group is admitted. The head therefore never waits for a frame boundary, and extra multipliers above 6 shorten only the detector's program. Both parts follow fixed tables, and no product is arbitrated.

Tail frame
~~~~~~~~~~

The tracker takes the same phases in each 8-cycle block of the frame. Its products come first, and the inverter uses the rest.

.. list-table::
   :header-rows: 1

   * - phase in block
     - multipliers 0 and 1
     - multipliers 2 to 5
   * - 0
     - tracker, H d of row 0
     - tracker, H d of row 0
   * - 1
     - tracker, H d of row 1
     - tracker, H d of row 1
   * - 2
     - inverter
     - inverter
   * - 3
     - tracker, correction of row 0
     - tracker, correction of row 0
   * - 4
     - tracker, correction of row 1
     - tracker, correction of row 1
   * - 5
     - tracker, error power of row 0
     - inverter
   * - 6
     - tracker, error power of row 1
     - inverter
   * - 7
     - inverter
     - inverter

The inverter works in two stages of one frame each, stage A on a group while stage B finishes the group before it. Its issue phases in the frame are these.

.. list-table::
   :header-rows: 1

   * - phase
     - stage A
     - stage B
   * - 2
     - det H, multipliers 0 to 5
     -
   * - 5
     - gm times mp (or u R for the start values), multipliers 2 and 3
     - u R, multiplier 4
   * - 6, 7
     - kernel of chain 0, multipliers 2 to 5 then 0 to 2
     -
   * - 7
     - n, multipliers 3 and 4
     -
   * - 10
     - t times mp (or R c for the start values), multipliers 0 and 1
     - R c, multiplier 2
   * - 13, 14
     - kernel of chain 1, multipliers 2 to 5 then 2 to 4
     -
   * - 15
     - terms of chain 0, multipliers 0 to 3; d1, multiplier 4
     -
   * - 18
     -
     - A, multipliers 0 to 3
   * - 21
     - terms of chain 1, multipliers 2 to 5
     -
   * - 22
     - d2, multiplier 2
     -
   * - 23
     -
     - 2 a_ss R, multipliers 0 and 1
   * - 26
     -
     - R c of the weights, multipliers 0 and 1

Stage A ends with the alignment of det(M). The tops of the terms of chain 0 are registered in phase 18, those of chain 1 with d2 in phase 24, and the scales in phase 25. One shifter and adder carry out every alignment step, and each term is shifted and registered a cycle before it is added. The five steps of det(M) add in phases 27 to 31. The entries of M are aligned in the next frame, while the group is in stage B, from the terms and scales that stage A keeps until its phases 17 and 25. Two steps each for M_00, M_11 and the two parts of M_01 add in phases 3 to 10, the block shifts are registered in phase 11, and the block rounders return M_00 in phase 13, M_11 and the real part of M_01 in phase 14 and the imaginary part in phase 15, ahead of the A products in phase 18. Stage B reads det(M) in its phase 0, before stage A's next alignment overwrites it in phase 27. Stage B ends with the weights in phase 29, and the map write and the SNR report follow.

The inverter shares its arithmetic over the frame, so every unit below serves several steps at different phases.

.. list-table::
   :header-rows: 1

   * - unit
     - count
     - steps and phases
   * - block rounder
     - 2
     - gm 1, det H 7, kernel mantissas of chain 0 11 to 13 and of chain 1 18 and 19, n 12, d1 22, M 13 to 15
   * - alignment shifter and adder
     - 1
     - det(M) 27 to 31, M 3 to 10 of the next frame
   * - leading one of a signed pair
     - 1
     - det H 5, kernel cross products 10 and 17, k01 terms 18 and 24, M_01 11
   * - kernel registers
     - 1 bank
     - chain 0 from phase 8, read in phase 15, chain 1 from phase 15, read in phase 21
   * - q rounder
     - 1
     - chain 0 in phase 7, chain 1 in phase 8 from a copy of its product
   * - diagonal rounder
     - 1
     - A_00 in phase 20, A_11 in phase 21 from a copy of its product
   * - seed table
     - 1
     - START_NOISE 1, det(M) 2, weights 21 and 22
   * - correction and Newton-Raphson step
     - 2 each
     - start value or r in phases 7 and 12, weights in phases 25 and 28
   * - SNR code
     - 1
     - stream 0 in phase 29, stream 1 in phase 30

gm is rounded in phase 1 straight from the handoff register, because the next group can overwrite that register at the end of phase 1 at the earliest. The kernel mantissas are registered for the term products, so the two rounders are free at phases 15 and 21. The off-diagonal shift waits for E_1 and is registered in phase 22, so the two parts of a_01 are rounded in phases 23 and 24. The inverter synthesizes to 15,757 kit cells, 2,268 of them flip-flops.

Head program
~~~~~~~~~~~~

The head program of a group counts cycles from the admission cycle, in which the map read is requested. The prep batches P(s, r) (five products for V of stream s and chain r) and Q(s) (four products for Wm of stream s) are placed greedily by the constant function prep_table, each at its first cycle with room and within two cycles. The two parts of each V are formed from the products and registered in the cycle the last product is out, V is rounded and added in the next cycle, its block shift is registered a cycle later, and Q issues with Vm rounded on the way to the multiplier. Q therefore issues at the earliest five cycles after the last P product of its stream. Row 0 of Wm is ready four cycles after the last Q product and row 1 a cycle later. For NUM_MULT = 10 the program is as follows.

.. list-table::
   :header-rows: 1

   * - cycle
     - head multipliers 0 to 3 (pool 6 to 9)
   * - 3
     - P(0,0) items 0 to 3
   * - 4
     - P(0,0) item 4, P(0,1) items 0 to 2
   * - 5
     - P(0,1) items 3 and 4, P(1,0) items 0 and 1
   * - 6
     - P(1,0) items 2 to 4, P(1,1) item 0
   * - 7
     - P(1,1) items 1 to 4
   * - 10
     - Q(0)
   * - 12
     - Q(1)
   * - 15 + 4 j
     - slot j

From cycle 15 the head runs slots of SLOT_LENGTH cycles, 4 at NUM_MULT = 10. A slot takes the next carrier of the group if it has arrived and the output has room for its word. Its 16 cells hold the six S products of stream 0, the six of stream 1 and the four U products, in that order, so at NUM_MULT = 10 the slot issues S of stream 0 in its cycles 0 and 1, S of stream 1 in cycles 1 and 2, and in cycle 3 the U products of the carrier of the slot before. x is ready four cycles after the last S product, and U follows U_DELAY slots later (1 at NUM_MULT = 10), from a ring of U_DELAY x registers. A slot without a carrier issues nothing. Slots run until the group is closed, every one of its carriers has a slot and the last U products are issued.

The next group can be admitted when its first carrier is in the input register or the buffer, a context is free, no map write of the same address is pending, and the last U product of the current group issues no later than three cycles on, so that it stays ahead of the new group's first P product. A full group takes 32 head cycles from its first P product to its last U product at NUM_MULT = 10, exactly the 32 cycles between a lane's groups. A simulation assertion fails if two head operands ever meet on one multiplier.

.. list-table::
   :header-rows: 1

   * - NUM_MULT
     - slot cycles
     - U delay (slots)
     - first slot
     - head cycles per group
     - output places
   * - 9
     - 6
     - 1
     - 18
     - 45
     -
   * - 10
     - 4
     - 1
     - 15
     - 32
     - 5
   * - 11
     - 4
     - 1
     - 14
     - 31
     - 5
   * - 12
     - 3
     - 1
     - 14
     - 26
     - 5
   * - 13
     - 3
     - 2
     - 14
     - 29
     - 6
   * - 14
     - 2
     - 2
     - 14
     - 23
     - 7

The floor of NUM_MULT is 10, because at 9 a group needs 45 head cycles and the lane could take a group only every 45 cycles. A simulation assertion fails for a value below the floor.

Each group uses 250 products: 92 on the head (20 P, 8 Q, 48 S, 16 U) of the 128 cells that 4 head multipliers give in 32 cycles, and 158 on the tail (112 tracker, 4 noise update, 42 inverter) of its 192 cells. At NUM_MULT = 10 the pool is 78% used.

Detector datapath
~~~~~~~~~~~~~~~~~

Each step of the detector runs in a few known cycles of the head program, so the detector shares its adders, rounders and registers between steps that never meet. The datapath is built for the program of NUM_MULT = 10, and elaboration stops with an error when the program does not give the cycles it relies on.

The four V chains have their parts out in cycles 6 to 9, one chain a cycle, so one set of part adders and one pair of V adders serve them. Each new V pushes the older ones down a line of three registers. The block shift of a stream is the larger of the lead of its chain 0, held for a cycle, and that of its chain 1. Items 2, 3 and 4 of the P batches need a sum of two fields, and as no two batches issue the same item in one cycle, one adder for each item serves all four batches. The two rows of Wm are rounded in consecutive cycles, row 0 from the products of the cycle before and row 1 from one register pair that both streams use. The S sums of both streams are formed by one set of adders into one register, stream 0 in slot cycle 3 and stream 1 in the next slot cycle, and only the 30 bits that the x rounding reads are kept. The sum and difference of the samples are formed as a carrier is taken into its slot. The sums of a Wm row are formed on the way to the multiplier, by one adder for row 1 of stream 0 and one for the three other rows, which are first read in different slot cycles.

Vm is rounded by four rounders as Q issues, and two of them (lane_detector_round) also round Wm and x, whose cycles never meet those of Vm or each other. The users are listed below, with cycles counted as in the head program.

.. list-table::
   :header-rows: 1

   * - value
     - rounder
     - cycles
     - shift
   * - Vm, row 0
     - lane_detector_round
     - 10 and 12
     - 0 to 17
   * - Vm, row 1
     - lane_round
     - 10 and 12
     - 0 to 17
   * - Wm, rows 0 and 1
     - lane_detector_round
     - 13 to 16
     - -13 to 44
   * - x
     - lane_detector_round
     - slot cycles 0 and 1 of the next slot
     - -16 to 32

The x of the last carrier of a group is rounded no later than the admission cycle of the next group, because a group is admitted only when the last U products are at most three cycles away. The shift of a Wm row is at least -13 when the row is live, because top is at least the lead of each of its parts, and the parts of a row that is not live are zero, so its shift has no effect. Wm is saturated to 15 bits after the 16-bit rounder, which gives the same result because saturation is a clamp of the rounded value.

The detector synthesizes to 9,732 kit cells, 1,403 of them flip-flops.

Carrier path
------------

A carrier at the lane port in cycle c is in the input register in cycle c + 1 and in the buffer from c + 2. If its group is admitted in cycle c + 1, the request registers of the four macros load at the end of that cycle and the group's words are in the eq_sram capture registers from c + 4. The P products read them there, and the context registers copy the channel and noise words in the same cycle. The words stay in the capture registers while the P products issue, because no other read can start before the group's prep is over. The demapper takes both axes of a stream through one datapath in consecutive cycles (see Demapper), and the LLR word of a slot's carrier is in the output register five cycles after its U products are out, seven cycles after they issue. The decision bits and the level of each stream go into the carrier's buffer place in the same cycle.

With one group every 32 cycles, the four carriers of a group reach the lane port in cycles c, c + 2, c + 4 and c + 6, and at NUM_MULT = 10 their LLR words reach it after the following numbers of cycles.

.. list-table::
   :header-rows: 1

   * - carrier of the group
     - 0
     - 1
     - 2
     - 3
   * - cycles from car_valid to llr_valid, NUM_MULT = 10
     - 30
     - 32
     - 34
     - 36

The top adds 6 cycles, so a carrier takes 42 of the 44 cycles allowed. A carrier waits longer only when the FEC holds the link back, when groups arrive faster than one every 32 cycles after a symbol cut short, or when its group waits for a pending map write of the same address. Carriers accepted behind such a wait wait with it until the FFT link leaves a gap in which the lanes catch up.

The output queue has OUT_DEPTH places, the output register included, and a slot takes a carrier only while the carriers in slots and the words in the queue are fewer than OUT_DEPTH. With llr_ready always high the queue never holds a slot back.

Partial groups
~~~~~~~~~~~~~~

A group is closed when its fourth carrier is in a slot or when a carrier with car_first arrives before that. A group closed early is partial: its carriers are detected and sent like any others, its context is freed and its buffer places are returned in order, and it gets no correction, no map write and no SNR report. A partial group that nothing closes yet does not hold idle low, so a restart that holds back the index 0 of the next symbol can still find every lane idle.

Demapper
--------

The demapper has one datapath per stream. Both axes of a carrier are registered in the cycle its U products are out, because the products come from the far end of the lane. The in-phase axis enters the datapath in the next cycle, and the quadrature axis follows a cycle later, so one chain of five folds and six lane_llr units serves both axes. Carriers must therefore reach the demapper at least two cycles apart, which a simulation assertion checks. The in-phase fields and level wait a cycle in a result register, and the word and the decisions are written as the quadrature axis leaves stage 2, four cycles after the U products are out.

.. list-table::
   :header-rows: 1

   * - stage
     - in-phase axis
     - quadrature axis
     - work
   * - 0
     - cycle 1
     - cycle 2
     - LLRs 1 and 2, u_2 and u_3
   * - 1
     - cycle 2
     - cycle 3
     - LLRs 3 and 4, u_4 and u_5
   * - 2
     - cycle 3
     - cycle 4
     - LLRs 5 and 6, u_6, fields beyond the axis' bits cleared, level

The thresholds are not stored. Because rnd(-1024, k) is -2^(10 - k) for k up to 10 and 0 above, t_j follows from mw_s, H_s = mw_s - max(2^(10 - E_s), 1) and the flags E_s >= k for k = 11 to 23, which are loaded with the group. The top 11 bits of t_j are mw_s when E_s >= 25 - j and H_s otherwise, and its low 14 - j bits are ones from bit 24 - E_s - j up when 10 < E_s < 25 - j and zeros otherwise. The flags keep the compares of E_s out of the fold path. Every t_j lies in [0, 2^(25 - j)) and every u_j in [-2^26, 2^23), so a fold is 27 bits wide and adds at most 23 bits of threshold.

lane_llr works on the ones' complement magnitude m of u_j, which the next fold uses too. With x = m 2^6 filled below with six copies of the sign and r = max(25 + B - E_s, 0), the window W = floor(x / 2^r) gives the field magnitude floor((W + 1) / 2), limited to 31 from W = 61 up, and u_j gives its sign. Each step of the shifter keeps only the bits that can still reach the six window bits and flags the bits it drops above them, so no full-width shift is built.

The demapper synthesizes to 4,195 kit cells, 457 of them flip-flops.

Tracker
-------

The tracker takes the full groups in admission order. A step for carrier k of the group starts at a block boundary of the tail frame when the carrier's decision is in its buffer place and its place is the oldest. At phase 7 of the block before, the samples and the decision, or the known point of a training symbol, are copied into the step registers and the buffer place is freed, which sends the credit. The first step of a group reads the channel from the group's context and frees the context at its end.

Each row of H goes round its own loop: H d issues at phase r of the block, the error is registered two cycles later, the correction issues at phase 3 + r, its shifted step is registered at phase 5 + r and the new row is in its registers at phase 7 + r. A row's step therefore closes in 7 of the 8 cycles, and the next step's H d uses it. A simulation assertion checks for each row that its next H d never issues before the row's correction has landed and that a correction lands at most 8 cycles after its H d. The error power of row 1 completes at phase 0 of the next block, and the finished group is handed to the inverter at phase 1. A new group can start in the block after the last step of the one before, so the tracker keeps up with one group every 32 cycles.

At one group every 32 cycles the place of carrier k is freed 30 + 6 k to 37 + 6 k cycles after the carrier reaches the lane, depending on how the group falls on the tail blocks, so the last place of a group is back before the group two later needs it and the top's 8 credits never run out.

Maps
----

Each map word is read once per group, at admission, and written once per full group, when stage B of the inverter has the inverse and weights. A write waits in its registers while a read has the port and is taken in the next free cycle. After init_start the 480 words are written in 480 consecutive cycles.

A group is admitted only when no full group with the same address is between its context and its map write: in a context, in the tracker, in the inverter's handoff register, in stage A or stage B, or waiting to write. Groups are admitted in arrival order and every group that reads an address after an earlier full group of that address waits until that group's write has been taken. The write is in the macro one cycle before the waiting group's read, so the read returns the written words. A partial group writes nothing and holds nothing back.

At one group every 32 cycles the write of a group is taken 156 cycles after its admission. The time depends on where the group falls on the tail frame, because the tracker starts its steps at block boundaries and stage A takes a group only at the end of a frame, so it can vary by up to 38 cycles. In the bench scenarios it lies between 134 and 159 cycles. A lane sees an address again after a whole symbol, 3,840 cycles at full rate, so the wait arises only when a symbol is cut short within about 200 cycles of its start and the next symbol uses the same slot. It then adds up to the write latency to the first carrier of the group that waits.

Start values
------------

init_start sets init_busy in the next cycle. At the next end of a frame stage A takes the start channel, H[0][0] = H[1][1] = sat(START_GAIN, 15), in place of a handoff. Its two noise-update multiplies compute 1 / START_NOISE instead (normalize, seed, one Newton-Raphson step), which gives p_0 = p_1. Stage B computes the inverse and weights as for any group, and its result is then written to addresses 0 to 479 in consecutive cycles, with no SNR report. init_busy falls with the last write, 573 cycles after init_start in the lane bench and never more than 32 + 64 + 480 cycles plus a few. The top pulses init_start after every core reset and restart, when the lane is idle, and admits no carrier to the lane while init_busy is high.

Timing
------

Every register-to-register path is built for one cycle of 8.695 ns at the slow corner with the end-of-life derate. The 16 x 16 multiply has its cycle to itself. Elsewhere a stage holds about one shifter and one wide carry chain, or two carry chains in the demapper's folds, and the stream selects of the shared rounders come from registers. Three rules keep the arithmetic short without changing a bit of it.

* A rounding that is followed by an addition is folded into it: sum + rnd(v, k) is taken as floor((2 sum + floor(2 v / 2^k) + 1) / 2), one adder with a carry in.
* lane_round adds the rounding bit to the OUT bits of the result only, and tests the saturation limits on the shifted value, in parallel with that carry.
* The leading one of a magnitude is found on the ones' complement, and one is added when that is of the form 2^k - 1, so no negation precedes a leading-one search.

Shift amounts that depend only on group constants are registered a cycle ahead of the rounding that uses them: the row shifts of Wm, the q shift of the noise update, the off-diagonal shift of the inverse and the alignment shifts of M.

Clock gates and reset
---------------------

Register banks that load at most once per carrier or once per group are clocked through eq_clock_gate: the input buffer places and their decisions, the two group contexts, V, Q and Wm of a group, the slot's carrier, the S sums and x, the demapper's weights, stages and holding registers, the output places and the output register, the tracker's step, H, error and power registers, and every register of the inverter's stages, with one gate per loading phase or per bank that loads at two phases. scan_en drives the test enable of each gate, so every bank shifts in scan. Control registers have an asynchronous reset from a reset stage of the lane, a register that rst_n clears and that is set in the first cycle after rst_n rises, so the lane leaves reset one cycle after the pin. Test mode passes rst_n straight through, as at the top. Data registers that are written before they are read have none.

Verification
------------

tests/lane holds a lane bench, lane_tb, and the script make_vectors.py, which runs the block model on a few scenarios and writes, for each lane, the carriers the lane receives with the timing of the top, its LLR words and its SNR reports. The bench drives one lane with the top's credit rule, compares every LLR word and SNR report with the model, and ends with BENCH PASS when all of them match and idle has risen. It prints the worst latency from car_valid to the word being taken. +repeat=2 starts the maps again after the first pass and sends the same carriers, and +reset_at=N asserts rst_n N cycles into the traffic and starts again. The vectors are written under build/lane/vectors, and the bench also needs the kit's SRAM model and a model of sg13g2_slgcp_1. These are the commands, from the repository root.

::

   python3 -m tests.lane.make_vectors
   build/lane/sim/obj/Vlane_tb +vectors=build/lane/vectors/workload +lane=0

.. list-table::
   :header-rows: 1

   * - scenario
     - content
   * - groups
     - groups at 12 bits and at 2 bits, unloaded streams and 1-bit streams, symbols cut after index 5 and after index 3 (a partial group, and group 0 twice in a row at one address), slots 0, 2 and 3, a training symbol at MU_H = 0, a symbol at MU_H = 5 and MU_N = 7 with unequal chain noise, a final cut symbol that leaves a partial group open
   * - workload
     - two back-to-back 1,920-carrier symbols at full rate, 2 to 12 bits per stream
   * - extremes
     - channel gains from 1/4 to 60 and noise from 10 dB to 60 dB, 6 bits
