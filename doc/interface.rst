Seward-EQ interface
===================

Seward-EQ is seen from three sides: the FFT link, which brings one carrier of two receive chains per transfer, the LLR link, which hands 144 bits of LLRs per carrier to the FEC, and an AHB-Lite slave on the fabric clock for control, status and the two firmware maps. The core runs on clk and the AHB slave on hclk, and each domain has its own reset. The arithmetic behind the LLRs is given in the datapath chapter of the specification and in the reference model.

Ports
-----

All ports are single-bit or packed vectors. Inputs are sampled on the rising edge of the clock given.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - clk
     - in
     - 1
     -
     - core clock, 115 MHz
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously
   * - fft_valid
     - in
     - 1
     - clk
     - carrier offered
   * - fft_ready
     - out
     - 1
     - clk
     - carrier accepted when fft_valid and fft_ready are both high
   * - fft_data
     - in
     - 48
     - clk
     - rx0 I [11:0], rx0 Q [23:12], rx1 I [35:24], rx1 Q [47:36], two's complement
   * - fft_index
     - in
     - 11
     - clk
     - carrier index, 0 to 1919
   * - llr_valid
     - out
     - 1
     - clk
     - LLR word offered
   * - llr_ready
     - in
     - 1
     - clk
     - LLR word taken when llr_valid and llr_ready are both high
   * - llr_first
     - out
     - 1
     - clk
     - the word belongs to carrier index 0
   * - llr_data
     - out
     - 144
     - clk
     - LLRs of one carrier (see LLR word)
   * - hclk
     - in
     - 1
     -
     - fabric clock, 50 MHz, asynchronous to clk
   * - hresetn
     - in
     - 1
     - async
     - fabric reset, active low, asserted asynchronously, released synchronously to hclk by the fabric
   * - ahb_sel, ahb_addr[15:0], ahb_trans[1:0], ahb_write, ahb_size[2:0], ahb_burst[2:0], ahb_prot[3:0], ahb_wdata[31:0], ahb_ready
     - in
     -
     - hclk
     - AHB-Lite HSEL, HADDR, HTRANS, HWRITE, HSIZE, HBURST, HPROT, HWDATA, HREADY
   * - ahb_readyout, ahb_rdata[31:0], ahb_resp
     - out
     -
     - hclk
     - AHB-Lite HREADYOUT, HRDATA, HRESP (1 is ERROR)
   * - zc_in
     - in
     - 1
     - async
     - zero-crossing comparator output, one edge per mains zero crossing
   * - scan_en
     - in
     - 1
     - clk, hclk
     - scan shift enable, 0 in functional mode
   * - test_mode
     - in
     - 1
     - static
     - test mode, 0 in functional mode; bypasses the reset synchronizers
   * - scan_in
     - in
     - 16
     - clk, hclk
     - scan chain inputs (chains 0 to 11 in the lanes, 12 to 14 on clk at the top, 15 on hclk)
   * - scan_out
     - out
     - 16
     - clk, hclk
     - scan chain outputs

FFT link
--------

A carrier is transferred in a cycle in which fft_valid and fft_ready are both high. fft_ready is a register output and is never high in two consecutive cycles, so at most one carrier is taken every two cycles. fft_data and fft_index must stay stable while fft_valid is high and the carrier has not been taken. fft_ready is low while the core reset is asserted, while the lanes write the start values of their maps, while the core waits for its configuration after a reset, while a requested map restart waits for or runs its initialization, whenever the lane of a kept carrier has no room for it, and while the merge's order FIFO is full (the FEC holding llr_ready low).

Carriers of a symbol are offered in index order from 0 to 1919. An accepted carrier whose index is neither 0 nor the previous accepted index plus one starts a discard: it and every following carrier up to, but not including, the next index 0 are accepted and dropped, and each is counted in the DISCARDS register. The same holds from the end of a core reset until the first index 0. A dropped carrier produces no LLR word.

The slot of a symbol is sampled when its index 0 is accepted and holds for the whole symbol. The slot is 0 while the zero-crossing timer is not locked.

LLR link
--------

