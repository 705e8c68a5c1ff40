# Driver sizing on the routed, repaired database, with the parasitics extracted from its wires.
#
# The repair stage sizes the buffers that it inserts from placement estimates, and detailed
# routing then lays some of their nets around congestion at more length than estimated: run
# eq_lane 23 left 172 pins over the transition or capacitance limit after it, among them a
# sg13g2_buf_1 on 0.31 pF at 1.97 ns of slew on its worst setup path. Here the driver of each
# such net takes the next larger size of its own function, which changes no net, so every wire
# keeps its extracted RC and the sizes are chosen on the real loads. Setup repair by sizing
# alone and hold repair follow. Only the nets of changed or moved cells are routed again.
source flow/lib/common.tcl
source flow/lib/droute.tcl
source flow/lib/diodes.tcl
source flow/lib/sizing.tcl

file mkdir $build/reports
set ::clock_tree_built 1
load_stage $build/5_3_size_input.odb {slow fast}
source flow/lib/estimates.tcl
read_spef $build/5_3_size_input.spef
set block [ord::get_db_block]

# Sign-off reads the maximum RC as about 1.12 times this extraction, so the sizing aims this
# far inside the limits. The design's limits are those of the long-life set-up.
set size_margin 0.15
set size_rounds 4
set size_setup_margin 0.05
set size_hold_margin 0.05

report_corner_slack "before sizing"
report_check_types -max_slew -max_capacitance -violators > $build/reports/size_electrical_before.txt

set placed_before [placement_snapshot]

remove_fillers
if {![grt::have_routes]} {
    flow_error "the routed database holds no global routes for the incremental router"
}
set_routing_layers -signal Metal1-$::signal_top_layer -clock Metal4-Metal5
global_route -start_incremental

# the design's data transition limit, as the long-life set-up gives it
set data_slew_limit [longlife_data_slew_limit]
# The data transition limit tightened by the margin for the sizing rounds alone; capacitance
# keeps each cell's own limit.
set_max_transition [expr {$data_slew_limit * (1.0 - $size_margin)}] [current_design]
lassign [size_for_limits size $size_rounds] resized repeater_count repeated_nets
puts "repeaters inserted: $repeater_count on $repeated_nets nets"
puts "drivers resized or repeated for the electrical limits: $resized"
# the long-life limit again
set_max_transition $data_slew_limit [current_design]
report_corner_slack "after sizing for the electrical limits"

repair_timing -setup -sequence sizeup -skip_last_gasp -setup_margin $size_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $size_hold_margin
report_corner_slack "after setup and hold repair, new nets without parasitics"

lassign [eco_route $placed_before size $build/5_3_size_wires.odb] violations antennas

lassign [count_cells] cells area
puts [format "cells after the sizing ECO: %d, area %.0f um2" $cells $area]
save_stage 5_3_eco_size
