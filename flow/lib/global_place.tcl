source flow/lib/common.tcl
source flow/lib/scan.tcl

load_stage $build/2_floorplan.odb slow

set fenced [lift_fences]
global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1
place_into_fences $fenced

# chains by location, then buffers at every port, the scan ports included
stitch_scan_chains
buffer_ports -inputs -outputs
global_connect
check_supplies grid
check_macros

estimate_parasitics -placement
check_constrained
report_worst_slack -max
report_tns

save_stage 3_1_place_gp
