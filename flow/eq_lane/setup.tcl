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
set core_width 1487.52
set core_height 2615.76
set core_margin_x 4.8
set core_margin_y 3.78

# Memories stand upright in a column at each side edge, from the south edge upwards, with their
# pin rows facing the logic between the columns: instance pattern, side, orientation.
set sram_columns {
    *u_channel_high.* west R90
    *u_channel_low.*  west R90
    *u_noise.*        east MXR90
    *u_inverse.*      east MXR90
}
set macro_orients($sram) {R90 MXR90}
# Two memories abutted in a column leave 1.66 um of PWell between their NWells, under the
# 1.8 um of NW.b1, so each column keeps a gap between them.
set sram_column_gap 2.0

# depth of the strip along each memory's pin row that holds its registers
set sram_pin_strip 120.0

# pins
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3

# layers
set signal_top_layer Metal5
set supply_pin_layer TopMetal1

# power grid
set grid_metal5_pitch 37.8
set grid_metal5_width 1.2
set grid_top_pitch 75.6
set grid_top_width 4.0

# scan, chain index to scan_in and scan_out bit per clock port
set scan_chains {clk {0 1 2}}
set scan_no_chain_end {*stage1*}

# placement, with timing repair on the worst paths only
set place_density 0.60
set place_repair_tns 0

# global route, with a bounded setup repair below this overflow
set grt_repair_max_overflow 100
set grt_repair_iterations 400
