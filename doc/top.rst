Top level
=========

The top, seward_eq, takes carriers from the FFT link, tags each symbol with its slot, reads the bit loading from the tone map and deals four-carrier groups to the lanes u_lane0 to u_lane3. It collects the LLR words of the lanes back into carrier order for the LLR link, keeps the SNR map written by the lanes, and holds the AHB-Lite registers on hclk with the crossings to the core. Everything at the top runs on clk except the AHB slave and the fabric side of the crossings, which run on hclk.

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
     - contents
   * - u_ahb_regs
     - ahb_regs
     - hclk
     - AHB-Lite slave, configuration registers, COMMAND and STATUS, pending flags
   * - u_cdc
     - eq_cdc, cdc_handshake_tx, cdc_handshake_rx
     - both
     - reset synchronizers, five four-phase handshakes, held and shadow configuration, core state synchronizer
   * - u_zc_timer
     - zc_timer
     - clk
     - zero-crossing synchronizer and filter, tick prescaler, half period, lock and slot
   * - u_control
     - top_control
     - clk
     - core sequence: configuration, map initialization, run and restart
   * - u_ingress
     - ingress
     - clk
     - FFT port, discard rule, slot and configuration per symbol, known-point signs, credits, lane port registers
   * - u_tone_map
     - tone_map
     - clk
     - u_tone_map_low (slots 0 and 1) and u_tone_map_high (slots 2 and 3), datapath reads ahead of firmware accesses
   * - u_snr_map
     - snr_map
     - clk
     - u_snr_map, lane report queue, firmware reads
   * - u_merge
     - merge
     - clk
     - order FIFO, a buffer of one group per lane, LLR port registers

top_fifo is the register FIFO used by the merge. Every lane port is registered on the top side: the car_* and llr_ready outputs come from registers, and car_credit, llr_valid, llr_data, snr_*, init_busy and idle go straight into registers.

Ingress
-------

fft_ready is a register and is never high in two consecutive cycles. In a cycle in which it is low, ingress examines the carrier on offer and raises fft_ready for the next cycle when all of the following hold:

- fft_valid is high and the core is in the RUN state,
- the order FIFO has a free entry,
- the carrier will be dropped, or its lane (index bits [3:2]) has a credit,
- no restart is pending, or the index is not 0.

Because the FFT must hold an offered carrier until it is taken, the carrier taken in the next cycle is the one examined. Discarding starts at a core reset or with a carrier whose index is neither 0 nor the previous accepted index plus one, and lasts until the next index 0. An index above 1919 is outside the FFT link's range and starts a discard in the same way, so no lane map word outside the symbol is touched. Dropped carriers are counted in DISCARDS, saturating at 0xFFFF, and produce no order entry and no lane traffic.

When an index 0 is accepted, the zero-crossing slot of that cycle and the CFG_TRACK fields of the shadow configuration are stored for the symbol, SLOT_VALID is set and ACTIVE_SLOT takes the slot. A copy made in the same cycle is therefore used from the next index 0. SLOT_VALID reads 0 from the cycle after a carrier of index 1919 is accepted, dropped or not, and from the cycle after a restart holds an index 0 (Map restart). ACTIVE_SLOT keeps its value.

Each lane has 8 credits, one per place in its input buffer. A credit is taken when a carrier for the lane is accepted and returned one cycle after the lane pulses car_credit.

Lane port
~~~~~~~~~

car_valid is separate for each lane. The other carrier fields are one set of registers shared by the four lanes and change only when a carrier is dealt.

.. list-table::
   :header-rows: 1

   * - port
     - value
   * - car_valid
     - one cycle per carrier dealt to the lane, group g = index div 4 to lane g mod 4
   * - car_first
     - index mod 4 = 0, the first carrier of a group
   * - car_symbol
     - index = 0
   * - car_data
     - fft_data of the carrier
   * - car_group
     - index div 16, the local group
   * - car_slot
     - slot of the symbol
   * - car_order
     - tone-map byte of the carrier, [3:0] stream 0 and [7:4] stream 1, each limited to 12
   * - car_train, car_mu_h, car_mu_n
     - TRAIN, MU_H and MU_N in force for the symbol
   * - car_known
     - known-point signs, below

