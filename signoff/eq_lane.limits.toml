# eq_lane: one of the four lane partitions of seward_eq
kind = "block"
kit = "ihp-sg13g2"
# planned size at NUM_MULT = 10, the floor of the multiplier schedule, as measured at RTL freeze
cells = 60000

[limits]
ir_drop_pct = 1.5

[timing]
max_slew_ns = 0.8

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"