Each accepted carrier that is not dropped produces exactly one LLR word, in the order in which the carriers were accepted, whatever the state of the lanes. llr_first is high with the word of every index 0. llr_valid stays high, with llr_data and llr_first stable, until the word is taken. llr_valid is low during a core reset and until the first carrier after it has been processed. Words still inside the block when a core reset is asserted are lost.

LLR word
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - [71:0]
     - stream 0, LLR k at [6k+5:6k], k = 0 to 11
   * - [143:72]
     - stream 1, LLR k at [72+6k+5:72+6k], k = 0 to 11

Each LLR is a 6-bit two's complement value from -31 to +31; a positive value favours a 0 bit. A stream loaded with b bits (tone map, 1 to 12) carries LLRs 0 to b-1, and its other fields are 0. An unloaded stream (b = 0) gives a field of zeros. LLR k with k even belongs to bit k/2 of the in-phase axis, LLR k with k odd to bit (k-1)/2 of the quadrature axis, most significant bit first, so the in-phase axis carries ceil(b/2) bits and the quadrature axis floor(b/2) bits. The constellation on each axis is Gray-mapped PAM, as given in the datapath chapter of the specification.

Maps seen by firmware
---------------------

Tone map
~~~~~~~~

The tone map holds 4 bits per stream per carrier for each of the four slots. Word w of slot s (w = 0 to 239) holds carriers 8w to 8w+7. Carrier 8w+j uses bits [8j+3:8j] for stream 0 and [8j+7:8j+4] for stream 1. A value of 0 leaves the stream unloaded, 1 to 12 give the bits per carrier, and 13 to 15 are reserved and demapped as 12. The tone map is not cleared by either reset, and its content after power-up is undefined.

SNR map
~~~~~~~

The SNR map holds one 16-bit entry per group and slot. Group g (carriers 4g to 4g+3, g = 0 to 479) of slot s is at word s x 120 + floor(g/4), bits [16(g mod 4)+15:16(g mod 4)]. Each lane writes its entry once per group and map update. The entry format is given in the datapath chapter of the specification. The SNR map is not cleared by either reset.

Address map
-----------

Only 32-bit transfers (ahb_size = 2) to word-aligned addresses are supported. Any other size, an address outside the table, a write to a read-only register or to the SNR map, and the cases named below end with a two-cycle ERROR response. IDLE and BUSY transfers get a zero-wait OKAY. Bursts are taken as single transfers.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x0000
     - ID
     - RO
     - 0x5345_0001
   * - 0x0004
     - COMMAND
     - WO, reads 0
     - bit 0 APPLY, bit 1 RESTART; a 1 requests the action, and other bits are ignored
   * - 0x0008
     - STATUS
     - RO
     - see below
   * - 0x000C
     - DISCARDS
     - RO
     - [15:0] carriers dropped since the last core reset, saturating at 0xFFFF
   * - 0x0010
     - ZC_PERIOD
     - RO
     - [19:0] last measured half-cycle period in timer ticks
   * - 0x0020
     - CFG_TRACK
     - RW, applied
     - [2:0] MU_H, [6:4] MU_N, [8] TRAIN; reset 0x0000_0022
   * - 0x0024
     - CFG_START
     - RW, applied
     - [15:0] START_GAIN, [31:16] START_NOISE; reset 0x0100_2000
   * - 0x0028
     - CFG_ZC
     - RW, applied
     - [11:0] PRESCALE, [15:12] FILTER; reset 0x0000_43FF
   * - 0x002C
     - CFG_ZC_MIN
     - RW, applied
     - [19:0] shortest valid half period in ticks; reset 843
   * - 0x0030
     - CFG_ZC_MAX
     - RW, applied
     - [19:0] longest valid half period in ticks; reset 1278
   * - 0x2000 to 0x3DFC
     - TONE_MAP
     - RW
     - slot s, word w, half h (0 low, 1 high) at 0x2000 + 8(240 s + w) + 4h
   * - 0x4000 to 0x4EFC
     - SNR_MAP
     - RO
     - word w (0 to 479), half h at 0x4000 + 8w + 4h

