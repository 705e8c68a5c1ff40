# core clock
create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode
# the top passes on its two test pins, which are tied low in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source build/longlife/longlife.sdc

# port drivers and loads
if {![info exists ::abstract_view] || !$::abstract_view} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# every lane port has a register on both sides, so the top keeps 5.4 ns of each period outside the lane
set outside_ns 5.4

# carrier input, configuration and the synchronized reset
set inputs [get_ports -filter "direction == input" {rst_n car_* llr_* cfg_* init_*}]
set_input_delay {*}$core -max $outside_ns $inputs
set_input_delay {*}$core -min 0.0 $inputs

# llr output, snr report and status
set outputs [get_ports -filter "direction == output" {car_* llr_* snr_* init_* idle}]
set_output_delay {*}$core -max $outside_ns $outputs
set_output_delay {*}$core -min 0.0 $outputs

# Multicycle paths, func mode only (in shift mode the scan multiplexers take no functional data).
# A multiplier's operand register takes a result of u_inverter's block rounders only at INV_N
# (phase 7: multipliers 3 and 4, det H) and at INV_D2 (phase 22: multiplier 2, rounder 0's
# default input d1). Setup is checked the given number of edges after launch, and hold at the
# launch edge, as for a one-cycle path. Proof: u_inverter's assertions that none of these
# registers changed at the edges that the cycles cover before a capture that may take a rounder's
# result, which every run of the testbench evaluates (specification, "Multicycle paths").
set operand_registers [get_cells {u_pool.g_mult*.u_mult.a_q*_reg u_pool.g_mult*.u_mult.b_q*_reg}]
# The rounders' select registers: the last select to change before INV_D2 falls at phase 19,
# and det H's select rises at phase 5, two phases ahead of INV_N: three edges each.
set select_registers [get_cells {u_inverter.round_sel*_reg u_inverter.r0_sel*_reg u_inverter.r1_sel*_reg}]
set_multicycle_path 3 -setup -from $select_registers -to $operand_registers
set_multicycle_path 2 -hold -from $select_registers -to $operand_registers
# det H and its block shift load at phases 4 and 5 and reach an operand only at INV_N: two edges
# from the shift, three from det H.
set det_registers [get_cells {u_inverter.deth*_reg}]
set_multicycle_path 2 -setup -from $det_registers -to $operand_registers
set_multicycle_path 1 -hold -from $det_registers -to $operand_registers
# d1_value and d1_block load at phases 17 and 18 and reach an operand only at INV_D2: four edges
# from d1_block, five from d1_value.
set d1_registers [get_cells {u_inverter.d1_value*_reg u_inverter.d1_block*_reg}]
set_multicycle_path 4 -setup -from $d1_registers -to $operand_registers
set_multicycle_path 3 -hold -from $d1_registers -to $operand_registers
# The rounders' other inputs reach an operand only through the rounders, and at both captures
# the rounders select det H or d1 (u_inverter's assertion): false for setup, hold kept.
set rounder_inputs [get_cells {u_inverter.hold_power*_reg u_inverter.g_noise*.held_shift*_reg u_inverter.squares*_reg u_inverter.cross_part*_reg u_inverter.k_block*_reg u_inverter.n_value*_reg u_inverter.n_block*_reg u_inverter.sum00*_reg u_inverter.sum11*_reg u_inverter.sum01_re*_reg u_inverter.sum01_im*_reg u_inverter.block00*_reg u_inverter.block11*_reg u_inverter.block01*_reg}]
set_false_path -setup -from $rounder_inputs -to $operand_registers
# The top search's select is set five phases ahead of TOP0 and falls after it; it changes only
# where none of the registers that it reaches loads at the next two edges (u_inverter's
# assertion): three edges.
set top_select [get_cells {u_inverter.top_sel_reg}]
set top_readers [get_cells {u_inverter.g_top*_reg u_inverter.deth_shift*_reg u_inverter.k_block*_reg u_inverter.block01*_reg}]
set_multicycle_path 3 -setup -from $top_select -to $top_readers
set_multicycle_path 2 -hold -from $top_select -to $top_readers

# scan chains
set_input_delay {*}$core -max $outside_ns [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max $outside_ns [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
