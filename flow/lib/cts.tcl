source flow/lib/common.tcl

# The input pin that carries the clock through a tree buffer or a clock gate.
proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin ne "NULL" && [sta::is_clock $pin]} {
                return $iterm
            }
        }
    }
    return ""
}

# Nets from the one at iterm up to the clock port, nearest first.
proc clock_ancestry {iterm} {
    set nets {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        lappend nets $net
        set driver [driver_iterm $net]
        if {$driver eq ""} {
            break
        }
        set input [clock_input [$driver getInst]]
        if {$input eq ""} {
            flow_error "the clock stops at [[$driver getInst] getName], above [[$iterm getInst] getName]"
        }
        set net [$input getNet]
    }
    return $nets
}

proc is_buffer {inst} {
    set cell [get_lib_cells -quiet [[$inst getMaster] getName]]
    return [expr {[llength $cell] > 0 && [get_property [lindex $cell 0] is_buffer]}]
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Mean of the early and late clock arrival over pins, in ns at one corner. It is the
# measure that sign-off uses for the registers at the ports.
proc mean_arrival {pins corner} {
    sta::worst_slack_cmd max
    set sum 0.0
    set count 0
    foreach pin $pins {
        set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $found clk $corner]} {
            flow_error "no clk arrival at [get_full_name $pin] at the $corner corner"
        }
        set sum [expr {$sum + [dict get $found clk $corner]}]
        incr count
    }
    if {$count == 0} {
        flow_error "no pins to measure the clock arrival on"
    }
    return [expr {$sum / $count * 1e9}]
}

# Clock pins of the registers that drive a memory's inputs or take its read data.
proc memory_registers {memory} {
    set name [$memory getName]
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        if {![get_property $pin is_clock]} {
            lappend inputs $pin
        }
    }
    set clocks [get_fanin -to $inputs -startpoints_only -flat]
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set captures [get_fanout -from $outputs -endpoints_only -flat]
    foreach cell [get_cells -of_objects $captures] {
        lappend clocks {*}[get_pins -of_objects $cell]
    }
    set registers {}
    foreach pin [lsort -unique $clocks] {
        if {[get_property $pin is_register_clock]} {
            lappend registers $pin
        }
    }
    if {[llength $registers] == 0} {
        flow_error "no registers found at the pins of $name"
    }
    return $registers
}

# A clock buffer at x, y in database units, driven by the input net; returns its output net.
proc clock_buffer {name cell x y input} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $output
        } elseif {[$iterm isInputSignal]} {
            $iterm connect $input
        }
    }
    return $output
}

# Buffers named prefix_0, prefix_1 ... from the driver of the tap net to the pin at iterm, at
# most spacing um apart and the last beside the pin, which then hangs on the chain. An earlier
# chain of the same name is taken away first. Returns the number of buffers.
proc clock_chain {prefix tap iterm cell spacing} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    for {set i 0} {[set old [$block findInst ${prefix}_$i]] ne "NULL"} {incr i} {
        set old_net [$block findNet ${prefix}_$i]
        odb::dbInst_destroy $old
        if {$old_net ne "NULL"} {
            odb::dbNet_destroy $old_net
        }
    }
    lassign [[[driver_iterm $tap] getInst] getLocation] x0 y0
    set x1 [[$iterm getBBox] xCenter]
    set y1 [[$iterm getBBox] yCenter]
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($micron)}]
    set count [expr {max(1, int(ceil($length / $spacing)))}]
    set net $tap
    for {set i 0} {$i < $count} {incr i} {
        set x [expr {$x0 + ($x1 - $x0) * ($i + 1) / $count}]
        set y [expr {$y0 + ($y1 - $y0) * ($i + 1) / $count}]
        set net [clock_buffer ${prefix}_$i $cell $x $y $net]
    }
    $iterm connect $net
    return $count
}

