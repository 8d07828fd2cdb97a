source [file dirname [info script]]/../common/kit.tcl

# one corner a session, so that each view keeps its own clock-to-output
set corner $::env(LANE_CORNER)
set views $::env(LANE_VIEWS)
file mkdir $views

read_db $::env(LANE_INPUT)
read_kit_liberty $corner
set ::clock_tree_built 1
set ::lane_views 1
read_sdc $::env(LANE_SDC)
read_spef $::env(LANE_SPEF)

# The view serves both of the top's modes, so scan_en is left free and the shift paths keep their arcs.
unset_case_analysis [get_ports scan_en]

write_timing_model -library_name ibc_lane_$corner -cell_name ibc_lane $views/ibc_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ibc_lane.lef
}
