include = "signoff/lnk_top.limits.toml"
design = "design.json"

[files]
synth = "build/lnk_top/1_synth.v"
odb = "build/lnk_top/final.odb"
gds = "build/lnk_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lnk_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lnk_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "lnk_lane"
lef = "build/lnk_lane/lnk_lane.lef"
gds = "build/lnk_lane/final.gds"
lib = { slow = "build/lnk_lane/lnk_lane_slow.lib", typical = "build/lnk_lane/lnk_lane_typical.lib", fast = "build/lnk_lane/lnk_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped to scan flops after synthesis and appended to chains 5 and 6, or form chain 7"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst0_n", "rx_rst1_n", "rx_rst2_n", "rx_rst3_n", "tx_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset input is released through an lnk_reset_sync at every level that uses it"

# the locked budgets hold in the functional mode; shift keeps the same delays
[[timing.port]]
name = "serdes_*"
modes = ["shift"]
input_ns = [0.0, 1.02]
output_ns = [0.0, 1.02]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 4.0]