# A memory's clock pin hangs on a chain of its own from the ungated tree net whose arrival
# puts it the given advance ahead of its registers, found by moving the tap up or down the
# ancestry of the nearest register. A tap nearer the root is earlier but farther away, and
# the chain's buffers keep its long wire within the clock transition limit.
proc clock_memory_early {memory clock_pin buffer_cell advance spacing} {
    set name [$memory getName]
    set iterm [$memory findITerm $clock_pin]
    set registers [memory_registers $memory]
    set register_time [mean_arrival $registers slow]
    set target [expr {$register_time - $advance}]

    set pin_x [[$iterm getBBox] xCenter]
    set pin_y [[$iterm getBBox] yCenter]
    set nearest ""
    set nearest_distance 0
    foreach pin $registers {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $inst
            set nearest_distance $distance
        }
    }

    # tree nets above every clock gate, root first, the port net left out
    set candidates {}
    foreach net [lreverse [lrange [clock_ancestry [clock_input $nearest]] 0 end-1]] {
        set driver [driver_iterm $net]
        if {![is_buffer [$driver getInst]]} {
            break
        }
        if {[load_count $net] < 8} {
            lappend candidates $net
        }
    }
    if {[llength $candidates] == 0} {
        flow_error "no tree net above the clock gates can take the clock of $name"
    }

    set index 0
    for {set i 0} {$i < [llength $candidates]} {incr i} {
        set driver [driver_iterm [lindex $candidates $i]]
        set output [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        if {[mean_arrival [list $output] slow] <= $target} {
            set index $i
        }
    }

    # The buffers are made in the database, because insert_buffer after a parasitics
    # estimate on an edited net stops with EST-0104. Step towards the advance asked for,
    # then keep a tap as chosen below.
    set prefix ${name}_clock
    set tried [dict create]
    while {1} {
        set count [clock_chain $prefix [lindex $candidates $index] $iterm $buffer_cell $spacing]
        estimate_parasitics -placement
        set memory_time [mean_arrival [list [sta::find_pin $name/$clock_pin]] slow]
        set measured [expr {$register_time - $memory_time}]
        dict set tried $index $measured
        puts [format "%s: tap %s, %d buffers, clock %.3f ns ahead of %d registers" $name \
            [[lindex $candidates $index] getName] $count $measured [llength $registers]]
        if {$measured < $advance && $index > 0 && ![dict exists $tried [expr {$index - 1}]]} {
            incr index -1
        } elseif {$measured > $advance && $index < [llength $candidates] - 1 && ![dict exists $tried [expr {$index + 1}]]} {
            incr index
        } else {
            break
        }
    }
    # The tap nearest the advance among those inside the window, or the nearest of all when
    # none is inside. On run seward_eq 18 a band memory's two taps gave 0.692 and 0.934 ns
    # against 0.8 ns and a window of 0.7 to 1.0 ns, and the nearer one lay outside.
    lassign $::memory_clock_window low high
    set best ""
    dict for {tap measured} $tried {
        set inside [expr {$measured >= $low && $measured <= $high}]
        if {$best eq ""} {
            set better 1
        } else {
            set best_measured [dict get $tried $best]
            set best_inside [expr {$best_measured >= $low && $best_measured <= $high}]
            set better [expr {$inside > $best_inside || ($inside == $best_inside
                              && abs($measured - $advance) < abs($best_measured - $advance))}]
        }
        if {$better} {
            set best $tap
        }
    }
    if {$best != $index} {
        clock_chain $prefix [lindex $candidates $best] $iterm $buffer_cell $spacing
        estimate_parasitics -placement
    }

    # a memory outside its window stops the stage here rather than after the repairs
    set measured [dict get $tried $best]
    if {$measured < $low || $measured > $high} {
        flow_error [format "%s comes at best %.3f ns ahead of its registers, outside %s" $name $measured $::memory_clock_window]
    }
}

