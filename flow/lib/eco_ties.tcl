# Tie cells at the memories' pins, moved next to their pins on the routed database.
#
# The floorplan stage gives each constant pin its own tie cell before the memories are placed,
# and global placement left many of those of the memories' BIST, mask and address inputs 300 um
# from their pins. On run eq_lane 32 their long nets crowded the columns' joint at y = 790 um and
# the skew stage ended with 5 Metal5 shorts between three of them over u_channel_high.
source flow/lib/common.tcl
source flow/lib/droute.tcl
source flow/lib/diodes.tcl
source flow/lib/sizing.tcl

file mkdir $build/reports
set ::clock_tree_built 1
load_stage $build/5_4_eco_skew.odb {slow fast}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set placed_before [placement_snapshot]
remove_fillers
if {![grt::have_routes]} {
    flow_error "the routed database holds no global routes for the incremental router"
}
set_routing_layers -signal Metal1-$::signal_top_layer -clock Metal4-Metal5
global_route -start_incremental

# a tie cell further than this from its memory pin is set beside the pin, outside the halo
set tie_reach 20.0
set tie_clearance 4.0
set moved 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL"} {
        continue
    }
    set pin ""
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set pin $iterm
        }
    }
    if {$pin eq ""} {
        continue
    }
    set pin_box [$pin getBBox]
    lassign [$inst getLocation] x y
    set distance [expr {double(abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])) / $micron}]
    if {$distance <= $tie_reach} {
        continue
    }
    set macro_box [[$pin getInst] getBBox]
    set clearance [expr {round($tie_clearance * $micron)}]
    if {2 * [$pin_box xCenter] > [$macro_box xMin] + [$macro_box xMax]} {
        set x [expr {[$macro_box xMax] + $clearance}]
    } else {
        set x [expr {[$macro_box xMin] - $clearance - [[$inst getMaster] getWidth]}]
    }
    $inst setLocation $x [$pin_box yCenter]
    # a cell missing from the snapshot counts as new, so eco_route legalizes it and routes its net
    dict unset placed_before [$inst getName]
    incr moved
}
puts "tie cells moved beside their memory pins: $moved"

lassign [eco_route $placed_before ties $build/5_5_ties_wires.odb] violations antennas
puts "routing violations: $violations, antenna violations: $antennas"

lassign [count_cells] cells area
puts [format "cells after the tie ECO: %d, area %.0f um2" $cells $area]
save_stage 5_5_eco_ties
