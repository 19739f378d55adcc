# a 100 ps period and a weak clock driver on a heavy root net, so that
# setup, insertion, gate arrival and clock slew all fail
create_clock -name core_clk -period 100 [get_ports core_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports core_clk]
set_max_transition -clock_path 60 [get_clocks core_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_input_delay -clock core_clk 0 [get_ports {enable test_mode data_in}]
set_output_delay -clock core_clk 0 [get_ports data_out]
