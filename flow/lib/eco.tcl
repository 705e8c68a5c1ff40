# Timing repair on the routed database, with the parasitics that the extraction step took from
# its wires. Only new and resized cells move, only nets whose pins changed are routed again,
# and the rest of the routing stays as it was.
source flow/lib/common.tcl
source flow/lib/droute.tcl
source flow/lib/diodes.tcl

file mkdir $build/reports
set ::clock_tree_built 1
load_stage $build/5_2_eco_input.odb {slow fast}
source flow/lib/estimates.tcl
read_spef $build/5_2_eco_input.spef
set block [ord::get_db_block]

# Sign-off reads the maximum RC as 1.12 times this extraction, so design repair keeps a margin
# beyond that and setup repair a little slack.
set eco_hold_margin 0.05
set eco_setup_margin 0.05
set eco_electrical_margin 15
set eco_repair_tns 100

# Every pin of a net with its cell, cell type and position. A net whose signature changes
# has lost or gained a pin, or a pin that moved or changed shape, and its wires go.
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

report_corner_slack "before repair"
report_checks -path_delay max -sort_by_slack -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/reports/eco_setup_before.txt
report_checks -path_delay min -sort_by_slack -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/reports/eco_hold_before.txt

set before [net_signatures]
set placed_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [[$inst getMaster] getName]
}

# repair, re-estimating the changed nets on incremental global routes
remove_fillers
if {![grt::have_routes]} {
    flow_error "the routed database holds no global routes for the incremental router"
}
# The incremental reroute keeps the routing stage's layers: clock nets on Metal4 and Metal5.
# Without them it guided the rerouted trunk nets over Metal3 (23 segments at the top and 32 in
# the lane in the trunk report of runs seward_eq 10 and eq_lane 18).
set_routing_layers -signal Metal1-$::signal_top_layer -clock Metal4-Metal5
global_route -start_incremental
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
repair_timing -setup -skip_last_gasp -setup_margin $eco_setup_margin -repair_tns $eco_repair_tns
repair_timing -hold -hold_margin $eco_hold_margin
report_corner_slack "after repair, changed nets without parasitics"

# The nets that the repair created or changed have no extracted parasitics (EST-0027), so the
# resizer sized their drivers for the pins alone: a sg13g2_buf_1 was left 614 um from its load at
# 0.42 pF in the lane, and one at 0.31 pF on a top output. Those nets alone get a second design
# repair on placement estimates, with every other net held by dont_touch. Placement estimates
# cannot serve the whole repair: they read 1.6 ns better than the extraction and hide the hold
# misses, and run on every net of the lane, design repair inserted 76 more buffers, after
# which the antenna round's reroute stopped on congested guides (DRT-0352).
set changed_nets 0
set held_nets {}
dict for {name pins} [net_signatures] {
    set net [$block findNet $name]
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        incr changed_nets
    } elseif {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "second design repair on $changed_nets changed nets, [llength $held_nets] nets held"
estimate_parasitics -placement
# every net on placement estimates, before the second repair
report_check_types -max_slew -max_capacitance -violators > $build/reports/eco_estimate_electrical.txt
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
foreach net $held_nets {
    $net setDoNotTouch 0
}

# diodes beside the gates that the repair put on the blocks' outputs
block_diodes $build/reports/eco_block_diodes.txt

# Cells that kept their type stay where they are; new and resized cells are legalized.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed_before $name]
        && [dict get $placed_before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

set after [net_signatures]
set rerouted 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
# Read back from the database, the wires that end on a pin of the block or of a macro carry a
# diagonal step to the pin that the router refuses (DRT-1010), so those nets are routed again.
set pin_nets {}
foreach bterm [$block getBTerms] {
    lappend pin_nets [$bterm getNet]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            lappend pin_nets [$iterm getNet]
        }
    }
}
# Clock nets keep their wires: their trunk rule does not come back on an incremental route,
# and the repair gives them no new pins. A refused wire among them is taken away by the
# router's own retry (detailed_route_saved).
foreach net $pin_nets {
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
# Beside its repairs the detailed router rips up and reroutes the wide trunk wires, and left
# parts of 24 lane trunk nets and 3 top trunk nets unconnected. Trunk nets are routed again
# whole, as in the routing stage, where they came out connected.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "ECO: $rerouted nets to route again, [llength $locked] cells kept in place"
global_route -end_incremental -allow_congestion -congestion_iterations 10

place_filler
route_and_repair_antennas eco $build/5_eco_wires.odb

# the final stage extracts the new wires and reports their timing
lassign [count_cells] cells area
puts [format "cells after the ECO: %d, area %.0f um2" $cells $area]
save_stage 5_eco
