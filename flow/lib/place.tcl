source flow/lib/common.tcl

load_stage $build/3_1_place_gp.odb slow
source flow/lib/estimates.tcl
estimate_parasitics -placement

# Repair sees the test pins free, because a net under case analysis is never buffered and
# scan_en reaches every scan flop. The constraints are then read again with their modes.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_constraints

estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -setup_margin $preroute_setup_margin -repair_tns $place_repair_tns
remove_rebuffer_chains
detailed_placement

# second pass without new buffers, on every violating endpoint
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -skip_buffering -setup_margin $preroute_setup_margin -repair_tns 100
detailed_placement
return_to_fences
detailed_placement
optimize_mirroring
check_placement
global_connect
check_supplies
check_macros

estimate_parasitics -placement
check_constrained
report_checks -path_delay max -sort_by_slack -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/reports/place_setup.txt
report_checks -path_delay max -sort_by_slack -group_path_count 100 -endpoint_path_count 1 \
    -format end -digits 3 > $build/reports/place_setup_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.txt
report_worst_slack -max -digits 3
report_tns -digits 3
lassign [count_cells] cells area
puts [format "placed cells: %d, area %.0f um2" $cells $area]

save_stage 3_place
