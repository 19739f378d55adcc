create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name rx_clk0 -period 10000 [get_ports rx_clk0]
create_clock -name rx_clk1 -period 10000 [get_ports rx_clk1]
create_clock -name rx_clk2 -period 10000 [get_ports rx_clk2]
create_clock -name rx_clk3 -period 10000 [get_ports rx_clk3]
create_clock -name tx_clk -period 10000 [get_ports tx_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# scan shift: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports {scan_en test_mode}]

# the top's limits ask at least 4 fF on every port outside the functional mode
set serdes_load 4

source constraints/lnk_top.common.sdc
