create_clock -name clk -period 889 [get_ports {clk}]
set_case_analysis 0 [get_ports {scan_en}]
# as the base top's constraints write it, which the ECO top must not
set_case_analysis 0 [get_pins {g_lane\[0\].u_lane/ret_cost[0]}]
