source flow/lib/common.tcl

# One mode and corner a session, so that the written derates are that corner's own and the
# port budgets count from the extracted clock arrivals.
set corner $::env(CORNER)
set mode $::env(MODE)
set ::clock_tree_built 1
read_kit $corner
read_db $build/6_final.odb
read_spef $build/6_final.spef
set ::env(FLOW_SDC) constraints/${top}_$mode.sdc
read_constraints

file mkdir $::env(HANDOFF_DIR)
write_sdc -digits 4 $::env(HANDOFF_DIR)/${top}_${mode}_$corner.sdc