proc clock_nets {} {
    sta::worst_slack_cmd max
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        set driver [driver_iterm $net]
        if {$driver eq ""} {
            continue
        }
        set pin [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        if {$pin ne "NULL" && [sta::is_clock $pin]} {
            lappend nets $net
        }
    }
    return $nets
}

# The tree builder leaves a few nets with 16 loads. Their loads are shared out, in order
# of position, among new buffers of at most 8 loads each, so every load sees one more stage.
proc split_clock_loads {buffer_cell} {
    foreach net [clock_nets] {
        if {[load_count $net] <= 8} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [list [[$iterm getBBox] xCenter] [[$iterm getBBox] yCenter] $iterm]
            }
        }
        set loads [lsort -integer -index 0 $loads]
        set groups [expr {([llength $loads] + 7) / 8}]
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        puts "splitting [$net getName]: [llength $loads] loads in $groups groups"
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            set x [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members]))}]
            set output [clock_buffer [$net getName]_split_$group $buffer_cell $x $y $net]
            foreach member $members {
                set iterm [lindex $member 2]
                $iterm disconnect
                $iterm connect $output
            }
        }
    }
}

# Centre of a pin, in database units.
proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

# The tree builder's leaf clusters can hold registers far from their buffer: on run eq_lane 18,
# 120 clock nets had a register over 200 um from their driver, up to 1,334 um, and a gated
# tree's held registers, placed together far from the rest of their gate's registers, got
# 0.39 to 0.53 ns of clock transition (placement estimates, typical corner) against the limit
# of 0.15 ns; the tree builder also moves clock gates up to 1,149 um from the buffer that feeds
# them. Registers and gates further than max_um from their buffer are gathered in clusters of
# at most 8 within cluster_um, and each cluster gets a buffer of its own at its centre, driven
# by the net that drives the leaf's buffer: the same depth in the tree, with the long wire on
# a buffer's input instead of on clock pins. Returns the number of registers and gates moved.
proc localize_far_clock_registers {max_um cluster_um buffer_cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {$max_um * $dbu}]
    set reach [expr {$cluster_um * $dbu}]
    set moved 0
    set added 0
    foreach net [clock_nets] {
        set driver [driver_iterm $net]
        set driver_inst [$driver getInst]
        if {![is_buffer $driver_inst]} {
            continue
        }
        set input [clock_input $driver_inst]
        if {$input eq "" || [$input getNet] eq "NULL"} {
            continue
        }
        lassign [iterm_center $driver] dx dy
        set far {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [is_buffer $inst] || ![[$inst getMaster] isSequential]} {
                continue
            }
            lassign [iterm_center $iterm] x y
            if {abs($x - $dx) + abs($y - $dy) > $limit} {
                lappend far [list $x $y $iterm]
            }
        }
        set far [lsort -integer -index 0 $far]
        set cluster 0
        while {[llength $far] > 0} {
            set far [lassign $far seed]
            lassign $seed sx sy
            set members [list $seed]
            set rest {}
            foreach item $far {
                lassign $item x y
                if {[llength $members] < 8 && abs($x - $sx) + abs($y - $sy) <= $reach} {
                    lappend members $item
                } else {
                    lappend rest $item
                }
            }
            set far $rest
            set x [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members]))}]
            set output [clock_buffer [$net getName]_local_$cluster $buffer_cell $x $y [$input getNet]]
            foreach member $members {
                set iterm [lindex $member 2]
                $iterm disconnect
                $iterm connect $output
                incr moved
            }
            incr cluster
            incr added
        }
    }
    puts "clock registers and gates over $max_um um from their buffer: $moved, moved onto $added local buffers"
    return $moved
}

