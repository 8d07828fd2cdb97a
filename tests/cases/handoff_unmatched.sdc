create_clock -name clk -period 889 [get_ports {clk}]
set_input_delay 302 -clock [get_clocks {clk}] [get_ports {bc_cmd}]
# the lane has no port bc_data[0] in this netlist
set_input_delay 302 -clock [get_clocks {clk}] [get_ports {bc_data[0]}]
set_output_delay 551 -clock [get_clocks {clk}] [get_ports {ret_cost}]
