# Useful skew and electrical margins on the routed, sized database, timed with the parasitics
# that sign-off reads.
#
# Sign-off extracts with the same rules as the flow and scales the capacitance of every net:
# 1.12 at the slow corner and 0.88 at the fast one (the C_UNIT of its parasitics). The earlier
# ECO stages read the extraction unscaled, so run eq_lane 25 left setup at -0.778 ns in the
# flow and at -1.126 ns at sign-off, and memory pins that sign-off found over their limits. Here
# the same extraction is read with sign-off's scaling.
#
# On run eq_lane 25, 225 endpoints missed setup at sign-off. For most of them the register that
# captures has slack to spare on the paths that it launches (the multiplier operand registers
# of u_pool, clocked 1.87 ns after the clock pin against 3.35 ns for u_inverter's gated
# registers that feed them; u_tracker's and u_inverter's holding registers after the products).
# Such a register gets a chain of clock buffers between its clock net and its clock pin, as
# long as the paths that it launches keep their setup slack and the paths into it keep their
# hold slack. Registers on port paths keep their clock, since the port budgets count from the
# mean arrival. The delay is taken in rounds with the timing updated between them.
source flow/lib/common.tcl
source flow/lib/droute.tcl
source flow/lib/diodes.tcl
source flow/lib/sizing.tcl

file mkdir $build/reports
set ::clock_tree_built 1
load_stage $build/5_4_skew_input.odb {slow fast}
source flow/lib/estimates.tcl
set block [ord::get_db_block]

# The extraction with its capacitance scaled as sign-off scales it, for one corner.
proc read_scaled_spef {corner factor} {
    global build
    set scaled $build/5_4_skew_input_${corner}.spef
    set in [open $build/5_4_skew_input.spef]
    set out [open $scaled w]
    set found 0
    while {[gets $in line] >= 0} {
        if {!$found && [regexp {^\*C_UNIT 1 PF$} $line]} {
            set line "*C_UNIT $factor PF"
            set found 1
        }
        puts $out $line
    }
    close $in
    close $out
    if {!$found} {
        flow_error "the extraction gives no capacitance unit of 1 PF to scale"
    }
    read_spef -corner $corner $scaled
}
set signoff_capacitance_scale {slow 1.12 fast 0.88}
dict for {corner factor} $signoff_capacitance_scale {
    read_scaled_spef $corner $factor
}

# Nets that this stage makes (skew chains, repeaters, hold delay cells) carry no parasitics
# until they are routed and extracted, and read as pins alone: on run eq_lane 27 a hold delay
# cell's output net, 0.37 mm from its driver to its register, read within its transition limit
# here and 0.811 ns against 0.8 ns at sign-off. Each such net gets a wire load from its pins'
# bounding box at the placement estimates' capacitance per Steiner um, times a detour factor and
# the factor that the extraction is read with, at the max analysis only (hold keeps the pins
# alone). Nets routed into a routed block detour more than the estimates' fit allows: run 27's
# hold net read 0.111 pF extracted, 1.44 times its pin-box estimate, so the factor is 1.5.
set extracted_nets [dict create]
foreach net [$block getNets] {
    dict set extracted_nets [$net getName] 1
}
proc estimate_capacitance_per_um {} {
    set fh [open flow/lib/estimates.tcl]
    set text [read $fh]
    close $fh
    if {![regexp -line {^set_wire_rc -signal -resistance \S+ -capacitance (\S+)$} $text -> per_um]} {
        flow_error "the placement estimates give no signal capacitance"
    }
    return $per_um
}
set new_net_cap_per_um [estimate_capacitance_per_um]
set new_net_detour 1.5
proc load_new_nets {factor} {
    global extracted_nets new_net_cap_per_um new_net_detour
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    set largest 0.0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[dict exists $extracted_nets $name] || [$net isSpecial]
            || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
        }
        if {[llength $xs] < 2} {
            continue
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set box_um [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
        set load [expr {$box_um * $new_net_cap_per_um * $new_net_detour * $factor}]
        set sta_net [get_nets -quiet $name]
        if {$sta_net eq ""} {
            flow_error "new net $name is not found by the timer"
        }
        set_load -max $load $sta_net
        incr count
        set largest [expr {max($largest, $load)}]
    }
    puts [format "new nets given pin-box wire loads at %.2f times: %d, largest %.4f pF" $factor $count $largest]
}

# Scan shift paths are timed here too, for their hold: in shift mode the enable selects each
# flop's scan input, and a register whose clock comes later must still hold that input.
unset_case_analysis [get_ports scan_en]

