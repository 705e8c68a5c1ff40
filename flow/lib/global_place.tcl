source flow/lib/common.tcl
source flow/lib/scan.tcl

load_stage $build/2_floorplan.odb slow

# Routability-driven placement inflated the cells of congested bins and spread the lane's logic:
# without it the lane placed at -3.19 ns WNS and -943 ns TNS against -3.52 and -3,154 with it.
global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1
release_fences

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
