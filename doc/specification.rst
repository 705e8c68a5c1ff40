Seward-EQ specification
=======================

Seward-EQ is the 2x2 MIMO equalizer and demapper of the powerline modem. It takes one FFT carrier of two receive chains every two core cycles, equalizes it with a stored MMSE inverse, computes max-log LLRs for up to 4096-QAM on each of the two streams, weights them by the noise of the carrier's mains slot and sends 144 bits of LLRs per carrier to the FEC. The channel, noise and inverse estimates are kept per four-carrier group and per slot, and are updated by decision feedback, or from a known training symbol, as the carriers pass.

The block is built on IHP SG13G2 with a 115 MHz core clock and end-of-life timing margins for ten-year service. It is hardened as four identical lane partitions (eq_lane) under a top (seward_eq).

.. toctree::
   :maxdepth: 1

   interface
   datapath
   lane
   top
   constraints
   floorplan
   verification
   design_review
   integration

Symbols, groups and slots
-------------------------

A symbol has 1,920 carriers (index 0 to 1,919) in 480 groups of four. Group g holds carriers 4g to 4g+3 and is served by lane g mod 4 as its local group g div 4, so every lane serves 120 groups per symbol. Each mains half cycle is divided into four slots by the zero-crossing timer, and every symbol carries the slot that was current when its index 0 was accepted. Each lane map holds 480 group-slot words at address slot x 120 + local group.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells (plan estimate)
     - macros
   * - top
     - seward_eq
     - 1
     - 11,000
     - two tone map, one SNR map
   * - lane partition
     - eq_lane
     - 4
     - 17,000 each
     - two channel map, one inverse map, one noise map

All 19 memories are the kit's single-port RM_IHPSG13_1P_512x64_c2_bm_bist, each behind the wrapper eq_sram. The lane is hardened once and placed four times in the same orientation.

The plan's cell estimates were made before the arithmetic was fixed. The lane as built holds about 50,900 cells in a hierarchical synthesis and 59,700 after the flow's flattened synthesis at NUM_MULT = 10, the floor of its schedule, and the top about 11,900 in a hierarchical count or 19,900 after the flow's synthesis. The planned sizes are corrected to these measured figures, and the outline follows from them (floorplan chapter). The lane's count is still above the specification's limit for the synthesized lane, which stands as an open item.

Data flow
---------

Ingress accepts a carrier every two cycles at most, drops carriers up to the next index 0 after a reset or a break in the index sequence, tags the symbol with its slot, reads the bit loading of the carrier from the tone map and deals each group to its lane. It also writes, for every carrier it deals, the lane number into an order FIFO.

A lane reads the channel H, the inverse A and the noise word of the group once, detects each carrier with them, demaps and weights the LLRs, and returns one LLR word per carrier. The tracker then corrects H carrier by carrier from the decisions, the noise estimate is updated from the error power, the inverter computes the new A and the LLR weights, and the group's words are written back. The lane reports one SNR entry per group. The arithmetic is given in the datapath chapter and the lane's pipeline and multiplier schedule in the lane chapter.

The merge follows the order FIFO and takes each LLR word from the lane it names, so the words leave in the order in which the carriers were accepted, even when a symbol ends inside a group.

Rates and latency
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - cycles
   * - input rate
     - one carrier per 2
   * - group interval at one lane
     - 32
   * - 1,920 carriers of a symbol accepted
     - 3,840 at full rate
   * - first carrier accepted to the symbol's last LLR word sent
     - at most 5,290 (the shortest symbol)
   * - carrier accepted to its LLR word sent, FEC ready
     - at most 44

