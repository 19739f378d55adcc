include = "signoff/lnk_lane.limits.toml"
design = "designs/lnk_lane.json"

[files]
synth = "build/lnk_lane/1_synth.v"
odb = "build/lnk_lane/final.odb"
gds = "build/lnk_lane/final.gds"

# the bench runs the partition inside the whole top, whose VL buffers need the SRAM's model
[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/lnk_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lnk_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched by location after global placement; the rtl ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "tx_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset input is released through its own lnk_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["lane_enable"]
reason = "lane_enable comes from the top's core_clk register and is sampled only by an rx_clk lnk_sync"

# port budgets of the partition, derived in its constraints from the top's
[[timing.port]]
name = "serdes_rx_data*"
modes = ["func", "shift"]
input_ns = [0.0, 1.02]

[[timing.port]]
name = "serdes_tx_data*"
modes = ["func", "shift"]
output_ns = [0.0, 1.02]
load_ff = 2.0

[[timing.port]]
name = "rx_pop"
modes = ["func", "shift"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "tx_block*"
modes = ["func", "shift"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "tx_write"
modes = ["func", "shift"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "lane_enable"
modes = ["func", "shift"]
input_ns = [0.0, 0.641]

[[timing.port]]
name = "rx_head_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "tx_space*"
modes = ["func", "shift"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "rx_locked"
modes = ["func", "shift"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "rx_pending"
modes = ["func", "shift"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
