source flow/lib/common.tcl

file mkdir $build/reports
set ::clock_tree_built 1
load_stage $build/5_1_grt.odb {slow fast}
set block [ord::get_db_block]

# Filler goes in before routing, where it routes clean. Decap cells stay out.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect
check_supplies

# route
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $signal_top_layer \
    -output_drc $build/reports/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]

check_antennas -report_file $build/reports/route_antenna.txt
set report [open $build/reports/route_drc_count.txt w]
puts $report "violations $violations"
close $report
puts "routing violations: $violations"

save_stage 5_route

if {$violations > 0} {
    flow_error "$violations routing violations remain, see reports/route_drc.rpt"
}
