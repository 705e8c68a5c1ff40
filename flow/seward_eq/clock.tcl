# repair after the tree, every violating endpoint: repairing only the worst one left 1,019 of
# 1,065 endpoints failing on the lane (TNS -261 ns) for the slow repairs after routing
set cts_repair_tns 100
set cts_hold_margin 0.05

# memories clocked ahead of their registers, in ns
set memory_clock_pin A_CLK
set memory_clock_advance 0.8
# The upper bound guards the paths into the memories' inputs, which have several ns to spare. On run
# seward_eq 20 the tone map's memory read 0.986 ns at its tap and 1.038 ns after the later tree
# edits, so the bound leaves 0.1 ns for them; sign-off times both sides.
set memory_clock_window {0.7 1.1}

set block [ord::get_db_block]
proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# memories and lanes leave the clk net
set early_memories {}
set lanes {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $sram} {
        lappend early_memories $inst
    } elseif {$master eq "eq_lane"} {
        lappend lanes [list [lindex [$inst getLocation] 0] $inst]
    }
}
if {[llength $early_memories] != 3 || [llength $lanes] != 4} {
    flow_error "expected 3 memories and 4 lanes, found [llength $early_memories] and [llength $lanes]"
}
set lanes [lmap entry [lsort -integer -index 0 $lanes] {lindex $entry 1}]
foreach memory $early_memories {
    [$memory findITerm $memory_clock_pin] disconnect
}
foreach lane $lanes {
    [$lane findITerm clk] disconnect
}

# Root buffer under the clk pin. The trunk runs from it to one branch buffer midway between
# lanes 0 and 1 and one midway between lanes 2 and 3, at the foot of the band, so every
# lane pin sees the same length of trunk. The router keeps a clock net on Metal4 and Metal5
# only when it drives no register, and a lane's clock pin counts as one, so a drop buffer
# stands just above each lane's pin and only its stub into the pin is routed as a leaf.
set clk_port [$block findBTerm clk]
set port_net [$clk_port getNet]
set pin_box [$clk_port getBBox]
set band_loads {}
foreach iterm [$port_net getITerms] {
    lappend band_loads $iterm
}
set trunk [clock_buffer clock_root sg13g2_buf_16 [$pin_box xCenter] [expr {[$pin_box yMin] - [um 20]}] $port_net]

set lane_top [[[lindex $lanes 0] getBBox] yMax]
foreach {west east} $lanes {
    set west_pin [[$west findITerm clk] getBBox]
    set east_pin [[$east findITerm clk] getBBox]
    set x [expr {([$west_pin xCenter] + [$east_pin xCenter]) / 2}]
    set branch [clock_buffer clock_branch_[lsearch $lanes $west] sg13g2_buf_16 $x [expr {$lane_top + [um 8]}] $trunk]
    foreach lane [list $west $east] {
        set pin [[$lane findITerm clk] getBBox]
        set drop [clock_buffer clock_drop_[lsearch $lanes $lane] sg13g2_buf_16 [$pin xCenter] [expr {$lane_top + [um 8]}] $branch]
        [$lane findITerm clk] connect $drop
    }
}

# the band's own tree hangs on the trunk beside the branches
set band [clock_buffer clock_band sg13g2_buf_16 [$pin_box xCenter] [expr {[$pin_box yMin] - [um 40]}] $trunk]
foreach iterm $band_loads {
    $iterm disconnect
    $iterm connect $band
}

