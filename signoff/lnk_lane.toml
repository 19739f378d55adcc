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

[[crossing]]
scheme = "synchroniser"
from = ["header_error_gray", "lock_loss_gray", "prbs_error_gray", "skip_gray", "prbs_in_step", "rx_locked"]
reason = "the lane's rx_clk counters cross to the ring node in Gray code, and its lock and PRBS status as levels, each through an lnk_sync"

[[crossing]]
scheme = "synchroniser"
from = ["lane_control[1]", "u_tx_control.d[0]"]
reason = "LANE_CONTROL bits are static levels from the ring node, synchronized into rx_clk and tx_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_deskew.read_gray", "u_deskew.u_write_pointer_core.d", "u_deskew.u_discard_ack_rx.d[0]", "u_deskew.u_discard_request_core.d[0]"]
reason = "deskew buffer pointers in Gray code and the discard request and acknowledge levels, each through an lnk_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.read_gray", "u_tx_fifo.u_write_pointer_tx.d"]
reason = "transmit FIFO pointers in Gray code, each through an lnk_sync"

[[crossing]]
scheme = "reset"
from = ["u_deskew.u_core_reset_rx.d[0]", "u_tx_fifo.u_core_reset_echo.d[0]", "u_tx_fifo.u_tx_reset_core.d[0]"]
reason = "a domain's reset level, carried into the other domain of a FIFO through an lnk_sync to flush that side"

[[crossing]]
scheme = "qualified"
from = ["u_deskew.storage"]
reason = "deskew entries are read in core_clk only behind the synchronized Gray write pointer, so a word is stable before it is read"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.storage"]
reason = "transmit FIFO words are read in tx_clk only behind the synchronized Gray write pointer, so a word is stable before it is read"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no clock gate of its own; test_mode is a port so that the top's chains and modes are uniform, and its gates sit in the top"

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
