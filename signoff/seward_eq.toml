include = "signoff/seward_eq.limits.toml"
design = "design.json"
# drc and lvs read the whole die, or the top's own layout once each lane's own run has passed them
patience = 3

[vars]
lane_views = "build/eq_lane/views"

[[mode]]
name = "func"
sdc = ["constraints/seward_eq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/seward_eq_shift.sdc"]

[files]
synth = "build/seward_eq/1_synth.v"
odb = "build/seward_eq/6_final.odb"
gds = "build/seward_eq/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The kit's extra rules are left out at the top, as at a release of over 10,000 cells: on the
# top's own layout, with the lanes left empty, they had not ended after over two hours (band DRC
# on run seward_eq 9). Each lane runs them in its own sign-off.
[decks]
extra_rules = false

[[macro]]
name = "eq_lane"
lef = "$lane_views/eq_lane.lef"
gds = "build/eq_lane/6_final.gds"
lib = { slow = "$lane_views/eq_lane_slow.lib", typical = "$lane_views/eq_lane_typ.lib", fast = "$lane_views/eq_lane_fast.lib" }

# scan ports get no functional budget, because the func SDC cuts their setup paths (scan_en low keeps
# every scan flop on its functional input, and nothing samples scan_out), so the shift mode's is their own
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 15

# the tester gives every port a quarter of the 40 ns shift period
[[timing.port]]
name = ["fft_*", "llr_*", "ahb_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 15

# the fabric releases hresetn synchronously to hclk, with the bus's timing
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["clk", "hclk", "rst_n", "hresetn", "zc_in", "scan_en", "test_mode"]
driver = "sg13g2_buf_2"

[[allow]]
what = "unread_input"
names = ["ahb_burst[0]", "ahb_burst[1]", "ahb_burst[2]", "ahb_prot[0]", "ahb_prot[1]", "ahb_prot[2]", "ahb_prot[3]", "ahb_trans[0]"]
reason = "the slave takes bursts as single transfers and ignores the protection bits, and only ahb_trans[1] tells a transfer (NONSEQ, SEQ) from IDLE and BUSY, which both get a zero-wait OKAY, as the interface chapter states"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chain stitching are added after synthesis, and scan_en low keeps every flop on its functional input"

# the func SDC cuts the scan inputs' setup paths, so they count as asynchronous there
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "in functional mode scan_en is held low, so each lane's scan input reaches only scan multiplexers held on their functional inputs; the tester drives scan_in only in shift mode, which times it with the shift budget"

[[crossing]]
scheme = "synchroniser"
from = ["zc_in"]
reason = "comparator output with no clock, taken by a two-stage synchronizer ahead of the glitch filter"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the core's two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.u_*_tx.req*", "u_cdc.u_*_rx.ack*", "u_cdc.request_core*"]
reason = "request and acknowledge of each four-phase handshake, a single register into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.running*", "u_control.configured*", "u_cdc.core_up*"]
reason = "core state flags read by the fabric, each a single register into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_*", "u_cdc.response_*", "u_cdc.snap_held*"]
reason = "data held stable in the sender under a four-phase handshake and copied once the synchronized request or acknowledge enables the receiver"

