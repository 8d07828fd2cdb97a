# times in ps, capacitances in fF
set sdc_mode func
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func scan_shift}} {
  error "ibc_lane.sdc: unknown mode '$sdc_mode'"
}

# clock
set clock_period [dict get {func 889 scan_shift 10000} $sdc_mode]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macro has only a typical view, so it carries 10% instead of 5%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]

# mode
# scan_en selects the shift path of every scan flop and opens every clock gate, low in func and high in scan_shift
set_case_analysis [expr {$sdc_mode eq "scan_shift"}] [get_ports scan_en]

# boundary
# Timing views are written without the driving cell, which write_timing_model would count into every arc.
if {![info exists ::lane_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# broadcast inputs
# The top's tap register sits right above the north pins, so its clock to Q and pin wire take about
# 100 ps. The top gets 34% of the period, which leaves room for skew between the two trees.
set broadcast_inputs [get_ports {bc_* rst_n lane_id[*] scan_en}]
set_input_delay {*}$outside -max [expr {0.34 * $clock_period}] $broadcast_inputs
set_input_delay {*}$outside -min 0 $broadcast_inputs

# return outputs
# Each output crosses up to 450 um of OR-merged return trunk to the register at the top's centre,
# so the top gets 62% of the period and the lane's south registers drive their pins in the rest.
set return_outputs [get_ports {ret_*}]
set_output_delay {*}$outside -max [expr {0.62 * $clock_period}] $return_outputs
set_output_delay {*}$outside -min 0 $return_outputs

# scan chain ports
# A chain runs from one lane's east edge straight to the next lane's west edge, and each lane gets
# half of the period.
set chain_inputs [get_ports {scan_in[*]}]
set chain_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max [expr {0.5 * $clock_period}] $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs
set_output_delay {*}$outside -max [expr {0.5 * $clock_period}] $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs
