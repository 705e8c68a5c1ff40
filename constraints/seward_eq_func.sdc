# core and fabric clocks
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode
# both test pins are tied low on the board in functional mode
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
set fabric [at_mean_arrival hclk]

# fft link
set inputs [get_ports -filter "direction == input" fft_*]
set_input_delay {*}$core -max 3.3 $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max 3.3 [get_ports fft_ready]
set_output_delay {*}$core -min 0.0 [get_ports fft_ready]

# llr link
set outputs [get_ports -filter "direction == output" llr_*]
set_input_delay {*}$core -max 3.8 [get_ports llr_ready]
set_input_delay {*}$core -min 0.0 [get_ports llr_ready]
set_output_delay {*}$core -max 3.8 $outputs
set_output_delay {*}$core -min 0.0 $outputs

# ahb-lite slave, with hresetn, which the fabric releases synchronously to hclk
set inputs [get_ports -filter "direction == input" {ahb_* hresetn}]
set outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max 10.0 $inputs
set_input_delay {*}$fabric -min 0.0 $inputs
set_output_delay {*}$fabric -max 10.0 $outputs
set_output_delay {*}$fabric -min 0.0 $outputs

# scan chains, 0 to 14 on clk and 15 on hclk, with the tester's shift budget
for {set chain 0} {$chain < 16} {incr chain} {
    set clock [expr {$chain < 15 ? $core : $fabric}]
    set_input_delay {*}$clock -max 10.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$clock -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$clock -max 10.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$clock -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# with scan_en low every scan flop takes its functional input, so scan_in changes no register, although
# the scan inputs' setup arcs carry no condition. Hold stays checked, because it equals the shift mode's
# check and the flow repairs hold on this file only
set_false_path -setup -from [get_ports scan_in*]
# only the tester samples scan_out, at the shift rate that shift mode times. Hold stays checked as on scan_in
set_false_path -setup -to [get_ports scan_out*]

# asynchronous inputs, whose zero input delay only gives the timer a start for the bounds below
set_input_delay 0.0 -clock clk [get_ports {rst_n zc_in}]
# rst_n is asserted asynchronously and released through a two-stage synchronizer
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# the synchronizer takes the release in any cycle, so no hold requirement exists
set_false_path -hold -from [get_ports rst_n]
# zc_in is a comparator output with no clock, taken through a two-stage synchronizer and a glitch filter
set_max_delay 8.0 -ignore_clock_latency -from [get_ports zc_in]
# the synchronizer takes a zc_in edge in any cycle, so no hold requirement exists
set_false_path -hold -from [get_ports zc_in]

# crossings between clk and hclk
# each is a two-stage synchronizer or data held stable under a four-phase handshake, and the bound keeps held data
# settled within one core period, well before the receiver can see the synchronized request
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# same bound and reason in the other direction
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# the receiving register samples the crossing at an unrelated edge, so a hold check against the launch edge means nothing
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# same reason in the other direction
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
