source [file dirname [info script]]/../common/kit.tcl

read_liberty $::env(LANE_VIEWS)/ibc_lane_slow.lib
load_stage $::env(SEARCH_BUILD)/5_place.odb $::env(SEARCH_SDC)
set_wire_rc -clock -layer M5

set reports $::env(SEARCH_BUILD)/reports

# global route of the placed top, signals on M2 to M7
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 20 -allow_congestion -verbose

# timing on global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max > $reports/groute_wns.rpt
report_tns >> $reports/groute_wns.rpt