After a discard the next carrier taken is an index 0, so every group a lane receives starts with car_first.

Known-point signs
~~~~~~~~~~~~~~~~~

The signs of stream 0 come from the sequence x^11 + x^9 + 1 in an 11-bit register r, which is set to all ones for index 0. With r the value before the carrier, they are the feedback bits of two steps r = {r[9:0], r[10] ^ r[8]}. The signs of stream 1 turn the point of stream 0 by j^k, where k = i[1:0] for carrier index i:

.. list-table::
   :header-rows: 1

   * - bit
     - stream and axis
     - value
   * - car_known[0]
     - stream 0 I
     - r[10] ^ r[8]
   * - car_known[1]
     - stream 0 Q
     - r[9] ^ r[7]
   * - car_known[2]
     - stream 1 I
     - (i[0] ? car_known[1] : car_known[0]) ^ i[1] ^ i[0]
   * - car_known[3]
     - stream 1 Q
     - (i[0] ? car_known[0] : car_known[1]) ^ i[1]

r then becomes {r[8:0], car_known[0], car_known[1]}. Ingress takes the two steps of a carrier in one cycle, once per carrier dealt, so carrier i of a symbol carries steps 2i and 2i+1 of the sequence defined in the datapath chapter, as known_bits of the reference model does.

Tone map
--------

Slot s, word w is at address (s mod 2) x 240 + w of u_tone_map_low for slots 0 and 1 and of u_tone_map_high for slots 2 and 3. A firmware offset 240 s + w below 480 addresses the low macro directly, and one of 480 or more addresses the high macro at the offset less 480.

The datapath reads one word for every carrier whose index is a multiple of 8, in the cycle the carrier is accepted, and keeps the word for the next seven carriers. A firmware access to a macro waits while a read of that macro could be issued, that is while fft_ready is high for such a carrier, so an access never delays a carrier. A firmware write is a masked write of one half of the 64-bit word. It is refused with ERROR in the cycle it would be issued if SLOT_VALID is set and the slot addressed is ACTIVE_SLOT as it stands in that cycle. A write issued before the cycle in which an index 0 is accepted therefore completes, and that index 0 reads the new word. The last word of a symbol is read when index 1912 is accepted, at least 14 cycles before index 1919, so a write let through once SLOT_VALID has cleared never reaches a word that the symbol still needs.

Merge
-----

Ingress writes one order entry, the lane number and the index-0 flag, for every carrier it deals, in the accept cycle. The merge takes the LLR words in the order of these entries, each from the lane it names, so a symbol cut short inside a group never reorders the words.

A lane word is taken in a cycle in which the lane's llr_valid and the top's llr_ready are both high at the lane port, and is written straight into that lane's buffer of 4 words, one group. Because llr_ready is a register, it is set for the next cycle only while the buffer has room for a word in this cycle and one in the next (buffer count + llr_ready + 1 at most 4). llr_valid, llr_first and llr_data at the port are registers. They are loaded from the buffer named by the oldest order entry when that buffer holds a word and the port is empty or llr_ready is high.

The order FIFO has 64 entries. At the latency limit of 44 cycles and one carrier every two cycles, 22 carriers are between acceptance and their LLR word, and the merge buffers add 16. The FIFO therefore holds off ingress only when the FEC holds the LLR link back, which is where ingress must stall.

SNR map
-------

u_snr_map holds word s x 120 + local group, with the entry of lane l at bits [16l+15:16l]. The lane reports snr_addr as that word, so a report is a masked 16-bit write at snr_addr in the field of the lane. Each lane has one waiting entry at the top. The entries are written one per cycle, lane 0 first, so a report waits at most three cycles. One entry per lane is enough because a lane reports at most once per 32 cycles, and an assertion checks that no report arrives while the lane's entry still waits. A firmware read is issued only in a cycle in which no report waits, so every report that reached the top before that cycle is written first.

