source [file dirname [info script]]/../common/kit.tcl
source [file dirname [info script]]/grid.tcl
source [file dirname [info script]]/timing.tcl

set ::clock_tree_built 1
load_stage $::env(LANE_INPUT) $::env(LANE_SDC) {slow fast}
set reports $::env(LANE_REPORTS)

set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}
unset_dont_use {HB*xp67_ASAP7*}

# As at placement, scan_en is free here so that the shift paths get hold repair.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# global route
global_route -congestion_report_file $reports/7_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners routed

# repair on the routes
# The first routed lane kept 22 to 42 pins over the 320 ps slew limit after extraction, where the
# global-route estimate had read them clear, so slew and capacitance are repaired with 20% margin.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20

# The final cost add keeps 90 ps of setup slack for the flipped-orientation term, as at placement.
set final_cost [get_pins u_cost.cost_field*/D]
set_max_delay [expr {[get_property [get_clocks clk] period] - 90}] -to $final_cost
# Pin swapping changes the function of some registers, as at placement, so it is left out.
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_pin_swap
unset_path_exceptions -to $final_cost
# Extraction read macro input hold about 9 ps worse than the routing estimate, so hold is repaired
# to 20 ps here, which leaves the lane the 4 to 6 ps that flat timing at the top takes from it.
repair_timing -hold -hold_margin 20

detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/7_groute_congestion_repaired.rpt
global_connect

# reports in the functional mode
unset_path_exceptions -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_corners repaired
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/7_groute_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/7_groute_hold.rpt
report_checks -path_delay max -scenes slow -to $final_cost -format end > $reports/7_groute_final_cost.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_groute_electrical.rpt
report_design_area
require_constrained $reports/7_groute_check_setup.rpt

write_db $::env(LANE_DB)