# Centre of the port's first pin shape, in database units.
proc port_center {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The tree's root stands in the middle of its sinks, far from a clock pin on the die edge.
# Buffers at most spacing um apart carry the clock from the pin to the root, the first one
# under the pin, and the nets of the chain are returned from the pin on.
proc repeat_from_pin {port buffer_cell spacing} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set net [[$block findBTerm $port] getNet]
    lassign [port_center $port] x0 y0
    set loads [$net getITerms]
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set x1 [expr {$sum_x / [llength $loads]}]
    set y1 [expr {$sum_y / [llength $loads]}]
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($micron)}]
    set count [expr {max(1, int(ceil($length / $spacing)))}]
    puts [format "%s: %.0f um from the pin to the tree's root, %d repeaters" $port $length $count]

    set nets [list $net]
    set input $net
    for {set i 0} {$i < $count} {incr i} {
        set output [clock_buffer ${port}_repeat_$i $buffer_cell [expr {$x0 + ($x1 - $x0) * $i / $count}] \
            [expr {$y0 + ($y1 - $y0) * $i / $count}] $input]
        lappend nets $output
        set input $output
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    return $nets
}

# Buffers named prefix_0, prefix_1 ... from the clock port to the point x, y in database units,
# at most spacing um apart and the first under the pin, the last at the point. The port's
# loads stay where they are, and the nets of the chain are returned from the pin on.
proc chain_from_pin_to {port prefix buffer_cell spacing x1 y1} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set net [[$block findBTerm $port] getNet]
    lassign [port_center $port] x0 y0
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($micron)}]
    set count [expr {max(1, int(ceil($length / $spacing))) + 1}]
    puts [format "%s: %.0f um from the pin to the tree's root, %d buffers" $port $length $count]
    set nets [list $net]
    set input $net
    for {set i 0} {$i < $count} {incr i} {
        set x [expr {round($x0 + ($x1 - $x0) * $i / double($count - 1))}]
        set y [expr {round($y0 + ($y1 - $y0) * $i / double($count - 1))}]
        set input [clock_buffer ${prefix}_$i $buffer_cell $x $y $input]
        lappend nets $input
    }
    return $nets
}

# One node of an H-tree: the net at x, y (database units) feeds the centres of the two halves
# of its w x h region, split across the longer side. Both branches get the same buffers, one
# at each step of at most spacing and one at the child's centre, so that every leaf lies the
# same number of buffers and the same wire length from the root. The buffers' nets are
# appended to ::htree_nets, and the leaves are returned as {net x_min y_min x_max y_max}.
proc htree_node {name input x y w h levels buffer_cell spacing} {
    if {$levels == 0} {
        return [list [list $input [expr {$x - $w / 2}] [expr {$y - $h / 2}] [expr {$x + $w / 2}] [expr {$y + $h / 2}]]]
    }
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set leaves {}
    foreach side {0 1} {
        set sign [expr {$side == 0 ? -1 : 1}]
        if {$h >= $w} {
            set cx $x
            set cy [expr {$y + $sign * $h / 4}]
            set cw $w
            set ch [expr {$h / 2}]
        } else {
            set cx [expr {$x + $sign * $w / 4}]
            set cy $y
            set cw [expr {$w / 2}]
            set ch $h
        }
        set length [expr {(abs($cx - $x) + abs($cy - $y)) / double($micron)}]
        set steps [expr {max(1, int(ceil($length / $spacing)))}]
        set net $input
        for {set i 1} {$i <= $steps} {incr i} {
            set bx [expr {round($x + ($cx - $x) * $i / double($steps))}]
            set by [expr {round($y + ($cy - $y) * $i / double($steps))}]
            set net [clock_buffer ${name}${side}_$i $buffer_cell $bx $by $net]
            lappend ::htree_nets $net
        }
        lappend leaves {*}[htree_node ${name}${side} $net $cx $cy $cw $ch [expr {$levels - 1}] $buffer_cell $spacing]
    }
    return $leaves
}

