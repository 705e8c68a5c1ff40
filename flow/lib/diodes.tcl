# Nets that still break the antenna rule after the router's diode round, where the repair found
# no room beside their gates (run eq_lane 24: the test enables of two copied clock gates at
# ratios 248 and 249 on Metal3), get a diode legalized beside each of their gate pins, and are
# routed again. A diode on the gate's own net raises the Metal3 limit from 200 to over 3,200 in
# the kit's rule.

# Every gate pin of each net that the report lists with a violation: one diode at the violating
# pin alone left the net of run eq_lane 24's copy_1 failing at copy_7 once it was routed again.
proc antenna_pins {report_file} {
    set net_pins [dict create]
    set violated [dict create]
    set net ""
    set fh [open $report_file]
    while {[gets $fh line] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} {
            continue
        } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s+\(\S+\)} $line -> inst_name pin_name]} {
            if {$net eq ""} {
                flow_error "a pin in $report_file before any net: $line"
            }
            dict lappend net_pins $net [list $net $inst_name $pin_name]
        } elseif {[string match "*(VIOLATED)*" $line]} {
            if {$net eq ""} {
                flow_error "a violation in $report_file without its net: $line"
            }
            dict set violated $net 1
        }
    }
    close $fh
    set pins {}
    foreach net [dict keys $violated] {
        lappend pins {*}[dict get $net_pins $net]
    }
    return $pins
}

# Places a diode beside each gate pin of the violating nets of the report, routes the nets again and
# returns the marker and antenna counts, which it also writes to count_file.
proc diodes_at_pins {antenna_report drc_report count_file} {
    set block [ord::get_db_block]
    set pins [antenna_pins $antenna_report]
    if {[llength $pins] == 0} {
        flow_error "antenna nets, and no violating pin read from $antenna_report"
    }
    remove_fillers
    global_route -start_incremental
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set diode_nets [dict create]
    set diode_index 0
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    foreach entry $pins {
        lassign $entry net_name inst_name pin_name
        set net [$block findNet $net_name]
        set gate [$block findInst $inst_name]
        if {$net eq "NULL" || $gate eq "NULL"} {
            flow_error "antenna report names $net_name at $inst_name/$pin_name, which the database lacks"
        }
        incr diode_index
        while {[$block findInst size_diode_$diode_index] ne "NULL"} {
            incr diode_index
        }
        set diode [odb::dbInst_create $block $diode_master size_diode_$diode_index]
        lassign [$gate getLocation] x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        dict set diode_nets $net_name $net
        puts "diode size_diode_$diode_index at $inst_name/$pin_name on $net_name"
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    dict for {name net} $diode_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion -congestion_iterations 10
    place_filler
    detailed_route_saved $drc_report
    set violations [detailed_route_num_drvs]
    set antennas [check_antennas -report_file $antenna_report]
    set report [open $count_file w]
    puts $report "violations $violations"
    puts $report "antenna_nets $antennas"
    close $report
    puts "after [dict size $diode_nets] nets' diodes: routing violations $violations, antenna violations $antennas"
    return [list $violations $antennas]
}

# Nets across the edge of a hardened block: the lanes at the top and the memories at both levels.
# The abstract of a block carries no antenna values, so check_antennas counts neither the gates
# nor the wire inside it, and the kit's rule on the layout then fails where check_antennas
# passes: the memories' address nets in the lane (ratio up to 264 on Metal4, a memory's own
# wire taking up to 41% of the limit) and the lane inputs at the top (up to 355 on Metal4).
# Each input pin of a block gets a diode beside it, outside the block, and each gate that a
# block's output drives gets a diode beside it, so that a diode joins the net on the low metal
# wherever the router takes the wire. The procedure adds only the diodes that are missing, so
# every stage that changes nets calls it again for the gates that it added. A diode on the net
# within the reach counts: on the lane's placement the legalizer set diodes up to 34 um from
# their places beside the memories' pins, and a reach of 12 um then asked for 29 more.
set block_diode_reach 40.0
set block_diode_clearance 4.0

proc is_diode {inst} {
    return [expr {[[$inst getMaster] getName] eq "sg13g2_antennanp"}]
}

# true when a diode on the net lies within the reach of x, y (database units)
proc diode_near {net x y} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set reach [expr {round($::block_diode_reach * $micron)}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![is_diode $inst]} {
            continue
        }
        lassign [$inst getLocation] dx dy
        if {abs($dx - $x) + abs($dy - $y) <= $reach} {
            return 1
        }
    }
    return 0
}

# The place beside a block's pin, outside the block across its nearest edge.
proc beside_block_pin {iterm} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set clearance [expr {round($::block_diode_clearance * $micron)}]
    set pin [$iterm getBBox]
    set box [[$iterm getInst] getBBox]
    set x [$pin xCenter]
    set y [$pin yCenter]
    set edges [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $clearance - round(1.44 * $micron)}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $clearance}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $clearance - round(3.78 * $micron)}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $clearance}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
    return [list $x $y]
}

# Adds the missing diodes at the blocks' edges as PLACED cells, unlegalized, and returns them.
# The report lists each with its pin.
proc block_diodes {report_file} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    if {$master eq "NULL"} {
        flow_error "no sg13g2_antennanp in the libraries"
    }
    set die [$block getDieArea]
    set targets {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set pin_name [$inst getName]/[[$iterm getMTerm] getName]
            if {[$iterm isInputSignal]} {
                lassign [beside_block_pin $iterm] x y
                lappend targets [list $net $x $y $pin_name]
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set gate [$load getInst]
                    if {![$load isInputSignal] || [[$gate getMaster] isBlock] || [is_diode $gate]} {
                        continue
                    }
                    lassign [$gate getLocation] x y
                    lappend targets [list $net $x $y [$gate getName]/[[$load getMTerm] getName]]
                }
            }
        }
    }
    set added {}
    set index 0
    set report [open $report_file w]
    foreach target $targets {
        lassign $target net x y pin_name
        if {[diode_near $net $x $y]} {
            continue
        }
        set x [expr {max([$die xMin], min($x, [$die xMax] - [$master getWidth]))}]
        set y [expr {max([$die yMin], min($y, [$die yMax] - [$master getHeight]))}]
        while {[$block findInst block_diode_$index] ne "NULL"} {
            incr index
        }
        set diode [odb::dbInst_create $block $master block_diode_$index]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        lappend added $diode
        puts $report "block_diode_$index [$net getName] $pin_name"
    }
    close $report
    puts "block-edge diodes: [llength $added] added for [llength $targets] pins"
    return $added
}

# Legalizes the given new cells with every other placed cell held where it is.
proc legalize_new_cells {cells} {
    set new [dict create]
    foreach inst $cells {
        dict set new [$inst getName] 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    global_connect
}