# The tree builder gets the band's net, hclk and every gated net by name, because given
# any list it builds only the nets listed, and left to itself it would buffer the trunk.
sta::worst_slack_cmd max
set tree_nets [list [$band getName] [[[$block findBTerm hclk] getNet] getName]]
foreach inst [$block getInsts] {
    if {[is_buffer $inst] || [[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} {
            lappend tree_nets [[$iterm getNet] getName]
        }
    }
}
puts "tree nets: [llength $tree_nets]"

# a buffer every 300 um, as in the lane: a sg13g2_buf_16 drives that much clock wire with a few
# tens of ps of wire delay, and fewer levels leave less to the long-life derates' spread
set clock_buffer_distance 300
# Clustering exponent 2: the tree builder splits each level's sinks between two branches by a
# min-cost flow whose integer costs are the distances to the power of the exponent, in units
# of 18.9 um. Across the band's 5.7 mm the default exponent's costs reach 5e8 each, and on a
# placement of the top the flow for the band's register tree had not ended after 65 minutes;
# with exponent 2 the whole tree took under three minutes on the same placement.
clock_tree_synthesis -clk_nets $tree_nets -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
    -distance_between_buffers $clock_buffer_distance -apply_ndr none -clustering_exponent 2
set_propagated_clock [all_clocks]

# The hclk pin's wire to its trees. The tree builder gives the clock gate u_cdc.u_held_config_gate
# a tree of its own, since it takes a clock gate for a macro, and puts a delay buffer ahead of the
# registers' tree; the two roots stand about 900 um apart. One chain of repeaters towards their
# middle left the gate's root clkbuf_0_hclk about 800 um from the last repeater, at 0.536 ns of
# transition against the clock paths' limit of 0.4 ns (slow corner, run seward_eq 20's layout).
# A buffer under the pin now feeds one chain to each load of the pin's net, each chain with the
# same number of buffers, at most spacing um apart and the last beside its load, so that the
# builder's balance between the trees stays.
proc repeat_to_each_load {port buffer_cell spacing} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set net [[$block findBTerm $port] getNet]
    lassign [port_center $port] x0 y0
    set loads {}
    set count 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [iterm_center $iterm] x1 y1
        set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($micron)}]
        set count [expr {max($count, int(ceil($length / $spacing)))}]
        lappend loads [list $iterm $x1 $y1 $length]
    }
    if {[llength $loads] == 0} {
        flow_error "the $port pin drives no load"
    }
    set head [clock_buffer ${port}_repeat_0 $buffer_cell $x0 $y0 $net]
    set index 1
    foreach load $loads {
        lassign $load iterm x1 y1 length
        set input $head
        for {set i 1} {$i <= $count} {incr i} {
            set x [expr {round($x0 + ($x1 - $x0) * $i / double($count))}]
            set y [expr {round($y0 + ($y1 - $y0) * $i / double($count))}]
            set input [clock_buffer ${port}_repeat_$index $buffer_cell $x $y $input]
            incr index
        }
        $iterm disconnect
        $iterm connect $input
        puts [format "%s: %.0f um to %s, %d buffers after the one under the pin" $port $length \
            [[$iterm getInst] getName] $count]
    }
}
repeat_to_each_load hclk sg13g2_buf_16 300.0
detailed_placement
estimate_parasitics -placement
repair_clock_nets

# Early memory clocks. A chain at the tree's spacing is as slow as the tree it bypasses and
# came at most 0.64 ns ahead, so the chain takes longer steps with the largest buffer.
foreach memory $early_memories {
    clock_memory_early $memory $memory_clock_pin sg13g2_buf_16 $memory_clock_advance 600
}

# trunk: every net from the clk pin down to the lanes' clock pins
set trunk_nets {}
foreach lane $lanes {
    lappend trunk_nets {*}[clock_ancestry [$lane findITerm clk]]
}
set trunk_nets [lsort -unique $trunk_nets]
foreach net $trunk_nets {
    assign_ndr -ndr trunk_2w2s -net [$net getName]
}

set report [open $build/reports/cts_lane_clock.txt w]
foreach lane $lanes {
    set pin [sta::find_pin [$lane getName]/clk]
    puts $report [format "%-10s slow %.3f ns, fast %.3f ns" [$lane getName] [mean_arrival [list $pin] slow] [mean_arrival [list $pin] fast]]
}
close $report