set skew_target 0.05
set skew_launch_margin 0.10
set skew_hold_margin 0.10
set skew_rounds 5
set skew_cell sg13g2_buf_2
set skew_last_cell sg13g2_buf_4
set skew_stage_ns 0.15
set skew_stages_per_round 4
set skew_max_ns 1.5
# With the long-life derates a clock buffer counts about 0.92 of its delay on the capture side
# and 1.08 on the launch side; the rounds correct what these factors miss.
set skew_early 0.92
set skew_late 1.08

report_corner_slack "before the skew ECO, sign-off's parasitics"
report_check_types -max_slew -max_capacitance -violators > $build/reports/skew_electrical_before.txt

# Registers on a path to or from a port of the block, other than the clock and the test pins
# under case analysis: their clock stays, since the port budgets count from the mean arrival.
# The netlist is walked through combinational cells from each input port to the registers it
# reaches, and back from each output port to the registers that reach it. Memories and clock
# gates end a walk without counting.
proc is_register {master} {
    regexp {^sg13g2_(s?df|dl)} [$master getName]
}

proc port_registers {} {
    set block [ord::get_db_block]
    set registers [dict create]
    set seen [dict create]
    set forward {}
    set backward {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        # the clock, and the test pins, which are under case analysis in sign-off's modes
        if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in {clk test_mode scan_en}} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            lappend forward $net
        } else {
            lappend backward $net
        }
    }
    while {[llength $forward] > 0} {
        set net [lindex $forward end]
        set forward [lrange $forward 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_register $master]} {
                dict set registers [$inst getName] 1
            } elseif {![$master isBlock] && ![regexp {lgcp} [$master getName]]
                      && ![dict exists $seen f[$inst getName]]} {
                dict set seen f[$inst getName] 1
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend forward [$out getNet]
                    }
                }
            }
        }
    }
    while {[llength $backward] > 0} {
        set net [lindex $backward end]
        set backward [lrange $backward 0 end-1]
        set driver [driver_iterm $net]
        if {$driver eq ""} {
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[is_register $master]} {
            dict set registers [$inst getName] 1
        } elseif {![$master isBlock] && ![dict exists $seen b[$inst getName]]} {
            dict set seen b[$inst getName] 1
            foreach in [$inst getITerms] {
                if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
                    lappend backward [$in getNet]
                }
            }
        }
    }
    return $registers
}

# The worst setup slack of the paths that a register launches, and the worst hold slack of the
# paths into it at either corner (its data, scan and reset pins).
proc register_margins {inst} {
    set launch 1e9
    set hold 1e9
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [sta::find_pin [$inst getName]/[$mterm getName]]
        if {[$mterm getIoType] eq "OUTPUT"} {
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack] && $slack < $launch} {
                set launch $slack
            }
        } elseif {[$mterm getName] ne "CLK"} {
            set slack [get_property $pin slack_min]
            if {[string is double -strict $slack] && $slack < $hold} {
                set hold $slack
            }
        }
    }
    return [list $launch $hold]
}

set skew_index 0
# A chain of count clock buffers from the registers' present clock net to their clock pins,
# placed at the middle of those pins; the legalizer spreads them over the nearest sites.
proc skew_chain {net iterms count} {
    global skew_cell skew_last_cell skew_index
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $skew_cell]
    set x 0
    set y 0
    foreach iterm $iterms {
        incr x [[$iterm getBBox] xCenter]
        incr y [[$iterm getBBox] yCenter]
    }
    set x [expr {$x / [llength $iterms] - [$master getWidth] / 2}]
    set y [expr {$y / [llength $iterms] - [$master getHeight] / 2}]
    set upstream $net
    for {set i 0} {$i < $count} {incr i} {
        if {$i == $count - 1 && [llength $iterms] > 4} {
            # the last stage drives up to eight clock pins within the clock transition limit
            set master [[ord::get_db] findMaster $skew_last_cell]
        }
        incr skew_index
        while {[$block findInst skew_buf_$skew_index] ne "NULL" || [$block findNet skew_net_$skew_index] ne "NULL"} {
            incr skew_index
        }
        set inst [odb::dbInst_create $block $master skew_buf_$skew_index]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $upstream
        set upstream [odb::dbNet_create $block skew_net_$skew_index]
        $upstream setSigType CLOCK
        [$inst findITerm X] connect $upstream
    }
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $upstream
    }
}

set placed_before [placement_snapshot]
remove_fillers
if {![grt::have_routes]} {
    flow_error "the routed database holds no global routes for the incremental router"
}
set_routing_layers -signal Metal1-$::signal_top_layer -clock Metal4-Metal5
global_route -start_incremental

