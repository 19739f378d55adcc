# read after a mode's constraints for flat timing of the top with its
# partitions as netlists; the top's own run times the partitions by their
# views, which hide these paths, so the top's constraints leave them out

# crossings inside the partitions, bounded as the partition's constraints bound them
set rx_clocks [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
set_max_delay -ignore_clock_latency 941 -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_max_delay -ignore_clock_latency 941 -from [get_clocks tx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 941 -from $rx_clocks -to [get_clocks ring_clk]
set_false_path -hold -from $rx_clocks -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 941 -from [get_clocks ring_clk] -to $rx_clocks
set_false_path -hold -from [get_clocks ring_clk] -to $rx_clocks
set_max_delay -ignore_clock_latency 941 -from [get_clocks ring_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks tx_clk]

# in the shift mode the kit's clock gate, with its test enable held at 1,
# passes no edge in OpenSTA, so test_mode is left free there and the gates
# pass the clock as enabled gates do
if {[get_clocks core_clk] ne "" && [get_property [get_clocks core_clk] period] > 941} {
  unset_case_analysis [get_ports test_mode]
}
