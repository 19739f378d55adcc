create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name rx_clk -period 10000 [get_ports rx_clk]
create_clock -name tx_clk -period 10000 [get_ports tx_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# scan shift: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports {scan_en test_mode}]

source constraints/lnk_lane.common.sdc