Pipeline and latency
--------------------

Cycle A is the cycle in which the carrier is accepted.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - A
     - fft_valid and fft_ready high, tone-map request registered for a carrier at a multiple of 8
   * - A+1
     - first data stage, macro read at the end of the cycle
   * - A+2
     - known-point signs, second data stage
   * - A+3
     - tone-map word in the capture register of eq_sram, lane port registers loaded
   * - A+4
     - car_valid high at the lane port
   * - L
     - lane word taken at the lane port, written into the merge buffer
   * - L+1
     - LLR port registers loaded, if the word is the oldest entry and the port is free
   * - L+2
     - llr_valid high

The top therefore adds 4 cycles from acceptance to the lane port and 2 cycles from the lane's LLR port to llr_valid, 6 cycles of the 44. A word waits longer when an older word of another lane is not yet out or the FEC holds the link back.

The logic between registers is meant to stay within about 6.5 ns at the slow corner with the end-of-life derate. The port inputs fft_valid, fft_index and llr_ready arrive 3.3 and 3.8 ns into the cycle and pass only a few gates: the look-ahead compare, the accept and the merge load. fft_valid is kept out of the firmware side of the tone-map arbitration for this reason.

Core sequence
-------------

u_control moves through four states.

.. list-table::
   :header-rows: 1

   * - state
     - fft_ready
     - STATUS
     - leaves when
   * - CONFIG
     - low
     - CORE_RESET
     - a configuration copy arrives
   * - INIT
     - low
     - none of CORE_RESET and RUNNING
     - init_busy is low in all lanes, 16 cycles or more after init_start
   * - RUN
     - may rise
     - RUNNING
     - a restart is pending and an index 0 is offered
   * - DRAIN
     - low
     - RUNNING
     - no carrier is left in the top, 16 cycles have passed and idle is high in all lanes

The 16 cycles cover the registers on both sides of the lane boundary, so a stale idle or init_busy is never taken.

Configuration after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core leaves reset in CONFIG and raises its configuration request 8 cycles later. The request stays high until a copy arrives. The fabric side takes the rising request as an APPLY: it sets APPLY_PENDING, holds configuration writes and sends the configuration through the apply handshake. The copy into the shadow moves the core to INIT, where the start values are taken from the shadow and init_start is pulsed to all lanes one cycle later. The core runs when the lanes have written their maps. With the fabric idle, the first fft_ready follows the release of rst_n by 582 cycles at 115 and 50 MHz, most of them the 480 of the map initialization.

Apply
~~~~~

A write of APPLY sets APPLY_PENDING. When the apply handshake is free, the fabric side loads the held configuration, a bank of 95 bits behind an eq_clock_gate, and raises the request. The core copies the held bank into its shadow, also clock-gated, at the third core clock edge after the request reaches its synchronizer, and acknowledges. APPLY_PENDING clears when the acknowledge has come back. The zero-crossing settings act from the copy, CFG_TRACK from the next index 0 accepted, and the start values at the next initialization.

Map restart
~~~~~~~~~~~

A write of RESTART sets RESTART_PENDING and sends the restart request. The core holds fft_ready low when the next index 0 is offered and moves to DRAIN. Carriers with other indices are still taken until then. From DRAIN it moves to INIT, and when the lanes have written their maps it returns to RUN with the held carrier still on offer, and acknowledges. RESTART_PENDING clears when that acknowledge is back. fft_ready stays low for the drain, at least 16 cycles once the lanes are idle, and the 480 cycles of the initialization.

Crossings
---------

Only eq_sync and eq_reset_sync synchronize. zc_in passes an eq_sync in the clk domain. Three core levels reach hclk through one eq_sync: core_up (the map and snapshot receivers are live), configured (the core has left CONFIG, the inverse of CORE_RESET) and running (RUNNING). Every other crossing is a four-phase handshake.