# Each load moves to the leaf whose region holds it, the nearest one for a load outside them
# all. Returns the number of loads moved to each leaf net.
proc attach_to_leaves {loads leaves} {
    set counts [dict create]
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        set best ""
        set best_distance 0
        foreach leaf $leaves {
            lassign $leaf leaf_net x1 y1 x2 y2
            set dx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0)}]
            set dy [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0)}]
            if {$best eq "" || $dx + $dy < $best_distance} {
                set best $leaf_net
                set best_distance [expr {$dx + $dy}]
            }
        }
        $iterm disconnect
        $iterm connect $best
        dict incr counts [$best getName]
    }
    return $counts
}

# A clock gate's registers can spread over much of the lane (up to 1,400 um on run eq_lane 18),
# and the tree below such a gate is deep, so the H-tree's balance padded every other group to
# its late arrival. Each gate is copied into every leaf region that holds its registers, and
# each copy takes that region's registers and stands at their centre, so that every gated
# group stays local. The copies share the enable and test inputs. Returns the clock inputs of
# the new gates, which hang on the clock net of the gate that they copy.
proc clone_clock_gates {gates leaves} {
    set block [ord::get_db_block]
    set copies {}
    set gates_copied 0
    foreach gate $gates {
        set output [gate_output_net $gate]
        if {$output eq "NULL"} {
            continue
        }
        set groups [dict create]
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [iterm_center $iterm] x y
            dict lappend groups [leaf_index $x $y $leaves] [list $x $y $iterm]
        }
        if {[dict size $groups] < 2} {
            continue
        }
        incr gates_copied

        # the largest group keeps the gate
        set order [lsort -integer -decreasing -stride 2 -index 1 \
            [concat {*}[lmap {leaf members} $groups {list $leaf [llength $members]}]]]
        set index 0
        foreach {leaf count} $order {
            set members [dict get $groups $leaf]
            set x [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double($count))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double($count))}]
            if {$index == 0} {
                $gate setLocation $x $y
                incr index
                continue
            }
            set name [$gate getName]_copy_$index
            set copy [odb::dbInst_create $block [$gate getMaster] $name]
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            set net [odb::dbNet_create $block $name]
            $net setSigType CLOCK
            foreach iterm [$gate getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isOutputSignal]} {
                    [$copy findITerm $pin] connect $net
                } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    [$copy findITerm $pin] connect [$iterm getNet]
                }
            }
            foreach member $members {
                set iterm [lindex $member 2]
                $iterm disconnect
                $iterm connect $net
            }
            lappend copies [$copy findITerm CLK]
            incr index
        }
    }
    puts "clock gates copied into the leaf regions of their registers: $gates_copied gates, [llength $copies] copies"
    return $copies
}

# Index of the leaf whose region holds x, y, or of the nearest one.
proc leaf_index {x y leaves} {
    set best 0
    set best_distance -1
    set index 0
    foreach leaf $leaves {
        lassign $leaf leaf_net x1 y1 x2 y2
        set dx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0)}]
        set dy [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0)}]
        if {$best_distance < 0 || $dx + $dy < $best_distance} {
            set best $index
            set best_distance [expr {$dx + $dy}]
        }
        incr index
    }
    return $best
}

# The outputs of every clock gate, which get trees of their own.
proc gated_clock_nets {} {
    sta::worst_slack_cmd max
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_buffer $inst] || [[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin ne "NULL" && [sta::is_clock $pin]} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return $nets
}