# the supply enters at both ends of every TopMetal2 strap, on the die's west and east edges;
# the points are listed by scripts/strap_ends.py from the top's grid on the present die
[power]
sources.VDD = [["TopMetal2", 5.0, 75.12], ["TopMetal2", 6163.96, 75.12], ["TopMetal2", 5.0, 155.12], ["TopMetal2", 6163.96, 155.12], ["TopMetal2", 5.0, 235.12], ["TopMetal2", 6163.96, 235.12], ["TopMetal2", 5.0, 315.12], ["TopMetal2", 6163.96, 315.12], ["TopMetal2", 5.0, 395.12], ["TopMetal2", 6163.96, 395.12], ["TopMetal2", 5.0, 475.12], ["TopMetal2", 6163.96, 475.12], ["TopMetal2", 5.0, 555.12], ["TopMetal2", 6163.96, 555.12], ["TopMetal2", 5.0, 635.12], ["TopMetal2", 6163.96, 635.12], ["TopMetal2", 5.0, 715.12], ["TopMetal2", 6163.96, 715.12], ["TopMetal2", 5.0, 795.12], ["TopMetal2", 6163.96, 795.12], ["TopMetal2", 5.0, 875.12], ["TopMetal2", 6163.96, 875.12], ["TopMetal2", 5.0, 955.12], ["TopMetal2", 6163.96, 955.12], ["TopMetal2", 5.0, 1035.12], ["TopMetal2", 6163.96, 1035.12], ["TopMetal2", 5.0, 1115.12], ["TopMetal2", 6163.96, 1115.12], ["TopMetal2", 5.0, 1195.12], ["TopMetal2", 6163.96, 1195.12], ["TopMetal2", 5.0, 1275.12], ["TopMetal2", 6163.96, 1275.12], ["TopMetal2", 5.0, 1355.12], ["TopMetal2", 6163.96, 1355.12], ["TopMetal2", 5.0, 1435.12], ["TopMetal2", 6163.96, 1435.12], ["TopMetal2", 5.0, 1515.12], ["TopMetal2", 6163.96, 1515.12], ["TopMetal2", 5.0, 1595.12], ["TopMetal2", 6163.96, 1595.12], ["TopMetal2", 5.0, 1675.12], ["TopMetal2", 6163.96, 1675.12], ["TopMetal2", 5.0, 1755.12], ["TopMetal2", 6163.96, 1755.12], ["TopMetal2", 5.0, 1835.12], ["TopMetal2", 6163.96, 1835.12], ["TopMetal2", 5.0, 1915.12], ["TopMetal2", 6163.96, 1915.12], ["TopMetal2", 5.0, 1995.12], ["TopMetal2", 6163.96, 1995.12], ["TopMetal2", 5.0, 2075.12], ["TopMetal2", 6163.96, 2075.12], ["TopMetal2", 5.0, 2155.12], ["TopMetal2", 6163.96, 2155.12], ["TopMetal2", 5.0, 2235.12], ["TopMetal2", 6163.96, 2235.12], ["TopMetal2", 5.0, 2315.12], ["TopMetal2", 6163.96, 2315.12], ["TopMetal2", 5.0, 2395.12], ["TopMetal2", 6163.96, 2395.12], ["TopMetal2", 5.0, 2475.12], ["TopMetal2", 6163.96, 2475.12], ["TopMetal2", 5.0, 2555.12], ["TopMetal2", 6163.96, 2555.12], ["TopMetal2", 5.0, 2635.12], ["TopMetal2", 6163.96, 2635.12], ["TopMetal2", 5.0, 2715.12], ["TopMetal2", 6163.96, 2715.12], ["TopMetal2", 5.0, 2795.12], ["TopMetal2", 6163.96, 2795.12], ["TopMetal2", 5.0, 2875.12], ["TopMetal2", 6163.96, 2875.12], ["TopMetal2", 5.0, 2955.12], ["TopMetal2", 6163.96, 2955.12], ["TopMetal2", 5.0, 3035.12], ["TopMetal2", 6163.96, 3035.12]]
sources.VSS = [["TopMetal2", 5.0, 35.12], ["TopMetal2", 6163.96, 35.12], ["TopMetal2", 5.0, 115.12], ["TopMetal2", 6163.96, 115.12], ["TopMetal2", 5.0, 195.12], ["TopMetal2", 6163.96, 195.12], ["TopMetal2", 5.0, 275.12], ["TopMetal2", 6163.96, 275.12], ["TopMetal2", 5.0, 355.12], ["TopMetal2", 6163.96, 355.12], ["TopMetal2", 5.0, 435.12], ["TopMetal2", 6163.96, 435.12], ["TopMetal2", 5.0, 515.12], ["TopMetal2", 6163.96, 515.12], ["TopMetal2", 5.0, 595.12], ["TopMetal2", 6163.96, 595.12], ["TopMetal2", 5.0, 675.12], ["TopMetal2", 6163.96, 675.12], ["TopMetal2", 5.0, 755.12], ["TopMetal2", 6163.96, 755.12], ["TopMetal2", 5.0, 835.12], ["TopMetal2", 6163.96, 835.12], ["TopMetal2", 5.0, 915.12], ["TopMetal2", 6163.96, 915.12], ["TopMetal2", 5.0, 995.12], ["TopMetal2", 6163.96, 995.12], ["TopMetal2", 5.0, 1075.12], ["TopMetal2", 6163.96, 1075.12], ["TopMetal2", 5.0, 1155.12], ["TopMetal2", 6163.96, 1155.12], ["TopMetal2", 5.0, 1235.12], ["TopMetal2", 6163.96, 1235.12], ["TopMetal2", 5.0, 1315.12], ["TopMetal2", 6163.96, 1315.12], ["TopMetal2", 5.0, 1395.12], ["TopMetal2", 6163.96, 1395.12], ["TopMetal2", 5.0, 1475.12], ["TopMetal2", 6163.96, 1475.12], ["TopMetal2", 5.0, 1555.12], ["TopMetal2", 6163.96, 1555.12], ["TopMetal2", 5.0, 1635.12], ["TopMetal2", 6163.96, 1635.12], ["TopMetal2", 5.0, 1715.12], ["TopMetal2", 6163.96, 1715.12], ["TopMetal2", 5.0, 1795.12], ["TopMetal2", 6163.96, 1795.12], ["TopMetal2", 5.0, 1875.12], ["TopMetal2", 6163.96, 1875.12], ["TopMetal2", 5.0, 1955.12], ["TopMetal2", 6163.96, 1955.12], ["TopMetal2", 5.0, 2035.12], ["TopMetal2", 6163.96, 2035.12], ["TopMetal2", 5.0, 2115.12], ["TopMetal2", 6163.96, 2115.12], ["TopMetal2", 5.0, 2195.12], ["TopMetal2", 6163.96, 2195.12], ["TopMetal2", 5.0, 2275.12], ["TopMetal2", 6163.96, 2275.12], ["TopMetal2", 5.0, 2355.12], ["TopMetal2", 6163.96, 2355.12], ["TopMetal2", 5.0, 2435.12], ["TopMetal2", 6163.96, 2435.12], ["TopMetal2", 5.0, 2515.12], ["TopMetal2", 6163.96, 2515.12], ["TopMetal2", 5.0, 2595.12], ["TopMetal2", 6163.96, 2595.12], ["TopMetal2", 5.0, 2675.12], ["TopMetal2", 6163.96, 2675.12], ["TopMetal2", 5.0, 2755.12], ["TopMetal2", 6163.96, 2755.12], ["TopMetal2", 5.0, 2835.12], ["TopMetal2", 6163.96, 2835.12], ["TopMetal2", 5.0, 2915.12], ["TopMetal2", 6163.96, 2915.12], ["TopMetal2", 5.0, 2995.12], ["TopMetal2", 6163.96, 2995.12]]
