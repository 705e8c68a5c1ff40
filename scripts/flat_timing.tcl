proc fail {message} {
    puts "FLAT-TIMING-FAIL: $message"
    exit 1
}

proc report_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc worst_path {delay args} {
    set ends [find_timing_paths -path_delay $delay -sort_by_slack {*}$args]
    if {[llength $ends] == 0} {
        return "no path"
    }
    set end [lindex $ends 0]
    return [format "%.3f ns, %s to %s" [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

if {![info exists ::env(MODE)] || ![info exists ::env(CORNER)]} {
    fail "MODE and CORNER must be set"
}
set mode $::env(MODE)
set corner $::env(CORNER)
set top_build build/seward_eq
set lane_build build/eq_lane
set out $top_build/reports/flat
file mkdir $out

# inputs
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libs(slow) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_kit/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]
set libs(fast) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_kit/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib]
if {![info exists libs($corner)]} {
    fail "no libraries for corner $corner"
}
set sdc constraints/seward_eq_$mode.sdc
set missing {}
foreach file [concat $libs($corner) [list $lane_build/6_final.v $lane_build/6_final.spef \
        $top_build/6_final.v $top_build/6_final.spef $sdc]] {
    if {![file readable $file]} {
        lappend missing $file
    }
}
if {[llength $missing] > 0} {
    fail "missing [join $missing {, }]"
}

# design
if {[catch {
    foreach lib $libs($corner) {
        read_liberty $lib
    }
    read_verilog $lane_build/6_final.v
    read_verilog $top_build/6_final.v
} message]} {
    fail "the design can't be read: $message"
}
if {[catch {link_design -no_black_boxes seward_eq} linked] || !$linked} {
    fail "seward_eq does not link, see the warnings above"
}
set lanes [get_cells -quiet -filter "ref_name == eq_lane" *]
if {[llength $lanes] != 4} {
    fail "expected 4 instances of eq_lane, found [llength $lanes]"
}
foreach lane $lanes {
    if {![get_property $lane is_hierarchical]} {
        fail "[get_full_name $lane] has no netlist"
    }
}

# parasitics
if {[catch {
    read_spef $top_build/6_final.spef
    foreach lane $lanes {
        read_spef -path [get_full_name $lane] $lane_build/6_final.spef
    }
} message]} {
    fail "the parasitics can't be read: $message"
}

# constraints
# every lane's clock is held at 0 while the sdc is read, so that at_mean_arrival averages the top's own
# registers only, as the top's sign-off does with the lanes as macros. the lanes' deeper trees would otherwise
# move the reference of every port budget by about a nanosecond.
set lane_clock_pins {}
foreach lane $lanes {
    set pins [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $lane]/clk] -filter "direction == input"]
    if {[llength $pins] == 0} {
        fail "[get_full_name $lane]/clk drives nothing inside the lane"
    }
    lappend lane_clock_pins {*}$pins
}
set_case_analysis 0 $lane_clock_pins

set ::clock_tree_built 1
sta::redirect_string_begin
set sdc_error [catch {source $sdc} message]
set sdc_log [sta::redirect_string_end]
puts $sdc_log
if {$sdc_error} {
    fail "$sdc stops: $message"
}
foreach line [split $sdc_log "\n"] {
    if {[regexp {not found|no valid objects} $line]} {
        fail "the constraints name an object the design lacks: $line"
    }
}

# The lane's own exceptions hold inside each lane. They are read from the lane's SDC of the same
# mode, so that no copy here can drift from it: each 'set NAME [get_cells {PATTERNS}]' line gives
# a set of registers, and each set_multicycle_path or set_false_path between two such sets is applied again with
# every lane's instance name in front of the patterns. Any other exception in the lane's SDC,
# or a line of this kind that can't be read, stops the run.
proc apply_lane_exceptions {sdc lanes} {
    set channel [open $sdc]
    set lines [split [read $channel] "\n"]
    close $channel
    set sets [dict create]
    foreach line $lines {
        if {[regexp {^set (\w+) \[get_cells \{([^\}]*)\}\]$} $line -> name patterns]} {
            dict set sets $name $patterns
        }
    }
    set applied 0
    foreach line $lines {
        if {[regexp {^\s*(set_max_delay|set_min_delay|set_disable_timing|set_clock_groups)} $line]} {
            fail "the lane's exception has no flat form here: $line"
        }
        if {![regexp {^\s*(set_multicycle_path|set_false_path)} $line]} {
            continue
        }
        if {![regexp {^(set_multicycle_path \d+|set_false_path) (-setup|-hold) -from \$(\w+) -to \$(\w+)$} $line -> command kind from to]
                || ![dict exists $sets $from] || ![dict exists $sets $to]} {
            fail "the lane's exception can't be read: $line"
        }
        foreach lane $lanes {
            set prefix [get_full_name $lane]
            foreach side {from to} {
                set cells($side) {}
                foreach pattern [dict get $sets [set $side]] {
                    set found [get_cells -quiet $prefix/$pattern]
                    if {[llength $found] == 0} {
                        fail "the lane's exception names $pattern, which $prefix lacks"
                    }
                    lappend cells($side) {*}$found
                }
            }
            # OpenSTA list-parses the text of the command that calls an exception, which {*} breaks
            if {$command eq "set_false_path"} {
                set_false_path $kind -from $cells(from) -to $cells(to)
            } else {
                set_multicycle_path [lindex $command 1] $kind -from $cells(from) -to $cells(to)
            }
        }
        incr applied
    }
    return $applied
}
set lane_sdc constraints/eq_lane_$mode.sdc
if {![file readable $lane_sdc]} {
    fail "missing $lane_sdc"
}
puts "flat $mode $corner: [apply_lane_exceptions $lane_sdc $lanes] exceptions of $lane_sdc applied in each of [llength $lanes] lanes"

