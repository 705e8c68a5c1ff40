source [file join [file dirname [info script]] pin_order.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $micron}]
set die_height [expr {double([$die yMax]) / $micron}]
set middle [expr {$die_width / 2}]

foreach {row side layer} $pin_rows {
    set row_side($row) $side
    set row_layer($row) $layer
}

# clk and rst_n at the centre of the north edge, over the root of the trunk
foreach pin $centre_pins offset {-2.4 2.4} {
    place_pin -pin_name $pin -layer $row_layer(centre_pins) \
        -location [list [expr {$middle + $offset}] [expr {$die_height - 1.0}]] -pin_size {0.4 2.0} -force_to_die_boundary
}

# Each group is placed pin by pin, on every second track of its layer, from a fixed end. The
# pin placer puts an ordered group into one of its sections of an edge, and a region that
# starts inside a section leaves the group too few places there (PPL-0078).
proc place_pin_row {pins layer side start step} {
    global die_height micron
    set pitch [expr {double([[[ord::get_db_tech] findLayer $layer] getPitch]) / $micron}]
    set track [expr {round($start / $pitch)}]
    foreach pin $pins {
        set place [expr {$track * $pitch}]
        if {$side eq "north"} {
            place_pin -pin_name $pin -layer $layer -location [list $place [expr {$die_height - 1.0}]] \
                -pin_size {0.4 2.0} -force_to_die_boundary
        } elseif {$side eq "west"} {
            place_pin -pin_name $pin -layer $layer -location [list 1.0 $place] \
                -pin_size {2.0 0.4} -force_to_die_boundary
        } else {
            flow_error "pin row edge $side is not north or west"
        }
        incr track $step
    }
}

# the fft link ends 20 um west of the centre, placed from its last pin westwards, and the llr
# link starts 20 um east of it
set pin_tracks 2
place_pin_row [lreverse $fft_pins] $row_layer(fft_pins) $row_side(fft_pins) [expr {$middle - 20.0}] -$pin_tracks
place_pin_row $llr_pins $row_layer(llr_pins) $row_side(llr_pins) [expr {$middle + 20.0}] $pin_tracks

# fabric, zero crossing and test on the west edge of the band, from its south end
set band_bottom [expr {$die_height - $core_margin_y - $band_height}]
place_pin_row $west_pins $row_layer(west_pins) $row_side(west_pins) [expr {$band_bottom + 20.0}] $pin_tracks

# a port that no row names is left without a place
foreach bterm [$block getBTerms] {
    if {[lsearch -exact {POWER GROUND} [$bterm getSigType]] < 0 && [llength [$bterm getBPins]] == 0} {
        flow_error "pin [$bterm getName] is in no pin row"
    }
}
