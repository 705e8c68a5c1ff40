# seward_eq: the top level, with four hardened eq_lane partitions
kind = "block"
kit = "ihp-sg13g2"
cells = 22000

[limits]
ir_drop_pct = 0.5

[timing]
max_slew_ns = 0.8
max_delay_ns = 8.0

# functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift mode
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# FFT link, both directions
[[timing.port]]
name = "fft_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 15

# LLR link to the FEC, both directions
[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 15

# AHB-Lite, on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 15

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# a 1,920-carrier symbol, FFT always valid, FEC always ready: all carriers taken at one per two cycles
[[goal]]
figure = "bench_accept_cycles"
max = 3840

# first carrier accepted to the symbol's last LLR word sent, within the shortest symbol
[[goal]]
figure = "bench_symbol_cycles"
max = 5290

# carrier in to its LLRs out, worst carrier of the workload
[[goal]]
figure = "bench_latency_cycles"
max = 44

# die outline fixed at RTL freeze: four lanes at 52% utilization side by side with 40 um channels,
# under the top's band, about 6,170 x 3,075 um
[[goal]]
figure = "die_area_um2"
max = 19000000
