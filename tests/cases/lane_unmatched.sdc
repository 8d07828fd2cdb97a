# deliberately bad constraints: a budget on ports that the lane does not have
source constraints/ibc_lane.sdc
set_input_delay -clock clk -max 100 [get_ports bc_command*]