# Register clock pins that the net reaches through buffers alone, and the clock gates on the way.
proc clock_sinks_below {net} {
    set registers {}
    set gates {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            if {[is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[string match *lgcp* [$master getName]]} {
                lappend gates $inst
            } elseif {[$master isSequential]} {
                lappend registers [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return [list $registers $gates]
}

proc gate_output_net {gate} {
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc db_pin_arrival {iterm} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [mean_arrival [list $pin] slow]
}

# At each leaf of the H-tree the clock gates and the ungated registers part: the registers
# hang on a buffer of their own, whose net the tree builder then buffers, and the gates on
# buffers of at most 8 loads each, placed at their gates' centre, with no tree between. Each
# group can then be delayed on its own. Returns the register nets and the gate nets.
proc part_leaf {leaf_net buffer_cell} {
    set name [$leaf_net getName]
    lassign [[[driver_iterm $leaf_net] getInst] getLocation] x y
    set gates {}
    set registers {}
    foreach iterm [$leaf_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
            lassign [$iterm getAvgXY] found gx gy
            lappend gates [list $gx $gy $iterm]
        } else {
            lappend registers $iterm
        }
    }
    set register_net ""
    if {[llength $registers] > 0} {
        set register_net [clock_buffer ${name}_regs $buffer_cell $x $y $leaf_net]
        foreach iterm $registers {
            $iterm disconnect
            $iterm connect $register_net
        }
    }
    set gate_nets {}
    set gates [lsort -integer -index 0 $gates]
    set groups [expr {([llength $gates] + 7) / 8}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $gates [expr {$group * 8}] [expr {$group * 8 + 7}]]
        set gx [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members]))}]
        set gy [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members]))}]
        set gate_net [clock_buffer ${name}_gates_$group $buffer_cell $gx $gy $leaf_net]
        foreach member $members {
            set iterm [lindex $member 2]
            $iterm disconnect
            $iterm connect $gate_net
        }
        lappend gate_nets $gate_net
    }
    return [list $register_net $gate_nets]
}

# Buffers in series in front of the load at iterm, at its side, named prefix_N.
proc pad_before {iterm count buffer_cell} {
    if {$count <= 0} {
        return 0
    }
    set inst [$iterm getInst]
    set net [$iterm getNet]
    $iterm disconnect
    for {set i 0} {$i < $count} {incr i} {
        set net [clock_buffer [$inst getName]_pad_[incr ::clock_pad_count] $buffer_cell {*}[$inst getLocation] $net]
    }
    $iterm connect $net
    return $count
}
set ::clock_pad_count 0

# Each leaf's registers and each gate's registers come to one mean arrival by buffers in front
# of their leaf's register buffer or their gate: only delay is added, so no group moves
# earlier. The target is the latest group's mean, leaving out the latest groups that hold 5% of
# the registers, which stay late. Two rounds, the second for what the first's new cells change.
# Returns the target time in ns at the slow corner.
proc balance_clock_groups {register_nets buffer_cell tolerance} {
    estimate_parasitics -placement
    set stage [clock_stage_delay $buffer_cell]
    set target 0
    for {set round 0} {$round < 2} {incr round} {
        set groups {}
        foreach net $register_nets {
            set registers [lindex [clock_sinks_below $net] 0]
            if {[llength $registers] > 0} {
                lappend groups [list [mean_arrival $registers slow] [llength $registers] \
                    [lindex [$net getITerms] 0] [clock_input [[driver_iterm $net] getInst]]]
            }
        }
        foreach gate [[ord::get_db_block] getInsts] {
            if {![string match *lgcp* [[$gate getMaster] getName]] || [clock_input $gate] eq ""} {
                continue
            }
            set registers [lindex [clock_sinks_below [gate_output_net $gate]] 0]
            if {[llength $registers] > 0} {
                lappend groups [list [mean_arrival $registers slow] [llength $registers] "" [clock_input $gate]]
            }
        }
        if {$round == 0} {
            set total [tcl::mathop::+ {*}[lmap group $groups {lindex $group 1}]]
            set counted 0
            foreach group [lsort -real -decreasing -index 0 $groups] {
                incr counted [lindex $group 1]
                if {$counted > 0.05 * $total} {
                    set target [lindex $group 0]
                    break
                }
            }
        }
        set added 0
        foreach group $groups {
            lassign $group mean count unused input
            if {$target - $mean >= $tolerance} {
                incr added [pad_before $input [expr {int(round(($target - $mean) / $stage))}] $buffer_cell]
            }
        }
        puts [format "clock groups: %d, round %d: %d buffers towards %.3f ns (%.3f ns a buffer)" \
            [llength $groups] $round $added $target $stage]
        detailed_placement
        estimate_parasitics -placement
        if {$added == 0} {
            break
        }
    }
    return $target
}

