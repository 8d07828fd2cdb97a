source [file dirname [info script]]/../common/kit.tcl

read_liberty $::env(LANE_VIEWS)/ibc_lane_slow.lib
load_stage $::env(SEARCH_BUILD)/5_place.odb $::env(SEARCH_SDC)
set_wire_rc -clock -layer M5

set reports $::env(SEARCH_BUILD)/reports

# global route of the placed top, signals on M2 to M7
# With M7 as its top layer, the router counts M7 over the lanes as blocked, since their abstract
# obstructs M6, and squeezes every crossing between the bands into the lane gaps. M8 is given to
# the router with no capacity at all, which leaves M7 over the lanes open (with about half its
# tracks counted) and keeps every signal on M7 or below.
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2-M6 0.15
# M7 carries only the crossings between the bands, over the lanes, and keeps all its tracks.
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M8 1.0
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 20 -allow_congestion -verbose

# timing on global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max > $reports/groute_wns.rpt
report_tns >> $reports/groute_wns.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew input_pins} \
  -digits 1 > $reports/groute_setup.rpt