Bits outside the fields read 0 and are ignored on a write. The meaning of MU_H, MU_N, START_GAIN and START_NOISE, and of the TRAIN symbol, is given in the datapath chapter of the specification.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - description
   * - 0
     - APPLY_PENDING
     - an apply has been requested and the core has not yet copied the configuration
   * - 1
     - RESTART_PENDING
     - a restart has been requested and has not finished
   * - 2
     - CORE_RESET
     - the core reset is asserted, or has ended and the core has not yet taken its configuration
   * - 3
     - RUNNING
     - the core has taken its configuration and the maps hold start or updated values, so fft_ready can rise. It stays set while a restart waits for its index 0 and drains, and is clear during the restart's initialization.
   * - 4
     - ZC_LOCKED
     - the zero-crossing timer is locked
   * - 5
     - SLOT_VALID
     - a symbol is in progress in ACTIVE_SLOT. Set when an index 0 is accepted, and cleared when a carrier of index 1919 is accepted (dropped or not), when a restart holds an index 0 (Map restart), and by a core reset.
   * - [7:6]
     - ACTIVE_SLOT
     - slot of the symbol that the last accepted index 0 started. It keeps its value when SLOT_VALID clears.

Bits 4 to 7 and the DISCARDS and ZC_PERIOD registers are taken from the core by a snapshot at each read, with wait states until the snapshot arrives. While CORE_RESET reads 1, these fields read 0 and the read takes no snapshot. A read whose snapshot is cut by a core reset completes with OKAY and returns 0 in these fields, however short the reset and even if hclk is stopped or slow while it lasts.

Bits 2 and 3 and the decision whether to take a snapshot follow the core through a two-stage synchronizer on hclk, which the fabric reset clears. A read executed in the first hclk cycle in which the slave runs after a fabric reset therefore sees CORE_RESET = 1 and RUNNING = 0 whatever the core is doing, and returns 0 in the snapshot fields. This is the case for a STATUS, DISCARDS or ZC_PERIOD read whose address phase is in one of the first three hclk cycles after hresetn rises. A read with a later address phase sees the core's state.

Configuration
-------------

The RW registers are held on the fabric side. The core uses them only after an apply: a write of APPLY sets APPLY_PENDING, and the core copies every configuration register into its own shadow a fixed number of core cycles after it sees the request, then acknowledges. APPLY_PENDING clears when the acknowledge has returned. A configuration write while APPLY_PENDING is set is held with wait states until it clears, so the core never copies a register that is being written.

CFG_ZC, CFG_ZC_MIN and CFG_ZC_MAX take effect in the core at the copy. CFG_TRACK takes effect at the first index 0 accepted after the cycle of the copy. START_GAIN and START_NOISE are used by the next initialization of the lane maps.

After the core reset ends, the core requests its configuration by itself. The fabric side answers as it answers an APPLY, holding configuration writes with wait states until the copy is acknowledged, and fft_ready stays low until the copy is done and the lane maps are initialized. An APPLY written while the core reset is asserted stays pending and completes with that copy.

Map accesses
------------

Each AHB access to the tone map or the SNR map is carried to the core domain by a four-phase handshake and executed there, with wait states on the AHB until it completes. Each 32-bit write to the tone map writes one half of a 64-bit word with the bit mask of that half. The datapath has priority on each macro. An AHB access waits for a free cycle and never delays a carrier or a lane report.

- A tone-map write to any word of the active slot (ACTIVE_SLOT while SLOT_VALID is set) ends with ERROR and changes nothing. The check is made in the core at the cycle the write would be executed, so a write executed before the index 0 that makes its slot active completes and is used by that symbol. Because SLOT_VALID clears at index 1919, firmware can change the loading of the slot in use between two symbols, whether or not the zero-crossing timer is locked, and the next symbol in that slot uses the new words.
- An SNR-map read returns the entry with every lane report that reached the top before the cycle in which the read is executed in the core. A report that arrives in that cycle or later is written after the read. That cycle is not visible at the ports, so for a report made while the read waits, the read returns the old or the new entry.
- Any map access while the core reset is asserted ends with ERROR and changes nothing. An access in flight when rst_n falls ends with ERROR, unless the core had already executed it, in which case it completes normally. At 115 and 50 MHz this can happen when rst_n falls up to four hclk cycles before the response. A write in flight leaves the word either unchanged or written. The fabric side waits up to eight hclk cycles for the core to leave its reset before it gives the ERROR, so an access whose address phase falls in the last eight hclk cycles of a core reset can instead complete normally.

