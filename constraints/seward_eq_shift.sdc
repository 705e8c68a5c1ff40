# core and fabric clocks at the tester's shift rate
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan shift mode
# the tester drives both test pins high for the whole shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# test_mode bypasses the reset synchronizers, and the tester holds both resets inactive while shifting
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports hresetn]

source build/longlife/longlife.sdc

# port drivers and loads
if {![info exists ::abstract_view] || !$::abstract_view} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# the tester gives every port a quarter of the shift period
set outside_ns 10.0

# scan chains, 0 to 14 on clk and 15 on hclk
for {set chain 0} {$chain < 16} {incr chain} {
    set clock [expr {$chain < 15 ? $core : $fabric}]
    set_input_delay {*}$clock -max $outside_ns [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$clock -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$clock -max $outside_ns [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$clock -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# fft and llr links, which keep toggling as the chains shift
set inputs [get_ports -filter "direction == input" {fft_* llr_*}]
set outputs [get_ports -filter "direction == output" {fft_* llr_*}]
set_input_delay {*}$core -max $outside_ns $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max $outside_ns $outputs
set_output_delay {*}$core -min 0.0 $outputs

# ahb-lite slave
set inputs [get_ports -filter "direction == input" ahb_*]
set outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max $outside_ns $inputs
set_input_delay {*}$fabric -min 0.0 $inputs
set_output_delay {*}$fabric -max $outside_ns $outputs
set_output_delay {*}$fabric -min 0.0 $outputs

# asynchronous input, whose zero input delay only gives the timer a start for the bound below
set_input_delay 0.0 -clock clk [get_ports zc_in]
# zc_in is a comparator output with no clock, taken through a two-stage synchronizer and a glitch filter
set_max_delay 8.0 -ignore_clock_latency -from [get_ports zc_in]
# the synchronizer takes a zc_in edge in any cycle, so no hold requirement exists
set_false_path -hold -from [get_ports zc_in]

# crossings between clk and hclk
# the chains never mix domains, and the functional crossings stay synchronizers or handshake data bounded as in
# functional mode, because the tester's two shift clocks have no fixed phase
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# same bound and reason in the other direction
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# the receiving register samples the crossing at an unrelated edge, so a hold check against the launch edge means nothing
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# same reason in the other direction
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
