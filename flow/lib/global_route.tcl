source flow/lib/common.tcl
source flow/lib/diodes.tcl

# Guides of a trunk net below Metal4 are allowed only where they reach one of its pins.
proc check_trunk_guides {net report} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getBBox]
    }
    set lengths [dict create]
    set stray 0
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        set box [$guide getBox]
        dict incr lengths $layer [expr {max([$box dx], [$box dy])}]
        if {$layer in {Metal4 Metal5}} {
            continue
        }
        set reaches 0
        foreach pin $pins {
            if {[$box xMin] <= [$pin xMax] && [$pin xMin] <= [$box xMax] && [$box yMin] <= [$pin yMax] && [$pin yMin] <= [$box yMax]} {
                set reaches 1
                break
            }
        }
        if {!$reaches} {
            incr stray
        }
    }
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set summary {}
    dict for {layer length} $lengths {
        lappend summary [format "%s %.0f" $layer [expr {double($length) / $micron}]]
    }
    puts $report [format "%-40s %-12s %s" [$net getName] [[$net getNonDefaultRule] getName] [join $summary ", "]]
    return $stray
}

file mkdir $build/reports
set ::clock_tree_built 1
load_stage $build/4_cts.odb {slow fast}
set block [ord::get_db_block]

# tracks on the cells' grid, set in the floorplan
set micron [$block getDbUnitsPerMicron]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$grid eq "NULL"} {
        flow_error "no tracks on $layer"
    }
    set x [$grid getGridX]
    set y [$grid getGridY]
    set x_pitch [expr {double([lindex $x 1] - [lindex $x 0]) / $micron}]
    set y_pitch [expr {double([lindex $y 1] - [lindex $y 0]) / $micron}]
    if {abs($x_pitch - 0.48) > 1e-6 || abs($y_pitch - 0.42) > 1e-6} {
        flow_error "tracks on $layer at $x_pitch x $y_pitch um, not 0.48 x 0.42"
    }
}

# Trunk nets stay on Metal4 and Metal5. The router applies the clock range to every clock
# net that drives no register, so the upper levels of the tree go there too.
set_routing_layers -signal Metal1-$signal_top_layer -clock Metal4-Metal5

# Metal1 keeps the rails and pins and only short hops, and the spare room on Metal2 and
# Metal3 shortens detailed routing.
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# trunk nets carry their rule from the tree
set trunk_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "trunk_2w2s"} {
        lappend trunk_nets $net
    }
}
if {[llength $trunk_nets] == 0} {
    flow_error "no net carries the trunk rule trunk_2w2s"
}

# diodes at the hardened blocks' edges, before the first global route
legalize_new_cells [block_diodes $build/reports/grt_block_diodes.txt]

# route
set congestion_report $build/reports/grt_congestion.rpt
# A few overflowing edges are left to the detailed router, which clears them locally. The count
# is recorded, and the stage stops only when routing itself fails.
set route_command [list global_route -congestion_iterations 10 -congestion_report_file $congestion_report \
    -allow_congestion -verbose]
set failed [catch {tee -variable route_log $route_command} message]
if {[info exists route_log]} {
    set report [open $build/reports/grt_overflow.txt w]
    puts $report [join [regexp -all -inline -line {^(Layer|Metal|TopMetal|Total|-).*$} $route_log] "\n"]
    close $report
}
if {$failed} {
    flow_error "global routing failed: $message"
}

set report [open $build/reports/grt_trunk.txt w]
puts $report [format "%-40s %-12s %s" net rule "guide length by layer, um"]
set stray 0
foreach net $trunk_nets {
    incr stray [check_trunk_guides $net $report]
}
close $report
# The router keeps a clock net on Metal4 and Metal5 only when it drives no register, and a
# hardened block's clock pin counts as one. Stray guides are recorded here, and the trunk
# report on the routed database fails on them.
if {$stray > 0} {
    puts "TRUNK-MISS: $stray guides of trunk nets run below Metal4 away from their pins"
}

# Antennas are repaired on the detailed routes. Here every incremental reroute repeats the
# congestion iterations over the few overflowing edges that remain, and five rounds of antenna
# repair on the lane had not finished after half an hour.

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3

# Setup repair on global-route parasitics, bounded to the worst endpoints. Each move reroutes
# its nets incrementally and repeats the congestion iterations over the overflowing edges: on
# a lane with an overflow of several hundred, the repair of the worst endpoint had not ended
# after 45 minutes, so the repair runs only at a low overflow.
set overflow [lindex [regexp -all -inline -line {^Total\s.*/\s*(\d+)\s*$} $route_log] end]
if {$overflow eq ""} {
    flow_error "no total overflow in the global route's log"
}
if {$overflow <= $grt_repair_max_overflow} {
    set start [clock seconds]
    repair_timing -setup -skip_last_gasp -repair_tns 100 -max_iterations $grt_repair_iterations
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_iterations 10 \
        -congestion_report_file $build/reports/grt_congestion_repair.rpt
    estimate_parasitics -global_routing
    puts [format "setup repair on global-route parasitics: %d s, at most %d iterations" \
        [expr {[clock seconds] - $start}] $grt_repair_iterations]
} else {
    puts "setup repair on global-route parasitics skipped: overflow $overflow over $grt_repair_max_overflow"
}

# reports
check_constrained
report_checks -path_delay max -sort_by_slack -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/reports/grt_setup.txt
report_checks -path_delay min -sort_by_slack -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/reports/grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/grt_electrical.txt
report_clock_skew -setup -digits 3 > $build/reports/grt_skew.txt
report_clock_skew -hold -digits 3 >> $build/reports/grt_skew.txt
tee -quiet -file $build/reports/grt_wire_length.txt {report_wire_length -global_route -summary}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

save_stage 5_1_grt
