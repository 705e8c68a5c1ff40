source [file join [file dirname [info script]] synth.tcl]

# kit views and the placed lane
set lane_views build/eq_lane/views
set macro_lefs [list $sram_kit/lef/$sram.lef $lane_views/eq_lane.lef]
foreach corner {slow typ fast} {
    set macro_libs($corner) [list $lane_views/eq_lane_$corner.lib]
}
lappend macro_libs(slow) $sram_kit/lib/${sram}_slow_1p08V_125C.lib
lappend macro_libs(typ) $sram_kit/lib/${sram}_typ_1p20V_25C.lib
lappend macro_libs(fast) $sram_kit/lib/${sram}_fast_1p32V_m55C.lib

# floorplan
set site_width 0.48
set row_height 3.78
set sram_width 784.48
set sram_height 191.34
set lane_channel 40.0
set band_height 420.0
# Two memories that abut leave 1.66 um of PWell between their NWells, under the 1.8 um of NW.b1.
set sram_gap 2.0
set core_margin_x 30.24
set core_margin_y 15.12
set macro_orients($sram) {R0}
set macro_orients(eq_lane) {R0}

# lanes west to east, tone maps at the north-west corner, the snr map at the north-east one
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set corner_macros {
    *u_tone_map_low.*  west
    *u_tone_map_high.* west
    *u_snr_map.*       east
}

# pins
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3

# layers
set signal_top_layer Metal5
set supply_pin_layer TopMetal2

# power grid
set grid_top1_pitch 75.6
set grid_top1_width 4.0
set grid_top1_separation 20.0
set grid_top2_pitch 80.0
set grid_top2_width 16.0
set grid_metal5_width 1.2
set grid_metal5_pitch 37.8
set grid_sram_pitch 20.0
set grid_sram_width 2.0

# scan, chain index to scan_in and scan_out bit per clock port
set scan_chains {clk {12 13 14} hclk {15}}
set scan_no_chain_end {*stage1*}

# placement, with timing repair on the worst paths only
set place_density 0.60
set place_repair_tns 0

# global route, with a bounded setup repair below this overflow
set grt_repair_max_overflow 100
set grt_repair_iterations 400
