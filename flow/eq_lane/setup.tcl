source [file join [file dirname [info script]] synth.tcl]

# kit views
set macro_lefs [list $sram_kit/lef/$sram.lef]
set macro_libs(slow) [list $sram_kit/lib/${sram}_slow_1p08V_125C.lib]
set macro_libs(typ) [list $sram_kit/lib/${sram}_typ_1p20V_25C.lib]
set macro_libs(fast) [list $sram_kit/lib/${sram}_fast_1p32V_m55C.lib]

# floorplan
set utilization_target 0.52
set site_width 0.48
set row_height 3.78
set sram_width 784.48
set sram_height 191.34
set map_channel 80.0
set side_channel 675.0
set logic_height 1624.0
set core_margin_x 4.8
set core_margin_y 3.78

# memory stack at the west side, south to north: instance pattern, orientation, channel below
set sram_stack {
    *u_channel_high.* R0 80.0
    *u_channel_low.*  MX 0.0
    *u_noise.*        R0 80.0
    *u_inverse.*      MX 0.0
}
set macro_orients($sram) {R0 MX}

# channel that the pins of each memory face
set sram_channel {
    *u_channel_high.* south
    *u_channel_low.*  middle
    *u_noise.*        middle
}

# pins
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3

# layers
set signal_top_layer Metal5
set supply_pin_layer TopMetal1

# power grid
set grid_metal5_pitch 37.8
set grid_metal5_width 1.2
set grid_sram_pitch 20.0
set grid_sram_width 2.0
set grid_top_pitch 75.6
set grid_top_width 4.0

# scan, chain index to scan_in and scan_out bit per clock port
set scan_chains {clk {0 1 2}}
set scan_no_chain_end {*stage1*}

# placement, with timing repair on the worst paths only
set place_density 0.60
set place_repair_tns 0

