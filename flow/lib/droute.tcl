# Detailed routing with one round of antenna repair, shared by the routing and ECO stages.

set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

proc place_filler {} {
    filler_placement $::filler_cells
    check_placement
    global_connect
    check_supplies
}

# Read back from a saved database, a few of the router's own wires come out with a diagonal
# step, which it refuses (DRT-1010). Those nets lose their wires and are routed again.
proc detailed_route_saved {drc_report} {
    set block [ord::get_db_block]
    for {set attempt 0} {$attempt < 6} {incr attempt} {
        if {![catch {tee -variable route_log [list detailed_route -output_drc $drc_report -verbose 1]} message]} {
            return
        }
        set names [regexp -all -inline -line {DRT-1010\].* on net (\S+)$} $route_log]
        if {[llength $names] == 0} {
            error $message
        }
        foreach {line name} $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net eq "NULL"} {
                flow_error "the router refused the wires of $name, which the database lacks"
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            puts "wires of $name taken away for DRT-1010"
        }
    }
    flow_error "detailed routing still refuses saved wires after $attempt attempts"
}

# Routes the open nets with the filler in place, keeps the wires as wires_odb, then gives the
# antenna nets their diodes and routes again. Diodes need free sites beside their gates, so
# the filler leaves for the antenna round and comes back before the reroute. Returns the
# marker and antenna counts, which are also written to count_file.
proc route_and_repair_antennas {prefix wires_odb} {
    global build
    set_routing_layers -signal Metal1-$::signal_top_layer -clock Metal4-Metal5
    set drc_report $build/reports/${prefix}_drc.rpt
    detailed_route_saved $drc_report
    set violations [detailed_route_num_drvs]
    write_db $wires_odb

    set antenna_report $build/reports/${prefix}_antenna.txt
    set antennas [check_antennas -report_file $antenna_report]
    if {$antennas > 0} {
        remove_fillers
        # Three rounds of diodes on the global routes: after one, two lane nets at memory pins
        # (ratio 299) and one top input net (ratio 238) kept their violation. The rounds work on
        # global routes, so the detailed route still runs once.
        # Without -allow_congestion the repair's reroute marks its guides congested where the
        # global routes overflow, and the detailed router then refuses them (DRT-0352).
        repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10 -allow_congestion
        place_filler
        detailed_route_saved $drc_report
        set violations [detailed_route_num_drvs]
        set antennas [check_antennas -report_file $antenna_report]
    }

    # A routed database with a few markers is kept for the repair that follows, so the
    # counts are recorded rather than failing the stage.
    set report [open $build/reports/${prefix}_drc_count.txt w]
    puts $report "violations $violations"
    puts $report "antenna_nets $antennas"
    close $report
    puts "routing violations: $violations, antenna violations: $antennas"
    return [list $violations $antennas]
}
