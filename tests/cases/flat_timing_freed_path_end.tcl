# A path end from find_timing_paths is freed by the next query that updates arrivals (worst_slack,
# an arrival or slack property, report_checks), and using it after that ends sta with SIGSEGV. The
# clean summary is printed first, so only the exit status can tell that the session crashed.
source [file dirname [info script]]/../../flow/common/kit.tcl
read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_verilog [file dirname [info script]]/flat_timing_one_flop.v
link_design one_flop
create_clock -name clk -period 889 [get_ports clk]
set_input_delay -clock clk 0 [get_ports d]

puts "flat_timing func slow: 0 failed"
set end [lindex [find_timing_paths] 0]
worst_slack -max
puts [get_property $end slack]
