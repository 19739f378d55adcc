# uncertainty
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks {rx_clk tx_clk}]
set_clock_uncertainty -setup 200 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk rx_clk tx_clk ring_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
# the partition's timing views are written without it, since
# write_timing_model would count the driver into every arc
if {![info exists ::env(SDC_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_load 2 [get_ports {serdes_tx_data[*]}]

source /opt/signoff/sdc.tcl

# serdes
set rx_outside [at_mean_arrival rx_clk]
set_input_delay {*}$rx_outside -max 1020 [get_ports {serdes_rx_data[*]}]
set_input_delay {*}$rx_outside -min 0 [get_ports {serdes_rx_data[*]}]

set tx_outside [at_mean_arrival tx_clk]
set_output_delay {*}$tx_outside -max 1020 [get_ports {serdes_tx_data[*]}]
set_output_delay {*}$tx_outside -min 0 [get_ports {serdes_tx_data[*]}]

# core side
# rx_pop, tx_block and tx_write leave registers of the top's restripe logic
# in the band north of the partition: 350 ps covers their clock-to-output,
# the wire down to the north edge and a margin, and the partition keeps
# 941 - 350 - 30 = 561 ps. rx_head_block, rx_head_count and tx_space feed
# the top's restripe mux and row-room check before its register, so the top
# gets 600 ps and the partition 941 - 600 - 30 = 311 ps from its output
# registers to the pins.
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 350 [get_ports {rx_pop tx_block[*] tx_write}]
set_input_delay {*}$core_outside -min 0 [get_ports {rx_pop tx_block[*] tx_write}]
set_output_delay {*}$core_outside -max 600 [get_ports {rx_head_block[*] rx_head_count[*] tx_space[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {rx_head_block[*] rx_head_count[*] tx_space[*]}]

# lane_enable is sampled only by an rx_clk synchronizer, and rx_locked and
# rx_pending only by core_clk synchronizers in the top. The 941 ps crossing
# bound is split as 641 ps in the top, for the wire from or to the link
# controller at the north center, and 300 ps inside the partition.
set_input_delay {*}$core_outside -max 641 [get_ports lane_enable]
set_input_delay {*}$core_outside -min 0 [get_ports lane_enable]
set_output_delay {*}$rx_outside -max 0 [get_ports {rx_locked rx_pending}]
set_output_delay {*}$rx_outside -min 0 [get_ports {rx_locked rx_pending}]
# the partition's 300 ps share of the crossing bound, with no hold check
set_max_delay -ignore_clock_latency 300 -to [get_ports {rx_locked rx_pending}]
set_false_path -hold -to [get_ports {rx_locked rx_pending}]

# ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4500 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_outside -max 4500 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# scan chains, one clock each
set scan_clocks {rx_clk tx_clk core_clk ring_clk}
for {set chain 0} {$chain < 4} {incr chain} {
  set scan_outside [at_mean_arrival [lindex $scan_clocks $chain]]
  set_input_delay {*}$scan_outside -max 4000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$scan_outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$scan_outside -max 4000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$scan_outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# resets
# each reset only clears its own reset synchronizer, whose release is
# synchronized, so the raw input is asynchronous and gets the crossing bound
set_max_delay -ignore_clock_latency 941 -from [get_ports {core_rst_n rx_rst_n tx_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n tx_rst_n ring_rst_n}]

# clock crossings
# the four clocks are asynchronous, so hold between them is meaningless and
# every crossing is bounded by one core_clk period instead

# rx to core: deskew write pointer in Gray code and the entries it qualifies
set_max_delay -ignore_clock_latency 941 -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# core to rx: deskew read pointer in Gray code, core reset and discard handshake
set_max_delay -ignore_clock_latency 941 -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# core to tx: transmit FIFO write pointer in Gray code and the entries it qualifies
set_max_delay -ignore_clock_latency 941 -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]

# tx to core: transmit FIFO read pointer in Gray code and the tx reset level
set_max_delay -ignore_clock_latency 941 -from [get_clocks tx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

# rx to ring: lock status and Gray-coded event counters for the ring node
set_max_delay -ignore_clock_latency 941 -from [get_clocks rx_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks ring_clk]

# ring to rx: PRBS checker enable, a static control level
set_max_delay -ignore_clock_latency 941 -from [get_clocks ring_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks rx_clk]

# ring to tx: PRBS generator enable, a static control level
set_max_delay -ignore_clock_latency 941 -from [get_clocks ring_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks tx_clk]
