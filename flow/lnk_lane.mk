lnk_lane_TOP := lnk_lane
lnk_lane_RTL := rtl/lnk_lane.v rtl/lnk_lane_rx_front.v rtl/lnk_lane_prbs_check.v \
  rtl/lnk_lane_deskew.v rtl/lnk_lane_event_counter.v rtl/lnk_lane_tx_fifo.v \
  rtl/lnk_lane_tx_back.v rtl/lnk_lane_ring_node.v rtl/lnk_ring_stage.v \
  rtl/lnk_sync.v rtl/lnk_reset_sync.v
lnk_lane_BLACKBOX :=
lnk_lane_MACRO_LEFS :=
lnk_lane_MACRO_LIBS_SLOW :=
lnk_lane_MACRO_LIBS_FAST :=

# synthesis
lnk_lane_CLOCK_PERIOD := 941
lnk_lane_SYNTH_DONT_USE := *_ASAP7_75t_SL
lnk_lane_SYNTH_LIBS :=

# floorplan: 1:1.6, derived at 60% of the routed partition's 2,846 um2 of cells
lnk_lane_UTILIZATION := 0.60
lnk_lane_ASPECT_RATIO := 1.6
lnk_lane_CORE_WIDTH := 54.486
lnk_lane_CORE_HEIGHT := 87.210
lnk_lane_CORE_MARGIN := 1.08

# placement and routing
lnk_lane_REPAIR_ARGS :=
lnk_lane_PLACE_DENSITY := 0.68
lnk_lane_TOP_LAYER := M6

# scan chains: chain number and clock domain
lnk_lane_SCAN_CHAINS := 0 rx_clk 1 tx_clk 2 core_clk 3 ring_clk
lnk_lane_SCAN_STRIP_UM := 5

lnk_lane_SDC_FUNC := constraints/lnk_lane.func.sdc
lnk_lane_SDC_SHIFT := constraints/lnk_lane.shift.sdc
lnk_lane_SDC_FILES := $(lnk_lane_SDC_FUNC) $(lnk_lane_SDC_SHIFT) constraints/lnk_lane.common.sdc

# threads, pinned so that runs repeat
lnk_lane_THREADS := 4

# clock trees and routing
lnk_lane_CTS_ARGS :=
lnk_lane_HOLD_MARGIN := 15
# the ECO on the routed database: slew and capacitance repaired to 10% under
# the limits, since rerouted nets come out longer than the extraction they
# were repaired on; hold to 10 ps, a margin for the partition's paths as the
# top's flat timing reads them
lnk_lane_ECO_SLEW_MARGIN := 10
lnk_lane_ECO_HOLD_MARGIN := 10
lnk_lane_GDS_IN :=
