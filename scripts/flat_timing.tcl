# Flat timing of seward_eq with its four lanes: each level's final netlist and extracted
# parasitics, one mode and one corner a session, in OpenSTA. It fails on a setup or hold miss,
# on a net of either level left without parasitics, and on any constraint that names an object
# the design lacks.
#   MODE=func|shift CORNER=slow|fast sta -no_init -exit scripts/flat_timing.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set top_build build/seward_eq
set lane_build build/eq_lane
set out $top_build/reports/flat
file mkdir $out

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libs(slow) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_kit/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]
set libs(fast) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_kit/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib]

proc fail {message} {
    puts "FLAT-TIMING-FAIL: $message"
    exit 1
}

foreach lib $libs($corner) {
    read_liberty $lib
}
read_verilog $lane_build/6_final.v
read_verilog $top_build/6_final.v
link_design seward_eq

read_spef $top_build/6_final.spef
set lanes [get_cells -filter "ref_name == eq_lane" *]
if {[llength $lanes] != 4} {
    fail "expected 4 instances of eq_lane, found [llength $lanes]"
}
foreach lane $lanes {
    read_spef -path [get_full_name $lane] $lane_build/6_final.spef
}

set ::clock_tree_built 1
sta::redirect_string_begin
source constraints/seward_eq_$mode.sdc
set sdc_log [sta::redirect_string_end]
puts $sdc_log
foreach line [split $sdc_log "\n"] {
    if {[regexp {not found|no valid objects} $line]} {
        fail "the constraints name an object the design lacks: $line"
    }
}

set name ${mode}_$corner
report_parasitic_annotation -report_unannotated > $out/${name}_annotation.txt
set annotation [open $out/${name}_annotation.txt]
set text [read $annotation]
close $annotation
if {![regexp {Found (\d+) unannotated drivers} $text -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "the parasitic annotation report gives no count of unannotated drivers"
}

# drivers whose nets have no load, such as the tree's dummy loads, unread inputs and unread
# memory outputs, need no parasitics
set unannotated $partial
foreach line [lrange [split $text "\n"] 1 end] {
    set driver [string trim $line]
    if {$driver eq "" || [string match "Found *" $driver]} {
        continue
    }
    if {[string first / $driver] < 0} {
        set object [get_ports -quiet $driver]
        set net [get_nets -quiet $driver]
    } else {
        set object [get_pins -quiet $driver]
        set net [get_nets -quiet -of_objects $object]
    }
    if {$object eq ""} {
        fail "the annotation report names $driver, which the design lacks"
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        incr unannotated
    }
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $out/${name}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $out/${name}_hold.txt
report_checks -path_delay max -format slack_only -digits 3 > $out/${name}_slack.txt
report_checks -path_delay min -format slack_only -digits 3 >> $out/${name}_slack.txt
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set tns [sta::total_negative_slack_cmd max]
puts [format "flat %s %s: setup %.3f ns (TNS %.3f ns), hold %.3f ns, pins without parasitics %d" \
    $mode $corner [expr {$setup * 1e9}] [expr {$tns * 1e9}] [expr {$hold * 1e9}] $unannotated]
if {$unannotated > 0} {
    fail "$unannotated pins on nets with loads have no parasitics"
}
if {$setup < 0 || $hold < 0} {
    fail "flat timing misses in $mode at the $corner corner"
}
