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
clock_tree_synthesis -clk_nets $tree_nets -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
    -distance_between_buffers $clock_buffer_distance -apply_ndr none
set_propagated_clock [all_clocks]

# the hclk pin's wire to its tree's root broke the transition limit (0.84 ns)
repeat_from_pin hclk sg13g2_buf_16 400.0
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
