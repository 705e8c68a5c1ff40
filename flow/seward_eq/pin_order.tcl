proc bus {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# North edge, west to east. The FFT hands over rx0 I, rx0 Q, rx1 I and rx1 Q from bit 0 of
# fft_data upwards, then the carrier index, and the FEC takes the LLRs from bit 0 of llr_data.
set fft_pins [concat [bus fft_data 0 47] [bus fft_index 0 10] fft_valid fft_ready]
set centre_pins {clk rst_n}
set llr_pins [concat llr_first llr_valid llr_ready [bus llr_data 0 143]]

# West edge of the band, south to north
set west_pins [concat \
    [bus scan_in 0 15] [bus scan_out 0 15] scan_en test_mode zc_in \
    hclk hresetn ahb_sel [bus ahb_addr 0 15] [bus ahb_trans 0 1] ahb_write \
    [bus ahb_size 0 2] [bus ahb_burst 0 2] [bus ahb_prot 0 3] ahb_ready ahb_readyout ahb_resp \
    [bus ahb_wdata 0 31] [bus ahb_rdata 0 31]]

# edge and layer of each ordered row
set pin_rows {
    fft_pins    north Metal4
    centre_pins north Metal4
    llr_pins    north Metal4
    west_pins   west  Metal3
}
