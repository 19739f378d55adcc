create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name rx_clk -period 2560 [get_ports rx_clk]
create_clock -name tx_clk -period 2560 [get_ports tx_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# functional mode: scan shift off, clock gates under their enables
set_case_analysis 0 [get_ports {scan_en test_mode}]

source constraints/lnk_lane.common.sdc

# the chains are only loaded and observed in the shift mode, where their ports are timed
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