set fixed [port_registers]
puts "registers on port paths, clocks kept: [dict size $fixed]"
set added_ns [dict create]
set buffers 0
for {set round 1} {$round <= $skew_rounds} {incr round} {
    set ends {}
    foreach end [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                     -slack_max $skew_target -corner slow] {
        set pin [sta::get_property $end endpoint]
        if {[$pin is_top_level_port]} {
            continue
        }
        lappend ends [list [sta::sta_to_db_inst [$pin instance]] [sta::time_sta_ui [$end slack]]]
    }
    # registers to delay, grouped by clock net and the stages that each one takes
    set groups [dict create]
    set limited 0
    set seen [dict create]
    foreach end $ends {
        lassign $end inst slack
        set inst_name [$inst getName]
        if {[dict exists $fixed $inst_name] || [dict exists $seen $inst_name]
            || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
            continue
        }
        dict set seen $inst_name 1
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        lassign [register_margins $inst] launch hold
        set done [expr {[dict exists $added_ns $inst_name] ? [dict get $added_ns $inst_name] : 0.0}]
        set want [expr {min(($skew_target - $slack) / $skew_early, ($launch - $skew_launch_margin) / $skew_late,
                            ($hold - $skew_hold_margin) / $skew_late, $skew_max_ns - $done)}]
        set stages [expr {min($skew_stages_per_round, int(round($want / $skew_stage_ns)))}]
        if {$stages < 1} {
            incr limited
            continue
        }
        dict lappend groups [list [[$clock getNet] getName] $stages] $clock
        dict set added_ns $inst_name [expr {$done + $stages * $skew_stage_ns}]
    }
    set round_buffers 0
    dict for {key iterms} $groups {
        lassign $key net_name stages
        skew_chain [$block findNet $net_name] $iterms $stages
        incr round_buffers $stages
    }
    incr buffers $round_buffers
    puts "skew round $round: [llength $ends] endpoints under $skew_target ns, [dict size $groups] register groups\
        delayed by $round_buffers buffers, $limited registers held by their launch or hold slack"
    report_corner_slack "after skew round $round, new nets without parasitics"
    if {$round_buffers == 0} {
        break
    }
}
puts "skew buffers inserted: $buffers, registers delayed: [dict size $added_ns]"

# Setup repair by sizing alone, on sign-off's parasitics.
load_new_nets [dict get $signoff_capacitance_scale slow]
repair_timing -setup -sequence sizeup -skip_last_gasp -setup_margin $skew_target -repair_tns 100
report_corner_slack "after setup sizing"

# Electrical rounds about 6% inside sign-off: the slow corner's capacitance read at 1.19 times the
# extraction, against sign-off's 1.12, with clock nets included. The new nets get their pin-box
# loads again before each round, so that a net that a round splits with repeaters is read on its new
# pins in the next one (on run eq_lane 28, with the loads set once, two hold delay cells' nets kept
# the whole net's load and were given repeaters twice). Memory pins have their own transition limit
# (0.595 ns on the data inputs), which an SDC cannot tighten for one pin.
read_scaled_spef slow 1.19
lassign [size_for_limits skew 4 1 1 {load_new_nets 1.19}] resized repeater_count repeated_nets
puts "electrical: $resized drivers resized or repeated, $repeater_count repeaters on $repeated_nets nets"
read_scaled_spef slow [dict get $signoff_capacitance_scale slow]

load_new_nets [dict get $signoff_capacitance_scale slow]
repair_timing -hold -hold_margin 0.05
report_corner_slack "after hold repair, new nets on pin-box loads"

# Hold repair inserts delay cells of one size; on run eq_lane 27 one of them drove its
# register's input at 0.811 ns against 0.8 ns at sign-off, since its new net read as pins alone
# in the last electrical round. That round now reads the new nets on their pin-box loads.
read_scaled_spef slow 1.19
lassign [size_for_limits skew_after_hold 2 1 1 {load_new_nets 1.19}] resized repeater_count repeated_nets
puts "electrical after hold repair: $resized drivers resized or repeated, $repeater_count repeaters on $repeated_nets nets"
read_scaled_spef slow [dict get $signoff_capacitance_scale slow]
load_new_nets [dict get $signoff_capacitance_scale slow]
report_corner_slack "after the last electrical round, new nets on pin-box loads"
report_check_types -max_slew -max_capacitance -violators > $build/reports/skew_electrical_after.txt

lassign [eco_route $placed_before skew $build/5_4_skew_wires.odb] violations antennas

lassign [count_cells] cells area
puts [format "cells after the skew ECO: %d, area %.0f um2" $cells $area]
save_stage 5_4_eco_skew
