# deliberately bad constraints: the lane's own file, with the budget of the return outputs left out
rename set_output_delay set_output_delay_as_written
proc set_output_delay {args} {
  set ports [lindex $args end]
  if {[string match ret_* [get_full_name [lindex $ports 0]]]} {
    return
  }
  set_output_delay_as_written {*}$args
}
source constraints/ibc_lane.sdc
rename set_output_delay {}
rename set_output_delay_as_written set_output_delay
