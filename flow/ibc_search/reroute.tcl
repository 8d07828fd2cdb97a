source [file dirname [info script]]/../common/kit.tcl
source [file dirname [info script]]/../ibc_lane/timing.tcl

set ::clock_tree_built 1
read_db $::env(SEARCH_INPUT)
read_kit_liberty {slow fast}
foreach corner {slow fast} {
  read_liberty -corner $corner $::env(LANE_VIEWS)/ibc_lane_$corner.lib
}
read_sdc $::env(SEARCH_SDC)
source $kit_dir/setRC.tcl
set reports $::env(SEARCH_REPORTS)

# global route settings as in the stage before
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M8 1.0
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB*xp67_ASAP7*}
set_wire_rc -clock -layer M5
unset_case_analysis [get_ports scan_en]

# repair on the global route
# The repair before global route sees straight wires, and some nets come out of the router far
# longer. The repair runs again on the parasitics of the routes that the stage before wrote, and
# the top is routed globally again from scratch. Inside the session of a global route the repair
# did not finish its first pass in 15 minutes, since every changed net went back to the router,
# so it runs here in a session of its own.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10 -skip_pin_swap
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
detailed_placement
check_placement -verbose
global_connect

global_route -congestion_report_file $reports/7_reroute_congestion.rpt \
  -congestion_iterations $::env(SEARCH_CONGESTION_ITERATIONS) -allow_congestion -resistance_aware -verbose
check_antennas -report_file $reports/7_reroute_antennas.rpt

# reports in the functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_corners rerouted
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/7_reroute_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/7_reroute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_reroute_electrical.rpt
report_design_area
check_setup -verbose > $reports/7_reroute_check_setup.rpt
set stream [open $reports/7_reroute_check_setup.rpt]
puts "reroute: check_setup lists [regexp -all -line {^  \S} [read $stream]] items"
close $stream

write_db $::env(SEARCH_DB)