The sender loads its held data and raises req. The receiver sees the synchronized request rise, copies the held data into its own registers, acts, and raises ack. The sender drops req when it sees ack, and the receiver drops ack when it sees req low. The sender starts a new transfer only when its synchronized ack is low. Data that crosses with a handshake is qualified, since the register that takes it is enabled by the synchronized req or ack of its own domain. Every crossing path is bounded by a maximum delay of 8.0 ns.

.. list-table::
   :header-rows: 1

   * - handshake
     - direction
     - held data
     - receiver action
     - request still high after the receiver's reset
   * - apply
     - hclk to clk
     - configuration, 95 bits
     - copy into the shadow
     - taken again, the same data copied
   * - configuration request
     - clk to hclk
     - none
     - set APPLY_PENDING
     - taken again
   * - restart
     - hclk to clk
     - none
     - restart sequence, acknowledged at its end
     - taken again, the restart runs once more
   * - map access
     - hclk to clk
     - map, write, offset, half and write data, with read data and error back
     - execute the access
     - ignored until it falls
   * - snapshot
     - hclk to clk
     - none, with ZC_LOCKED, SLOT_VALID, ACTIVE_SLOT, DISCARDS and ZC_PERIOD back
     - copy the status
     - ignored until it falls

Resets at the crossings
~~~~~~~~~~~~~~~~~~~~~~~

A reset of the sending side drops req. The held data registers have no reset, so they keep what the receiver may still be copying, and they are loaded again only for a new transfer. After its reset the sender waits 4 hclk cycles (8 clk cycles for the configuration request) with req low, so that the receiver sees it fall, and its ack synchronizer reads high until the real ack has passed, so a transfer the receiver still works on is waited for. A receiver that sees req fall while it acts finishes the action without an acknowledge. An action that had started is therefore carried out once, with the data held at the request, and never repeated.

A reset of the receiving side clears ack. For apply, configuration request and restart, the request synchronizer leaves reset low, so a request still held is taken again. Taking an apply twice copies the same held data, and a restart pending over a core reset runs after the initialization. For map accesses and snapshots the synchronizer leaves reset high, so a request raised before the reset is never taken. core_up stays low until both the map and the snapshot receiver have seen their requests low, so the fabric side always sees a core reset that hits an access, even one that hclk never samples with configured low. That happens when an apply is held over a short reset, because the core copies it again a few clk cycles after the release. It then ends an access whose acknowledge has not yet arrived with ERROR, or returns the snapshot fields as 0, and drops the request.

A map access that starts while core_up is low waits up to eight hclk cycles for it to rise and otherwise ends with ERROR, so an access in the first cycle after the core reset ends completes normally. A STATUS, DISCARDS or ZC_PERIOD read returns the snapshot fields as 0 at once while configured is low. Otherwise it waits for core_up and takes a snapshot, and the fields still read 0 if configured is low when the snapshot arrives.

A fabric reset while the core waits in CONFIG can cost one extra copy: if the reset falls after the fabric sent the configuration but before the core dropped its request, the fabric takes the request again and the core later copies the fabric's reset values. Both copies are complete, and the core is not yet running.

AHB slave
---------

The address-phase registers and ahb_readyout, ahb_resp and ahb_rdata are reset by hresetn directly, which the fabric releases synchronously to hclk. The rest of the slave uses the synchronized fabric reset. A transfer is captured when ahb_sel, ahb_ready and ahb_trans[1] are high, and ahb_readyout goes low for its data phase. A transfer captured while the synchronized reset is still held waits until it ends and then completes normally. IDLE and BUSY transfers are not captured and see a zero-wait OKAY.

