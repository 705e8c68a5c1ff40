# Procedures shared by the ECO stages on a routed database (flow/lib/eco_size.tcl and
# flow/lib/eco_skew.tcl): the nets over the electrical limits, driver sizes, repeaters, and the
# legalization and routing of what an ECO changed.

# The database's pin for a name that the timer reports. The database keeps the brackets of an
# instance's name escaped (u_gate.g_phase_clock\[24\]), the timer prints them bare; a pin name
# of a master keeps its bus index bare in both.
proc find_iterm {name} {
    set block [ord::get_db_block]
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" && [regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm $pin_name]
        }
    }
    return $iterm
}

# The nets of every pin that report_check_types lists as violating, with the instance of each
# net's driver. A listed line that is not understood, or a name that is neither a pin nor a
# port, ends the run. Ports of the block are left out, and clock nets unless with_clocks is set.
proc violating_nets {report_file {with_clocks 0}} {
    set nets [dict create]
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
        set iterm [find_iterm $name]
        if {$iterm eq "NULL"} {
            if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
                flow_error "$report_file lists $name, which is neither a pin nor a port"
            }
            # a port of the block
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ([$net getSigType] eq "CLOCK" && !$with_clocks)} {
            continue
        }
        # the clock trunk (the rule that build/longlife/trunk_ndr.tcl creates) keeps its buffers
        if {$with_clocks && [$net getNonDefaultRule] ne "NULL"
            && [[$net getNonDefaultRule] getName] eq "trunk_2w2s"} {
            continue
        }
        set driver [driver_iterm $net]
        if {$driver ne ""} {
            dict set nets [$net getName] [[$driver getInst] getName]
        }
    }
    close $fh
    return [list $nets $listed]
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

# Repeaters for a net whose driver has no larger size: one beside a driver weaker than the
# largest buffer, and one for every further 300 um from the driver to the middle of its loads,
# so that no stretch of the straight line is longer. Each sits on that line, moved out of any
# memory or hardened block that it would fall in, and the legalizer takes it to the nearest row
# site. The loads keep the original net, whose extracted wire the last repeater now drives;
# the nets between repeaters are new and carry no parasitics until the final stage extracts
# them. Returns the number of repeaters.
set repeater_master sg13g2_buf_8
set repeater_stretch 300.0
set repeater_index 0

proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc outside_macros {x y} {
    set block [ord::get_db_block]
    set clearance [expr {5 * [$block getDbUnitsPerMicron]}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $clearance}]
        set x1 [expr {[$box xMax] + $clearance}]
        set y0 [expr {[$box yMin] - $clearance}]
        set y1 [expr {[$box yMax] + $clearance}]
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            # out over the nearest edge
            set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
        }
    }
    set die [$block getDieArea]
    set x [expr {max([$die xMin] + $clearance, min([$die xMax] - $clearance, $x))}]
    set y [expr {max([$die yMin] + $clearance, min([$die yMax] - $clearance, $y))}]
    return [list $x $y]
}

proc insert_repeaters {net driver} {
    global repeater_master repeater_stretch repeater_index
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $repeater_master]
    lassign [box_centre [$driver getBBox]] dx dy
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $driver} {
            lappend loads [box_centre [$iterm getBBox]]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend loads [box_centre [$bterm getBBox]]
    }
    if {[llength $loads] == 0} {
        return 0
    }
    set cx 0.0
    set cy 0.0
    foreach load $loads {
        set cx [expr {$cx + [lindex $load 0]}]
        set cy [expr {$cy + [lindex $load 1]}]
    }
    set cx [expr {$cx / [llength $loads]}]
    set cy [expr {$cy / [llength $loads]}]
    set distance [expr {(abs($cx - $dx) + abs($cy - $dy)) / $micron}]
    set along [expr {max(0, int(ceil($distance / $repeater_stretch)) - 1)}]
    set fractions {}
    set driver_master [[$driver getInst] getMaster]
    if {[$driver_master isBlock] || ![regexp {^sg13g2_(buf|inv)_16$} [$driver_master getName]]} {
        lappend fractions 0.0
    }
    for {set i 1} {$i <= $along} {incr i} {
        lappend fractions [expr {double($i) / ($along + 1)}]
    }
    if {[llength $fractions] == 0} {
        lappend fractions 0.5
    }

    # driver -> new net -> repeater -> ... -> last repeater -> the original net and its loads
    set width [$master getWidth]
    set height [$master getHeight]
    set upstream $driver
    set count 0
    foreach fraction $fractions {
        incr repeater_index
        while {[$block findInst size_rep_$repeater_index] ne "NULL"
               || [$block findNet size_rep_net_$repeater_index] ne "NULL"} {
            incr repeater_index
        }
        lassign [outside_macros [expr {int($dx + $fraction * ($cx - $dx))}] \
            [expr {int($dy + $fraction * ($cy - $dy))}]] x y
        set new_net [odb::dbNet_create $block size_rep_net_$repeater_index]
        $new_net setSigType [$net getSigType]
        set inst [odb::dbInst_create $block $master size_rep_$repeater_index]
        $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
        $inst setPlacementStatus PLACED
        $upstream disconnect
        $upstream connect $new_net
        [$inst findITerm A] connect $new_net
        set upstream [$inst findITerm X]
        incr count
    }
    $upstream connect $net
    return $count
}

