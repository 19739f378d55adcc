create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name rx_clk0 -period 2560 [get_ports rx_clk0]
create_clock -name rx_clk1 -period 2560 [get_ports rx_clk1]
create_clock -name rx_clk2 -period 2560 [get_ports rx_clk2]
create_clock -name rx_clk3 -period 2560 [get_ports rx_clk3]
create_clock -name tx_clk -period 2560 [get_ports tx_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# functional mode: scan shift off, clock gates under their enables
set_case_analysis 0 [get_ports {scan_en test_mode}]

set serdes_load 2

source constraints/lnk_top.common.sdc

# the chains are only loaded and observed in the shift mode, where their ports
# are timed. The top's own chain 7 is stitched after global placement, so the
# synthesized netlist has no path from scan_in yet and the cut waits for it.
set chain_loads [get_pins -quiet -of_objects [get_nets -quiet {scan_in[7]}]]
if {[llength $chain_loads] > 0} {
  # scan_in feeds only scan inputs, which the functional mode never loads
  set_false_path -from [get_ports {scan_in[*]}]
}
# scan_out is observed only in the shift mode
set_false_path -to [get_ports {scan_out[*]}]