Map restart
-----------

A write of RESTART sets RESTART_PENDING. The core then stops accepting carriers when the next index 0 is offered (that carrier is held, not dropped), waits until every lane has finished the map writes of the groups it holds, writes the start values into every lane map (480 cycles), and resumes with the held carrier. RESTART_PENDING then clears. Carriers with other indices are accepted until the index 0 is offered, and every accepted carrier gets its LLR word, so a restart loses and repeats no word. A restart stays pending for as long as no index 0 is offered.

The start values are START_GAIN and START_NOISE as the core holds them when the initialization starts. The tone map, the SNR map and ACTIVE_SLOT are not changed by a restart. SLOT_VALID clears in the cycle in which the restart holds the index 0, so firmware can write the slot of the symbol before while the lanes drain and initialize, and the held index 0 uses those words. SLOT_VALID is set and ACTIVE_SLOT changes when the held index 0 is accepted.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one register, map word or sequence. Where it says that the order is free, either outcome can occur and a testbench must accept both.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - configuration write while APPLY_PENDING is set
     - wait states until APPLY_PENDING clears. The write then lands in the register and is not part of the copy.
   * - configuration write executed before APPLY_PENDING is set, including one in the hclk cycle in which the core's own configuration request arrives
     - part of the copy
   * - APPLY while APPLY_PENDING is set, or the core's configuration request while it is set
     - joins the pending apply. An APPLY executed in the hclk cycle in which the acknowledge returns starts a second copy. Both copies hold the same register values, because configuration writes are held meanwhile.
   * - APPLY and RESTART in one COMMAND write, or RESTART written after APPLY_PENDING has cleared, while no restart is pending
     - the restart initializes the lane maps with the new START_GAIN and START_NOISE
   * - APPLY written while RESTART_PENDING is set
     - free. The restart uses the new start values only if the copy lands before its initialization starts. Firmware that needs the new values writes RESTART after APPLY_PENDING and RESTART_PENDING have cleared.
   * - RESTART while RESTART_PENDING is set
     - joins the pending restart. A RESTART executed in the hclk cycle in which the acknowledge returns starts a second restart. A joined restart uses new start values only if their copy lands before its initialization starts.
   * - RESTART, and an index 0 on offer as the request reaches the core
     - free. The index 0 is either accepted, and the restart waits for the next index 0, or held for the restart.
   * - tone-map write to a word of the active slot
     - ERROR, no change
   * - tone-map write to another slot of the macro that the datapath reads (slots 0 and 1 share a macro, and so do slots 2 and 3)
     - waits for a cycle in which the datapath does not read that macro, then completes with OKAY. The datapath never reads it in the running symbol.
   * - tone-map write and the acceptance of an index 0 that starts a symbol in the written slot
     - a write executed before the accept cycle completes and that symbol reads the new word. The datapath holds the macro in the accept cycle, and from the next cycle the slot is active, so a later write ends with ERROR.
   * - tone-map write to the active slot and the acceptance of index 1919, or a restart holding an index 0
     - a write executed in or before that cycle ends with ERROR. One executed later completes and is used from the next index 0.
   * - tone-map read of the active slot
     - completes with the current word
   * - SNR-map read and a lane report to the same word
     - as given under Map accesses. The order is free for a report made while the read waits.
   * - map access during a restart
     - carried out as at any other time. The restart writes only the lane maps.
   * - map access while an apply or restart is in flight
     - independent. Each uses its own handshake, and neither changes the other's outcome.
   * - map access, STATUS read or apply and either reset
     - see Resets

Zero-crossing timer
-------------------

