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

# The instance names of the drivers of every pin that report_check_types lists as violating.
# A listed line that is not understood ends the run.
proc violating_drivers {report_file} {
    set drivers [dict create]
    set listed 0
    set fh [open $report_file]
    while {[gets $fh line] >= 0} {
        if {![string match "*(VIOLATED)*" $line]} {
            continue
        }
        incr listed
        if {![regexp {^(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+ \(VIOLATED\)$} $line -> name]} {
            flow_error "unparsed line in $report_file: $line"
        }
        set iterm [[ord::get_db_block] findITerm $name]
        if {$iterm eq "NULL"} {
            # a port of the block
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set driver [driver_iterm $net]
        if {$driver ne ""} {
            dict set drivers [[$driver getInst] getName] 1
        }
    }
    close $fh
    return [list [dict keys $drivers] $listed]
}

# The next larger cell of the same function and pins in the kit's naming (NAME_N), or "".
proc next_size {master} {
    if {![regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} $master -> base size]} {
        return ""
    }
    set best ""
    foreach cell [get_lib_cells -quiet ${base}_*] {
        set name [get_name $cell]
        if {[regexp "^${base}_(\\d+)\$" $name -> other] && $other > $size
            && ($best eq "" || $other < $best_size)} {
            set best $name
            set best_size $other
        }
    }
    return $best
}

set placed_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
if {![grt::have_routes]} {
    flow_error "the routed database holds no global routes for the incremental router"
}
set_routing_layers -signal Metal1-$::signal_top_layer -clock Metal4-Metal5
global_route -start_incremental

# the design's data transition limit, as the long-life set-up gives it
set fh [open build/longlife/longlife.sdc]
set longlife [read $fh]
close $fh
if {![regexp -line {^set_max_transition ([\d.]+) \[current_design\]$} $longlife -> data_slew_limit]} {
    flow_error "the long-life set-up gives no data transition limit"
}
# The data transition limit tightened by the margin for the sizing rounds alone; capacitance
# keeps each cell's own limit.
set_max_transition [expr {$data_slew_limit * (1.0 - $size_margin)}] [current_design]
set resized 0
for {set round 1} {$round <= $size_rounds} {incr round} {
    set report $build/reports/size_round_$round.txt
    report_check_types -max_slew -max_capacitance -violators > $report
    lassign [violating_drivers $report] drivers listed
    set changed 0
    foreach name $drivers {
        set inst [$block findInst $name]
        if {[$inst isDoNotTouch] || [$inst getPlacementStatus] eq "FIRM"
            || [[$inst getMaster] isBlock]} {
            continue
        }
        set larger [next_size [[$inst getMaster] getName]]
        if {$larger ne ""} {
            replace_cell $name $larger
            incr changed
        }
    }
    puts "sizing round $round: $listed pins over the tightened limits, [llength $drivers] drivers, $changed resized"
    incr resized $changed
    if {$changed == 0} {
        break
    }
}
puts "drivers resized for the electrical limits: $resized"
# the long-life limit again
set_max_transition $data_slew_limit [current_design]
report_corner_slack "after sizing for the electrical limits"

repair_timing -setup -sequence sizeup -skip_last_gasp -setup_margin $size_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $size_hold_margin
report_corner_slack "after setup and hold repair, new nets without parasitics"

# Cells that kept their type and place stay; new and resized cells are legalized.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed_before $name]
        && [lindex [dict get $placed_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Wires to route again: the nets of every new, resized or moved cell; as in the repair stage,
# the signal nets on the block's and the macros' pins, whose wires read back from the database
# carry a diagonal step that the router refuses (DRT-1010); and the trunk nets whole, since the
# router otherwise leaves parts of them unconnected beside its repairs.
set reroute [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    set on_macro [[$inst getMaster] isBlock]
    if {!$on_macro && [dict exists $placed_before $name] && [dict get $placed_before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {$on_macro && [$net getSigType] eq "CLOCK"} {
            continue
        }
        dict set reroute [$net getName] $net
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
        dict set reroute [$net getName] $net
    }
}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        dict set reroute [$net getName] $net
    }
}
set rerouted 0
dict for {name net} $reroute {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "sizing ECO: $rerouted nets to route again, [llength $locked] cells kept in place"
global_route -end_incremental -allow_congestion -congestion_iterations 10

place_filler
route_and_repair_antennas size $build/5_3_size_wires.odb

lassign [count_cells] cells area
puts [format "cells after the sizing ECO: %d, area %.0f um2" $cells $area]
save_stage 5_3_eco_size
