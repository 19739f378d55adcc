set rx_clocks [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]

# uncertainty
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk}]
set_clock_uncertainty -setup 200 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation; the SRAM has only a typical view, so it takes twice the margin
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# drivers and loads
# the partition's timing views are written without it, since
# write_timing_model would count the driver into every arc
if {![info exists ::env(SDC_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# clock-path slew, derived in the plan from the typical corner's 60 ps
set_max_transition -clock_path 70 [all_clocks]
set_load $serdes_load [get_ports {serdes_tx*_data[*]}]
set_load 6 [get_ports {s_axis_tready m_axis_*}]

source /opt/signoff/sdc.tcl

# serdes, each receive lane on its own recovered clock
for {set lane 0} {$lane < 4} {incr lane} {
  set rx_outside [at_mean_arrival rx_clk$lane]
  set_input_delay {*}$rx_outside -max 1020 [get_ports "serdes_rx${lane}_data\[*\]"]
  set_input_delay {*}$rx_outside -min 0 [get_ports "serdes_rx${lane}_data\[*\]"]
}
set tx_outside [at_mean_arrival tx_clk]
set_output_delay {*}$tx_outside -max 1020 [get_ports {serdes_tx*_data[*]}]
set_output_delay {*}$tx_outside -min 0 [get_ports {serdes_tx*_data[*]}]

# host, AXI4-Stream from and to the DMA engine across the die
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 470 [get_ports {s_axis_tdata[*] s_axis_tdest[*] s_axis_tlast s_axis_tvalid m_axis_tready}]
set_input_delay {*}$core_outside -min 0 [get_ports {s_axis_tdata[*] s_axis_tdest[*] s_axis_tlast s_axis_tvalid m_axis_tready}]
set_output_delay {*}$core_outside -max 470 [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tdest[*] m_axis_tlast m_axis_tuser[*] m_axis_tvalid}]
set_output_delay {*}$core_outside -min 0 [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tdest[*] m_axis_tlast m_axis_tuser[*] m_axis_tvalid}]

# ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4500 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_outside -max 4500 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# scan chains, one clock each: 0 to 3 per lane, then tx, ring and two of core_clk
set scan_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk ring_clk core_clk core_clk}
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_outside [at_mean_arrival [lindex $scan_clocks $chain]]
  set_input_delay {*}$scan_outside -max 4000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$scan_outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$scan_outside -max 4000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$scan_outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# resets
# every reset input ends on reset synchronizers, here or in the partitions,
# whose release is synchronized, so the raw input gets the crossing bound
set_max_delay -ignore_clock_latency 941 -from [get_ports {core_rst_n rx_rst*_n tx_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst*_n tx_rst_n ring_rst_n}]

# clock crossings
# the clocks are asynchronous, so hold between them is meaningless and
# every crossing is bounded by one core_clk period instead

# rx to core: each lane's rx_locked and rx_pending into the link controller's lnk_sync
set_max_delay -ignore_clock_latency 941 -from $rx_clocks -to [get_clocks core_clk]
set_false_path -hold -from $rx_clocks -to [get_clocks core_clk]

# core to rx: lane_enable from the link controller into each lane's rx_clk lnk_sync
set_max_delay -ignore_clock_latency 941 -from [get_clocks core_clk] -to $rx_clocks
set_false_path -hold -from [get_clocks core_clk] -to $rx_clocks

# core to ring: snapshot request and counters held under it, read by the top's ring node
set_max_delay -ignore_clock_latency 941 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# ring to core: lane_allow levels, retrain and access toggles, snapshot acknowledge
set_max_delay -ignore_clock_latency 941 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
