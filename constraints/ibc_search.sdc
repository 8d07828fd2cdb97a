# times in ps, loads in fF
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func scan_shift}} {
  error "ibc_search.sdc: unknown mode $mode"
}

# core clock
if {$mode eq "func"} {
  create_clock -name clk -period 889 [get_ports clk]
} else {
  create_clock -name clk -period 10000 [get_ports clk]
}

# register clock, clk divided by two outside and phase-aligned with it
if {$mode eq "func"} {
  create_clock -name axi_clk -period 1778 [get_ports axi_clk]
} else {
  create_clock -name axi_clk -period 10000 [get_ports axi_clk]
}

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test mode
# scan_en only shifts the chains, so each mode holds it at its own value
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_case_analysis 1 [get_ports scan_en]
}

# constant lane outputs
# A cost is always even and below 2^20, so each lane ties bit 0 and bit 21 of both cost fields,
# and its timing view has no arc to them. They are held at 0 so that the return registers that
# take them are not left unconstrained.
set_case_analysis 0 [get_pins {g_lane*/ret_cost[0] g_lane*/ret_cost[21] g_lane*/ret_cost[23] g_lane*/ret_cost[44]}]

# port electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# candidates
set_input_delay {*}$outside -max 420 [get_ports {cand_valid cand_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cand_valid cand_data[*]}]
set_output_delay {*}$outside -max 355 [get_ports cand_ready]
set_output_delay {*}$outside -min 0 [get_ports cand_ready]

# original rows
set_input_delay {*}$outside -max 400 [get_ports {orig_valid orig_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {orig_valid orig_data[*]}]
set_output_delay {*}$outside -max 355 [get_ports orig_ready]
set_output_delay {*}$outside -min 0 [get_ports orig_ready]

# reconstruction writes
set_input_delay {*}$outside -max 445 [get_ports {recon_valid recon_addr[*] recon_strobe[*] recon_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {recon_valid recon_addr[*] recon_strobe[*] recon_data[*]}]
set_output_delay {*}$outside -max 355 [get_ports recon_ready]
set_output_delay {*}$outside -min 0 [get_ports recon_ready]

# results and prediction
set_input_delay {*}$outside -max 420 [get_ports {res_ready pred_ready}]
set_input_delay {*}$outside -min 0 [get_ports {res_ready pred_ready}]
set_output_delay {*}$outside -max 355 [get_ports {res_valid res_data[*] pred_valid pred_data[*] pred_last}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data[*] pred_valid pred_data[*] pred_last}]

# scan chains, on clk
# The tester gets 2 ns each way in shift. In functional mode scan_in is ignored and scan_out
# carries no data, so both keep only a nominal 100 ps budget.
if {$mode eq "scan_shift"} {
  set scan_input 2000
  set scan_output 2000
} else {
  set scan_input 100
  set scan_output 100
}
set_input_delay {*}$outside -max $scan_input [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_output [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# AXI4-Lite registers
set register_side [at_mean_arrival axi_clk]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$register_side -max 890 $axi_inputs
set_input_delay {*}$register_side -min 0 $axi_inputs
set_output_delay {*}$register_side -max 890 $axi_outputs
set_output_delay {*}$register_side -min 0 $axi_outputs

# asynchronous resets
# rst_n changes at any time and reaches only the first stage of its synchronizer,
# so its delay is bounded to one core cycle from the port instead of being timed
# against clk
set_max_delay -ignore_clock_latency 889 -from [get_ports rst_n]
# no hold relation exists between the asynchronous rst_n and either clock
set_false_path -hold -from [get_ports rst_n]
# axi_rst_n is synchronized inside and forces the AXI ready and valid outputs
# low combinationally, so its delay is bounded to one axi_clk cycle
set_max_delay -ignore_clock_latency 1778 -from [get_ports axi_rst_n]
# no hold relation exists between the asynchronous axi_rst_n and either clock
set_false_path -hold -from [get_ports axi_rst_n]
