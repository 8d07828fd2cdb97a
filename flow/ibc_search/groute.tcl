source [file dirname [info script]]/../common/kit.tcl

read_liberty $::env(LANE_VIEWS)/ibc_lane_slow.lib
load_stage $::env(SEARCH_BUILD)/5_place.odb $::env(SEARCH_SDC)
set_wire_rc -clock -layer M5

set reports $::env(SEARCH_BUILD)/reports
set images $::env(SEARCH_BUILD)/images
file mkdir $images

# global route of the placed top, signals on M2 to M7
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 20 -allow_congestion -verbose

# timing on global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max > $reports/groute_wns.rpt
report_tns >> $reports/groute_wns.rpt

# pictures: placement, and congestion over the cells
if {[gui::enabled]} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Shape Types/Pins/*" visible true
  save_image -width 1800 $images/place.png

  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -width 1800 $images/congestion.png

  # centre: the north trunk's roots and the crossing over lanes 3 and 4
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set middle [expr {[[$block getDieArea] xMax] / 2.0 / $micron}]
  set top [expr {[[$block getDieArea] yMax] / double($micron)}]
  save_image -width 1800 -area [list [expr {$middle - 140}] 0 [expr {$middle + 140}] $top] $images/congestion_centre.png
  exit
}