# Rounds of driver sizing against the present limits: each driver of a net with a pin over its
# transition or capacitance limit takes the next larger size of its function, and a net whose
# driver has none gets repeaters, once. with_clocks takes clock nets in too (the trunk aside);
# repeat_fixed gives repeaters to nets whose driver is placed FIRM or is dont-touch, which are
# otherwise left alone. Returns the drivers changed, the repeaters and the nets that got them.
proc size_for_limits {prefix rounds {with_clocks 0} {repeat_fixed 0} {before_round {}}} {
    global build
    set block [ord::get_db_block]
    set resized 0
    set repeated [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        if {$before_round ne ""} {
            uplevel #0 $before_round
        }
        set report $build/reports/${prefix}_round_$round.txt
        report_check_types -max_slew -max_capacitance -violators > $report
        lassign [violating_nets $report $with_clocks] nets listed
        set changed 0
        set drivers [lsort -unique [dict values $nets]]
        set largest [dict create]
        foreach name $drivers {
            set inst [$block findInst $name]
            if {[$inst isDoNotTouch] || [$inst getPlacementStatus] eq "FIRM"} {
                # With repeat_fixed, a fixed or untouchable driver (a memory, a clock gate) keeps
                # its cell and gets repeaters.
                if {$repeat_fixed} {
                    dict set largest $name 1
                }
                continue
            }
            set larger ""
            if {![[$inst getMaster] isBlock]} {
                set larger [next_size [[$inst getMaster] getName]]
            }
            if {$larger ne ""} {
                replace_cell $name $larger
                incr changed
            } else {
                dict set largest $name 1
            }
        }
        # A driver that has no larger size, a memory's or a hardened block's pin among them, gets
        # repeaters instead, once a net.
        set chains 0
        dict for {net_name name} $nets {
            if {![dict exists $largest $name] || [dict exists $repeated $net_name]} {
                continue
            }
            set net [$block findNet $net_name]
            set added [insert_repeaters $net [driver_iterm $net]]
            dict set repeated $net_name $added
            incr chains
            incr changed
        }
        puts "$prefix round $round: $listed pins over the tightened limits, [llength $drivers] drivers,\
            [expr {$changed - $chains}] resized, $chains nets given repeaters"
        incr resized $changed
        if {$changed == 0} {
            break
        }
    }
    set repeater_count 0
    dict for {net_name added} $repeated {
        incr repeater_count $added
    }
    return [list $resized $repeater_count [dict size $repeated]]
}

# The design's data transition limit, as the long-life set-up gives it.
proc longlife_data_slew_limit {} {
    set fh [open build/longlife/longlife.sdc]
    set longlife [read $fh]
    close $fh
    if {![regexp -line {^set_max_transition ([\d.]+) \[current_design\]$} $longlife -> limit]} {
        flow_error "the long-life set-up gives no data transition limit"
    }
    return $limit
}

# The master and location of every instance, for eco_route to find what an ECO changed.
proc placement_snapshot {} {
    set placed [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $placed
}

# Legalizes new and resized cells, routes again the nets of every new, resized or moved cell and
# gives the antenna nets their diodes. Reports go under the given prefix; the routed wires before
# the antenna rounds are kept in wires_odb. Returns the marker and antenna counts.
proc eco_route {placed_before prefix wires_odb} {
    global build
    set block [ord::get_db_block]
    # diodes beside the gates that the stage put on the blocks' outputs
    block_diodes $build/reports/${prefix}_block_diodes.txt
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
    puts "$prefix ECO: $rerouted nets to route again, [llength $locked] cells kept in place"
    global_route -end_incremental -allow_congestion -congestion_iterations 10

    place_filler
    lassign [route_and_repair_antennas $prefix $wires_odb] violations antennas

    for {set pass 1} {$antennas > 0 && $pass <= 2} {incr pass} {
        lassign [diodes_at_pins $build/reports/${prefix}_antenna.txt $build/reports/${prefix}_drc.rpt \
            $build/reports/${prefix}_drc_count.txt] violations antennas
    }
    return [list $violations $antennas]
}