.. list-table::
   :header-rows: 1

   * - access
     - wait states (directed simulation)
   * - register read or write
     - 1
   * - configuration write while APPLY_PENDING
     - until APPLY_PENDING clears
   * - STATUS, DISCARDS or ZC_PERIOD, core configured
     - 6
   * - tone-map write
     - 6 or 7
   * - tone-map read
     - 8
   * - SNR-map read
     - 8
   * - first transfer after hresetn rises
     - 3
   * - ERROR
     - 1, then the two ERROR cycles

The counts are for isolated transfers with the core idle, with clk at 115 MHz and hclk at 50 MHz. A map access takes a cycle or two longer when the datapath or a lane report has the macro.

Zero-crossing timer
-------------------

The filter holds a level and changes it in the cycle in which the synchronized input has differed from it for 2^FILTER consecutive cycles. That cycle is a zero crossing. A prescaler counts from 0 to PRESCALE and gives a tick when it reaches PRESCALE, and a smaller PRESCALE written later takes effect at once. t counts ticks since the last crossing and stops at 2^20 - 1. At a crossing the half period is t, plus one if a tick falls in the same cycle. It is stored as ZC_PERIOD whether or not it is in range, and t restarts at 0.

The timer locks at the crossing that ends the fourth consecutive half period within [CFG_ZC_MIN, CFG_ZC_MAX]. It loses lock at a half period outside that range, and at the tick that takes t past CFG_ZC_MAX. The slot register compares 4t with P, 2P and 3P, where P is the last half period, and follows t by one cycle. It is 0 while the timer is not locked.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - synchronizer
     - reaches
   * - rst_n
     - u_cdc.u_core_reset_sync
     - all clk logic of the top, and the lanes through one more register (lane_rst_n)
   * - hresetn
     - u_cdc.u_fabric_reset_sync
     - all hclk logic, except the AHB address-phase and response registers, which take hresetn directly

test_mode bypasses both synchronizers and the lane reset register, so the reset pins control every register in scan. Every register that holds control state has an asynchronous reset. Data registers that are loaded before they are read have none.

What the top expects of a lane
------------------------------

- The LLR port follows the valid and ready rule at the port. A word is taken in a cycle in which llr_valid and llr_ready are both high, and llr_data does not change while llr_valid waits.
- car_credit pulses once for every carrier that leaves the lane's input buffer. The top never has more than 8 carriers outstanding at a lane.
- init_busy rises within 16 cycles of init_start and falls when the lane maps hold their start values. idle is high only when the lane holds no carrier, group or map write.
- A partial group left by a symbol cut short must not hold idle low. The restart holds the index 0 whose group would close it, so such a lane would stop the restart.
- snr_valid comes at most once in 32 cycles, with snr_addr = slot x 120 + local group.

Scan
----

The top's registers form chains 12, 13 and 14 on clk and chain 15 on hclk. From the first synthesis the top has 3,945 flip-flops on clk (about 1,315 per chain) and 417 on hclk. Chains never mix the two clocks and no chain ends on the first stage of a synchronizer. The clock gates of the held and shadow configuration have SCE driven by scan_en, so both banks shift. The memories are disabled during shift by eq_sram. Until the flow stitches the chains, scan_out[15:12] is tied to 0 and scan_in[15:12] is not read. The lane chains 0 to 11 are wired to the ports, scan_in[3i+2:3i] and scan_out[3i+2:3i] for lane i.

Size
----

A Yosys synthesis of seward_eq with the lanes and the memories as black boxes, mapped to the kit's slow-corner library, gives 11,911 kit cells with 4,362 flip-flops when flattened, against the estimate of 11,000 in the Levels table of the specification. A run that keeps the hierarchy shares them out as follows (11,492 cells in all).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - merge (four 4-word buffers 5,304, order FIFO 812)
     - 6,590
   * - ingress
     - 1,135
   * - snr_map and tone_map, with the capture registers of their macros
     - 1,146
   * - crossings, with handshakes and synchronizers
     - 951
   * - zc_timer
     - 817
   * - ahb_regs
     - 682
   * - top_control
     - 131

The merge buffers, one group of 144-bit words per lane, are more than half of the top.
