# repair after the tree, every violating endpoint: repairing only the worst one left 1,019 of
# 1,065 endpoints failing on the lane (TNS -261 ns) for the slow repairs after routing
set cts_repair_tns 100
set cts_hold_margin 0.05

# memories clocked ahead of their registers, in ns
set memory_clock_pin A_CLK
set memory_clock_advance 0.8
set memory_clock_window {0.7 1.0}

# The memories leave the tree, which would otherwise balance them with their registers,
# and each gets its early clock once the tree is built.
set block [ord::get_db_block]
set early_memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
        lappend early_memories $inst
    }
}
if {[llength $early_memories] != 4} {
    flow_error "expected 4 memories of $sram, found [llength $early_memories]"
}
foreach memory $early_memories {
    [$memory findITerm $memory_clock_pin] disconnect
}

# The clock runs as an H-tree over the core, built here, and the tree builder adds only the
# local trees below its leaves and below each clock gate. Left to build the whole tree, it put
# the ungated registers and the clock gates on separate branches and balanced them by delay
# buffers: after routing, the registers' clock arrivals spread from 1.85 to 3.18 ns (slow
# corner), and the worst setup path lost 1.27 ns between a late register and an early gated
# one. In the H-tree every leaf lies the same number of buffers and the same wire from the
# root, and neighbouring registers share the path down to their leaf, which the derates'
# pessimism removal gives back.
set core [$block getCoreArea]
set root_x [expr {([$core xMin] + [$core xMax]) / 2}]
set root_y [expr {([$core yMin] + [$core yMax]) / 2}]

# The chain from the pin at the middle of the north edge to the root at the core's centre:
# a buffer every 400 um, the first under the pin.
set sinks {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks $iterm
    }
}
set pin_chain [chain_from_pin_to clk clk_repeat sg13g2_buf_16 400.0 $root_x $root_y]

# Five levels split the core in y, x, y, x, y into 32 regions of 372 x 327 um, and each sink
# (an ungated register or a clock gate) goes to the leaf of its region. A sg13g2_buf_16 drives
# each branch, with one more midway on the first level's 654 um branches.
set htree_levels 5
set htree_spacing 400.0
set ::htree_nets {}
set leaves [htree_node clock_h [lindex $pin_chain end] $root_x $root_y [$core dx] [$core dy] $htree_levels \
    sg13g2_buf_16 $htree_spacing]

# gated groups kept local to their leaf regions
set gates {}
foreach iterm $sinks {
    if {[string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates [$iterm getInst]
    }
}
lappend sinks {*}[clone_clock_gates $gates $leaves]
set counts [attach_to_leaves $sinks $leaves]
dict for {name count} $counts {
    puts "H-tree leaf $name: $count sinks"
}
foreach net [lrange $pin_chain 1 end] {
    set expected [expr {$net eq [lindex $pin_chain end] ? 2 : 1}]
    if {[load_count $net] != $expected} {
        flow_error "clock net [$net getName] drives [load_count $net] loads, not $expected"
    }
}

# At each leaf the ungated registers and the clock gates part, so that each group can be
# delayed on its own after the tree.
set register_nets {}
foreach leaf $leaves {
    lassign [part_leaf [lindex $leaf 0] sg13g2_buf_16] register_net gate_nets
    if {$register_net ne ""} {
        lappend register_nets $register_net
    }
}

# Local trees, with leaf clusters of 8 for the fanout limit of the kit: the tree builder gets
# the leaves' register nets and every gated net by name, since given a list it builds only the
# nets listed. A buffer every 300 um; a sg13g2_buf_16 drives that much clock wire with a few
# tens of ps of wire delay.
set tree_nets [lmap net $register_nets {$net getName}]
foreach net [gated_clock_nets] {
    lappend tree_nets [$net getName]
}
puts "tree nets: [llength $tree_nets]"
set clock_buffer_distance 300
# The names go as one string: as a Tcl list, the escaped brackets of generate blocks' names
# gain a second escape, and the tree builder then finds no such net (CTS-0056).
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
    -distance_between_buffers $clock_buffer_distance -apply_ndr none
set_propagated_clock [all_clocks]
detailed_placement
# registers and gates far from their leaf buffer get local buffers (cts.tcl gives the figures)
localize_far_clock_registers 200 100 sg13g2_buf_8
detailed_placement
estimate_parasitics -placement
repair_clock_nets

# The loads of nets over the fanout limit are shared out, as that adds a level. With each gate
# copied into the leaf regions of its registers, the groups are no longer padded to one mean
# arrival: on run eq_lane 20's placement the balance put 883 sg13g2_buf_16 and 96 more
# buffers into the tree for a clock-stage TNS of -11.86 ns, and the same run without it
# (run eq_lane 20b) reached -3.92 ns with 45,000 um2 less cell area and the same hold slack.
# Hold repair pads only where a path needs it. balance_clock_groups stays in cts.tcl.
split_clock_loads sg13g2_buf_8

# Early memory clocks. A chain at the tree's spacing is as slow as the tree it bypasses and
# came at most 0.64 ns ahead, so the chain takes longer steps with the largest buffer.
foreach memory $early_memories {
    clock_memory_early $memory $memory_clock_pin sg13g2_buf_16 $memory_clock_advance 600
}

# trunk: the chain from the clk pin and every net of the H-tree, its leaves' nets included
set trunk_nets [concat $pin_chain $::htree_nets]
foreach net $trunk_nets {
    assign_ndr -ndr trunk_2w2s -net [$net getName]
}