zc_in passes a two-stage synchronizer and a glitch filter that takes a new level only after it has been stable for 2^FILTER core cycles. Each edge of the filtered level is a zero crossing. The filtered level is 0 after a core reset, so a high zc_in then gives a crossing. A timer tick occurs every PRESCALE + 1 core cycles. The half period is the number of ticks between two zero crossings. The ticks from the release of rst_n to the first crossing count as a half period. The timer is locked after four consecutive half periods within [CFG_ZC_MIN, CFG_ZC_MAX], and loses lock at a half period outside that range or when more than CFG_ZC_MAX ticks pass with no zero crossing. While locked, the slot of a core cycle is floor(4t/P), limited to 3, where t is the number of ticks since the last zero crossing and P the last measured half period. The reset values suit 50 Hz mains with 1,024 core cycles per tick (45 to 65 Hz). From the release of rst_n to the configuration copy the timer runs with the reset values of CFG_ZC, CFG_ZC_MIN and CFG_ZC_MAX. A copy keeps t, the last half period and the lock, and the new settings act from that cycle.

Resets
------

Each clock domain has its own reset, and either can be asserted alone, at any time. Both are asserted asynchronously. rst_n takes effect on release two clk edges later, and hresetn two hclk edges later for everything except the AHB address-phase and response registers, which it releases directly. No port accepts a transfer while the logic behind it is in reset.

Core reset (rst_n) alone. The datapath stops, carriers and LLR words inside the block are lost, and fft_ready and llr_valid go low. Tone map, SNR map and the fabric registers keep their content, and DISCARDS, SLOT_VALID and ACTIVE_SLOT return to 0. SNR reports not yet written are lost, except that one being written may land. While rst_n is low, STATUS reads CORE_RESET = 1 and RUNNING = 0 (from two hclk cycles after it falls), the snapshot fields read 0, and map accesses end with ERROR and change nothing. Register accesses proceed. An access in flight when rst_n falls ends with ERROR, unless the core had already executed it, in which case it completes normally. At 115 and 50 MHz this can happen when rst_n falls up to four hclk cycles before the response. A write in flight leaves the word either unchanged or written. An apply whose acknowledge had not returned to the fabric side is copied after the release, with the same data, even if the core had copied it before. A restart that had not finished runs again after the release.

The core requests its configuration 8 clk cycles after the synchronized release and the fabric side answers as it answers an APPLY (Configuration). The core then initializes the lane maps, raises fft_ready, and drops carriers up to the first index 0. An APPLY written while rst_n is low stays pending and completes with the copy after the release, and a configuration write behind it waits until then. A RESTART written or pending over the core reset runs after the initialization, at the first index 0 offered.

Fabric reset (hresetn) alone. Every register of the address map returns to its reset value, APPLY_PENDING and RESTART_PENDING clear, and an AHB transfer in progress is abandoned with ahb_readyout high and ahb_resp at OKAY. The datapath keeps running with the configuration it last copied, and no apply is made. A map access, apply or restart whose request had reached the core is carried out once or not at all, with the data held at the request, and never repeated. The first transfer after the release, including one whose address phase is in the first hclk cycle after hresetn rises, is taken and completes normally, with the STATUS exception given under STATUS. A fabric reset while the core waits for its configuration after a core reset can cause one extra copy, of the reset values (top chapter, Resets at the crossings).

Both resets. Each domain does what its own reset does, and the maps keep their content. A map write in flight leaves the word unchanged or written, and the AHB transfer gets no response. The outcome after the release depends on the order:

.. list-table::
   :header-rows: 1

   * - release
     - outcome
   * - hresetn first
     - the registers read their reset values and accept writes. Map accesses end with ERROR, after up to eight hclk cycles of wait states, and STATUS reads CORE_RESET = 1. When rst_n is released, the core copies the registers as they then stand.
   * - rst_n first
     - the core waits for its configuration with fft_ready low for as long as hresetn is held. Its request is taken within a few hclk cycles of the fabric's release and copies the reset values. A configuration write executed before APPLY_PENDING is set enters that copy, and a later one waits for it, so for a write among the first transfers the order is free.
   * - together
     - one of the two rows above, decided by the synchronizers

In each case the core runs only after the copy has arrived and the lane maps are initialized.

Test
----

In scan shift (scan_en = 1, test_mode = 1) every register of the block is on one of the 16 chains, the memories are disabled, and the reset synchronizers are bypassed.
