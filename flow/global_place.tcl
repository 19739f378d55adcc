source flow/common.tcl

load_stage $build_dir/5_pdn.odb

# a buffer at every port, so that no port meets logic directly; the scan
# controls are freed first, since buffer_ports skips ports under case analysis
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
set_case_analysis 0 [get_ports {scan_en test_mode}]

set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

# chains follow the placement, so they are stitched here; the few cells
# that close them are dropped at their last flop and legalized later.
# The timer keeps stale pins after these edits, so repair waits for the
# next stage, which reads the database afresh.
source flow/scan_stitch.tcl
global_connect

save_stage 6_global_place
