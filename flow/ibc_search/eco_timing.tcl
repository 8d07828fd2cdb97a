source [file dirname [info script]]/../common/kit.tcl
source [file dirname [info script]]/../ibc_lane/timing.tcl
source [file dirname [info script]]/reroute.tcl

read_db $::env(SEARCH_INPUT)
set block [ord::get_db_block]
set reports $::env(SEARCH_REPORTS)

set ::clock_tree_built 1
read_kit_liberty {slow fast}
foreach corner {slow fast} {
  read_liberty -corner $corner $::env(LANE_VIEWS)/ibc_lane_$corner.lib
}
read_sdc $::env(SEARCH_SDC)
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5

# cells as routed
proc physical {inst} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]
}
array set base_place {}
array set base_master {}
set base_count 0
foreach inst [$block getInsts] {
  if {[physical $inst]} continue
  set base_place([$inst getName]) [$inst getLocation]
  set base_master([$inst getName]) [[$inst getMaster] getName]
  incr base_count
}

record_routed_top

# extracted parasitics for every net as routed
# The placement estimate is set first, so that the nets that the repair changes are estimated
# from their pins. Every other net keeps the extracted values read after it. The repair runs
# without the router's state, since in the session of a global route every net that the repair
# changed went back to the router, and the repair did not finish its first pass in 15 minutes.
remove_fillers
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SEARCH_SPEF)
}
report_corners extracted

# repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB*xp67_ASAP7*}
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -skip_pin_swap
# The delay cells are the super-low-threshold ones, as in the tree stage.
set_dont_use {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]
report_corners repaired

# Only new and resized cells move. The rest are locked through legalisation.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[physical $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[info exists base_master($name)] && $base_master($name) eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[physical $inst]} continue
  if {![info exists base_place($name)]} {
    incr added
    continue
  }
  if {$base_place($name) ne [$inst getLocation]} {
    incr moved
  }
  if {$base_master($name) ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "eco: $added cells added, $moved moved, $resized resized, of $base_count"

# incremental route
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2-M6 0.15
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M8 1.0
route_changed_nets
set fill {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill
check_placement -verbose
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/drc.rpt -droute_end_iter $::env(SEARCH_ROUTE_ITERATIONS) -verbose 1
check_antennas -report_file $reports/antennas.rpt
write_db $::env(SEARCH_DB)

set markers 0
if {[file exists $reports/drc.rpt]} {
  set stream [open $reports/drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
puts "eco: $markers router markers"
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}
