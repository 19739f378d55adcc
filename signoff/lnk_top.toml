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

# the partitions' own synchronizers are inside their views, which this level
# does not see; the partition's sign-off checks them as synchroniser and reset
[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst0_n", "rx_rst1_n", "rx_rst2_n", "rx_rst3_n", "tx_rst_n", "ring_rst_n"]
to = ["u_lane*.core_rst_n", "u_lane*.rx_rst_n", "u_lane*.tx_rst_n", "u_lane*.ring_rst_n"]
reason = "each reset pin of a partition ends on an lnk_reset_sync inside it"

[[crossing]]
scheme = "other"
from = ["lane_enable"]
to = ["u_lane*.lane_enable"]
reason = "lane_enable leaves a core_clk register and is sampled inside each partition only by an rx_clk lnk_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "the core and ring resets are released through an lnk_reset_sync in the top too; the rx and tx resets reach only the partitions"

[[crossing]]
scheme = "synchroniser"
from = ["tx_rst_n"]
to = ["u_tx_reset_core.stage1"]
reason = "the transmit restripe's room check reads tx_rst_n as a level through the top's own lnk_sync on the ungated core_clk (u_tx_reset_core; Chaffinch-LNK interface, Ports of lnk_lane, on tx_space at a transmit reset); it resets no flop of the top"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.rx_locked", "u_lane*.rx_pending"]
reason = "each lane's rx_clk lock and pending levels enter the link controller through an lnk_sync"

[[crossing]]
scheme = "synchroniser"
from = ["ring_access_toggle", "ring_lane_allow", "ring_retrain_toggle", "snap_request", "u_ring.u_ack_sync.d[0]"]
reason = "the ring node's access and retrain toggles and lane_allow levels enter core_clk, and the snapshot request and acknowledge cross each way, each through an lnk_sync"

[[crossing]]
scheme = "qualified"
from = ["snap_rewind_count", "snap_retrain_count", "snap_nak_count", "snap_status", "snap_crc_error_count"]
reason = "the snapshot registers are held from the request until the ring node has taken them on the synchronized acknowledge"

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