set unjudged {}
foreach clock [all_clocks] {
    set clock_name [get_property $clock name]
    set reference [at_mean_arrival $clock_name]
    if {[llength $reference] < 4} {
        lappend unjudged "$clock_name reaches no register of the top, so its port budgets have no reference"
        continue
    }
    puts [format "flat %s %s budgets on %s: from %s, nearest the mean arrival of %.3f ns at the top's registers" \
        $mode $corner $clock_name [get_full_name [lindex $reference 3]] [mean_clock_arrival $clock_name]]
}
# unset_case_analysis rebuilds the clock network, where unset_disable_timing leaves the lanes' registers unclocked
unset_case_analysis $lane_clock_pins

# reports, named after the sdc because its long-life set-up sets name at global level
set report $out/${mode}_$corner

# parasitic annotation
report_parasitic_annotation -report_unannotated > ${report}_annotation.txt
set text [report_text ${report}_annotation.txt]
if {![regexp {Found (\d+) unannotated drivers} $text]
    || ![regexp {Found (\d+) partially unannotated drivers} $text]} {
    fail "the parasitic annotation report gives no count of unannotated drivers"
}

# drivers whose nets have no load, such as the tree's dummy loads, unread inputs and unread
# memory outputs, need no parasitics
set unannotated {}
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
    # get_nets gives NULL for a pin left unconnected, and get_pins would warn on it
    if {$net in {"" NULL}} {
        continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend unannotated $driver
    }
}
if {[llength $unannotated] > 0} {
    lappend unjudged "[llength $unannotated] drivers with loads have no parasitics: [join [lrange $unannotated 0 9] {, }]"
}

# unclocked registers and unconstrained endpoints
check_setup -verbose > ${report}_check.txt
foreach line [split [report_text ${report}_check.txt] "\n"] {
    if {$line ne "" && ![string match " *" $line]} {
        regsub {^Warning: } $line {} line
        lappend unjudged "$line (listed in ${report}_check.txt)"
    }
}

# paths
write_sdc -no_timestamp $report.sdc
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > ${report}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > ${report}_hold.txt
report_checks -path_delay max -to [all_outputs] -group_path_count 5 -format full_clock_expanded -digits 3 \
    > ${report}_output_setup.txt
report_checks -path_delay min -to [all_outputs] -group_path_count 5 -format full_clock_expanded -digits 3 \
    > ${report}_output_hold.txt
report_checks -path_delay max -format slack_only -digits 3 > ${report}_slack.txt
report_checks -path_delay min -format slack_only -digits 3 >> ${report}_slack.txt

puts "flat $mode $corner setup: [worst_path max]"
puts "flat $mode $corner hold: [worst_path min]"
puts "flat $mode $corner output setup: [worst_path max -to [all_outputs]]"
puts "flat $mode $corner output hold: [worst_path min -to [all_outputs]]"
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set tns [sta::total_negative_slack_cmd max]
puts [format "flat %s %s: setup %.3f ns (TNS %.3f ns), hold %.3f ns, pins without parasitics %d" \
    $mode $corner [expr {$setup * 1e9}] [expr {$tns * 1e9}] [expr {$hold * 1e9}] [llength $unannotated]]

foreach item $unjudged {
    puts "FLAT-TIMING-FAIL: not judged, $item"
}
if {$setup < 0 || $hold < 0} {
    puts "FLAT-TIMING-FAIL: flat timing misses in $mode at the $corner corner"
}
if {[llength $unjudged] > 0 || $setup < 0 || $hold < 0} {
    exit 1
}