The workload run of the testbench prints three figures with the FFT always valid and the FEC always ready: accept_cycles (first to last carrier of a symbol accepted, plus 2), symbol_cycles (first carrier accepted to that symbol's last LLR word sent) and latency_cycles (worst carrier of the run).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - scan shift period
     - setup / hold uncertainty
   * - clk
     - 8.695 ns (115 MHz)
     - 40 ns
     - 0.25 / 0.05 ns
   * - hclk
     - 20 ns (50 MHz), asynchronous to clk
     - 40 ns
     - 0.6 / 0.05 ns

The modes are func (scan_en and test_mode at 0) and shift (both at 1). rst_n resets the clk domain and hresetn the hclk domain. Each is asserted asynchronously and released through a two-stage synchronizer, which test_mode bypasses. What a reset of one domain alone does is given in the interface chapter.

Every crossing between the domains is a two-stage synchronizer or data held stable under a four-phase handshake whose receiver acts on the rising request only. Each crossing path is bounded by a maximum delay of 8.0 ns. Every clock gate is eq_clock_gate around sg13g2_slgcp_1, with its test enable driven by scan_en.

Timing is signed off at the slow corner (1.08 V, 125 C) with the long-life derates and at the fast corner for hold. The derates, transition limits and the clock-trunk rule are given in the constraints chapter.

Scan
----

Full scan with 16 chains: three in each lane and four at the top (three on clk, one on hclk). Chains never mix clock domains, and no chain ends on a synchronizer's first stage. The memories are disabled during shift.

RTL freeze
----------

The RTL under rtl/ is frozen at commit b1b313d. The first full pass, in which both levels were routed, extracted and taken through a whole sign-off run, called for one RTL change: the lane's assertions start after the first clock edge, because the top's gate-level simulation from random starts failed every run at that edge, before the reset register that the top drives into each lane had been cleared (commit b1b313d). The logic is that of commit af99e5e. The pass's other misses are met in the flow: register names in synthesis (the rtl check), the rows' and memories' spacing (NW.b1 in DRC) and the lane's clock tree (setup), as the run records "First routed pass" and "Lane H-tree and second full pass" give. A later change to the RTL needs a reason from a report, a review row or a failing test, and ends the freeze.

The lane's sign-off timing report on run eq_lane 28 ended the freeze for one change (record "Pin-box loads in the skew stage (run eq_lane 28), and the top on its views (run seward_eq 19)", section "What the failing paths start from"). Setup failed on 139 endpoints, and the two largest classes ran through u_inverter's shared block rounders into the multipliers' operand registers: from the phase word u_schedule.tail_at, which reached the rounders' input selects through its decode and about 1.35 ns of fan-out buffering, and from d1_value. u_inverter now takes the selects of its two block rounders, its pair search and its top search from registers of their own, loaded a phase ahead from the rotating phase word and ANDed with the valid bit of the stage that reads them. Every register that loads from these units, and every operand pick of a rounder's result, loads only while its stage is valid, so no value that is loaded changes; det H's select is set from two phases ahead of INV_N, where neither rounder's result is read, so that the operand paths from the selects are multicycle paths (below). The top search's select is likewise set from five phases ahead of TOP0, and the alignment's load windows and item counts come from registers loaded a phase ahead, after run eq_lane 30's global route failed on those paths. u_tracker likewise takes its error-row select from a register loaded a phase ahead, since 28 of the failing endpoints at the placement of the first build of this change (run eq_lane 29) were its error registers, launched by the frame phase. Assertions hold each registered select to the decode of the present phase, and the testbench's LLR words stay equal to the model's.

Multicycle paths
----------------

A multiplier's operand register takes a result of u_inverter's two block rounders only at phase 7 (INV_N: multipliers 3 and 4, det H from both rounders) and at phase 22 (INV_D2: multiplier 2, rounder 0's default input, d1). Every other input of the rounders is read by an inverter register alone. The lane's func constraints therefore check setup on three path classes into the operand registers later than one cycle, and hold at the launch edge:

- from the rounders' select registers (round_sel, r0_sel, r1_sel), three edges: det H's select is set from phase 5, two phases ahead of INV_N, where neither rounder's result is read, and the last select to change before INV_D2 falls after phase 19;
- from det H (deth, loaded at phase 4) and its block shift (deth_shift, phase 5), two edges;
- from d1_value (phase 17) and d1_block (phase 18), four edges.

The rounders' other inputs (the error powers and their shifts, the kernel terms and their shifts, n, the entries of M and their shifts) reach an operand only through the rounders, and at both captures the rounders take det H or d1; the paths from them into the operand registers are false for setup, and their hold checks stay. The top search's select (top_sel) is set from five phases ahead of TOP0 (phase 18) and falls after it; it changes only where none of the registers that it reaches (the top search's holding registers, deth_shift, k_block, block01) loads at the next two edges, and its paths get three edges.

Assertions in u_inverter state it: wherever an operand may take a rounder's result (stage A valid, phase 7 or 22), none of the select registers changed at the two edges before, the rounders select det H (phase 7) or nothing (phase 22, rounder 0's default input d1), det H and its shift did not change at the edge before, and, where rounder 0's default input is selected, d1_value and d1_block did not change at any of the three edges before; and top_sel has not changed at the two edges before any load of a register that it reaches. Verilator evaluates the assertions on every run of the testbench; a design that selects det H at INV_N alone or drops its select at INV_N, that loads d1_block at phase 20 or det H's shift at phase 6, or that selects the top search's input at TOP0 alone, makes them fire (record "Registered rounder selects and multicycle operand paths (runs eq_lane 29 to 31)").