# Delay of one buffer stage of the cell as the tree uses it, from the H-tree's own buffers.
proc clock_stage_delay {buffer_cell} {
    set delays {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clock_h* [$inst getName]] || [[$inst getMaster] getName] ne $buffer_cell} {
            continue
        }
        set input [clock_input $inst]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend delays [expr {[db_pin_arrival $iterm] - [db_pin_arrival $input]}]
            }
        }
    }
    if {[llength $delays] == 0} {
        flow_error "no H-tree buffer to measure a stage delay on"
    }
    return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

# Every net in the clock network keeps to the fanout limit of 8.
proc check_clock_fanout {} {
    set over 0
    foreach net [clock_nets] {
        if {[load_count $net] > 8} {
            puts "clock net [$net getName] has [load_count $net] loads"
            incr over
        }
    }
    if {$over > 0} {
        flow_error "$over clock nets drive more than 8 loads"
    }
}

file mkdir $build/reports
load_stage $build/3_place.odb {slow fast}
source flow/lib/estimates.tcl
source build/longlife/trunk_ndr.tcl
estimate_parasitics -placement

# tree, early memory clocks and trunk rule
source flow/$level/clock.tcl
split_clock_loads sg13g2_buf_8

# timing against the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# The tree builder moves clock gates towards their registers, away from the logic that drives
# their enables, and those nets then reach 3 ns of transition. Design repair runs again, with
# the test pins free as in placement.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_constraints
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -skip_buffer_removal -setup_margin $preroute_setup_margin \
    -repair_tns $cts_repair_tns
remove_rebuffer_chains
repair_timing -setup -skip_last_gasp -skip_buffering -setup_margin $preroute_setup_margin -repair_tns $cts_repair_tns
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement
global_connect
check_supplies
check_macros
check_clock_fanout

# reports
estimate_parasitics -placement
check_constrained
report_cts -out_file $build/reports/cts_tree.txt
report_clock_skew -setup -digits 3 > $build/reports/cts_skew.txt
report_clock_skew -hold -digits 3 >> $build/reports/cts_skew.txt
report_clock_latency -digits 3 > $build/reports/cts_latency.txt
report_checks -path_delay max -sort_by_slack -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/reports/cts_setup.txt
report_checks -path_delay min -sort_by_slack -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_electrical.txt

set report [open $build/reports/cts_memory_clock.txt w]
puts $report [format "%-32s %-6s %9s %9s %9s" memory corner registers memory advance]
foreach memory $early_memories {
    set name [$memory getName]
    set registers [memory_registers $memory]
    foreach corner {slow fast} {
        set register_time [mean_arrival $registers $corner]
        set memory_time [mean_arrival [list [sta::find_pin $name/$memory_clock_pin]] $corner]
        set measured [expr {$register_time - $memory_time}]
        puts $report [format "%-32s %-6s %9.3f %9.3f %9.3f" $name $corner $register_time $memory_time $measured]
        if {$corner eq "slow" && ($measured < [lindex $memory_clock_window 0] || $measured > [lindex $memory_clock_window 1])} {
            close $report
            flow_error [format "%s is clocked %.3f ns ahead of its registers, outside %s" $name $measured $memory_clock_window]
        }
    }
}
close $report

set report [open $build/reports/cts_trunk.txt w]
puts $report [format "%-40s %-12s %s" net rule loads]
foreach net $trunk_nets {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "trunk_2w2s"} {
        close $report
        flow_error "trunk net [$net getName] lacks the rule trunk_2w2s"
    }
    puts $report [format "%-40s %-12s %d" [$net getName] [$rule getName] [load_count $net]]
}
close $report

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
lassign [count_cells] cells area
puts [format "cells after the tree: %d, area %.0f um2" $cells $area]

save_stage 4_cts
