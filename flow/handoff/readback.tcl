source [file dirname [info script]]/../common/kit.tcl

set level $::env(HANDOFF_LEVEL)

suppress_msg 1212
foreach file [kit_liberty_files slow] {
  read_liberty $file
}
if {$level eq "ibc_search"} {
  read_liberty $::env(HANDOFF_LANE_VIEWS)/ibc_lane_slow.lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
read_sdc $::env(HANDOFF_READ_SDC)
puts "readback: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
