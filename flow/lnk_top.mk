lnk_top_TOP := lnk_top
lnk_top_RTL := $(filter-out rtl/lnk_lane%.v,$(wildcard rtl/*.v))
lnk_top_BLACKBOX := rtl/lnk_lane.v
# the partition's views of its routed pass, with its built clock trees, serve
# every stage of the top; views written before the partition's clock tree
# time its core_clk as one unbuffered net and overstate every path across its
# pins by about 240 ps (runs: lnk_top third placement)
lnk_top_MACRO_LEFS := $(SRAM_LEF) build/lnk_lane/lnk_lane.lef
lnk_top_MACRO_LIBS_SLOW := $(SRAM_LIB) build/lnk_lane/lnk_lane_slow.lib
lnk_top_MACRO_LIBS_FAST := $(SRAM_LIB) build/lnk_lane/lnk_lane_fast.lib
lnk_top_FINAL_MACRO_LEFS := $(lnk_top_MACRO_LEFS)
lnk_top_FINAL_MACRO_LIBS_SLOW := $(lnk_top_MACRO_LIBS_SLOW)
lnk_top_FINAL_MACRO_LIBS_FAST := $(lnk_top_MACRO_LIBS_FAST)

# synthesis
lnk_top_CLOCK_PERIOD := 941
lnk_top_SYNTH_DONT_USE := *_ASAP7_75t_SL
lnk_top_SYNTH_LIBS := $(SRAM_LIB)

# floorplan: a 484 x 220 um die (2.2:1), set by the row of partitions along
# the south edge and the nine SRAM groups along the north
lnk_top_UTILIZATION := 0.60
lnk_top_ASPECT_RATIO := 0.4545
lnk_top_CORE_WIDTH := 481.84
lnk_top_CORE_HEIGHT := 217.84
lnk_top_CORE_MARGIN := 1.08

# placement and routing
# restripe seeds the transmit restripe's flops over the partitions before
# global placement (route-8: make top-place lnk_top_PLACE_SEEDS=restripe),
# which is off; receive seeds the receive restripe's 30 control flops over
# the middle of the partitions' receive pins, since its drain select, left
# to the placer, stood west of lane 0 and lane 2's paths into it missed
# setup by 30.1 ps after the second ECO round (record second ECO round);
# rows seeds the receive restripe's row buffer above the control, since with
# the control alone the drain select's next state stayed beside the row
# buffer in the west (record receive restripe placement). The seeds are off
# since the RTL of the link repairs: seeded with receive rows, its first
# global route ended with 60 overflows in the south strip after 50
# congestion iterations, where the same netlist unseeded routed without
# overflow (record link repairs)
lnk_top_PLACE_SEEDS :=
# setup repair works on every failing endpoint; with only the worst one
# repaired, global route left 395 endpoints failing on the third pass, and
# the hold repair and reroute after it exposed them again
lnk_top_REPAIR_ARGS := -repair_tns 100
lnk_top_PLACE_DENSITY := 0.60
lnk_top_TOP_LAYER := M7

# scan chains: chain number and clock domain; 0 to 4 lie inside the partitions only
lnk_top_SCAN_CHAINS := 5 ring_clk 6 core_clk 7 gated:core_clk
lnk_top_SCAN_STRIP_UM := 20
# chain 6 passes the four partitions' core_clk chains (692 flops each) before
# the top's own flops; the two core_clk chains are evened out after the tree
lnk_top_SCAN_AHEAD := 6 2768

lnk_top_SDC_FUNC := constraints/lnk_top.func.sdc
lnk_top_SDC_SHIFT := constraints/lnk_top.shift.sdc
lnk_top_SDC_FILES := $(lnk_top_SDC_FUNC) $(lnk_top_SDC_SHIFT) constraints/lnk_top.common.sdc

# threads, pinned so that runs repeat; placement runs on four, the count of
# the recorded placement on the frozen RTL (runs: lnk_top fifth placement)
lnk_top_THREADS := 8
lnk_top_PLACE_THREADS := 4
# detailed routing and the ECO on fourteen of the machine's fifteen cores
# (route-4 took 1 h 56 min on ten, with the machine oversubscribed)
lnk_top_ROUTE_THREADS := 14

# clock trees and routing
# the trees in SLVT: the VL buffer region's ten buffer levels in LVT took
# 510 ps to its median sink on the third pass
lnk_top_CTS_ARGS := -root_buf BUFx12_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
lnk_top_HOLD_MARGIN := 15
# the ECO on the routed database: slew and capacitance 10% under the limits
# and hold with 10 ps to spare. No setup repair: the repair tool times the
# nets that it touches without wires at that step (EST-0027), so route-5's
# ECO read +0.2 ps after its setup repair while the extracted result stayed
# at -71.5 ps (-71.9 before it); setup is mended by the top's useful-skew
# edits instead (flow/lnk_top.eco.tcl)
lnk_top_ECO_SLEW_MARGIN := 10
lnk_top_ECO_HOLD_MARGIN := 10
lnk_top_ECO_SETUP_MARGIN :=
# the nets of cells within 0.5 um of a changed cell are routed again too:
# route-5's first ECO stopped with DRT-1231 at an untouched scan enable pin
lnk_top_ECO_NEIGHBOUR_UM := 0.5
# after the ECO, every cell on a path within 10 ps of missing setup, and every
# driver of a pin over its slew limit, takes its SLVT twin, unless an output
# has under 10 ps of hold slack (the clean build's routed top: 3.87% of its
# cells in SLVT against a limit of 25%)
lnk_top_VT_SETUP_MARGIN := 10
lnk_top_VT_HOLD_GUARD := 10
lnk_top_VT_TRUNK_CHAINS := gate_lane0 gate_lane1 gate_lane2 gate_lane3
lnk_top_GDS_IN := build/lnk_lane/final.gds
