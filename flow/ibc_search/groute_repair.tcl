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

# With M7 as its top layer FastRoute takes M7 over a lane, which obstructs M6, as blocked, and
# squeezes every crossing between the bands into the gaps. M8 with no capacity opens M7 over the
# lanes and still keeps every signal on M7 or below, where detailed routing stays.
set_routing_layers -signal M2-M8 -clock M4-M7
# The routing layers below M7 keep 85% of their tracks. The detailed router needs no more held
# back, and holding back more sends nets through the lanes' corners on M4 and M6 and lengthens
# the crossings.
set_global_routing_layer_adjustment M2-M6 0.15
# M7 carries only the crossings between the bands, over the lanes, and keeps all its tracks.
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M8 1.0
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB*xp67_ASAP7*}

# clock wires as the tree stage estimated them, on M5
set_wire_rc -clock -layer M5

# As at placement, scan_en is free here so that the shift paths get hold repair.
unset_case_analysis [get_ports scan_en]

# repair ahead of the route
# The margins are taken here on placement parasitics and the top is routed once, after them. On
# routed parasitics every repeater sends its nets back to the router, and repair does not finish in
# the congested bands. Inside an incremental route, setup repair crashes the router when it removes
# a buffer (GlobalRouter::removeNet). Slew and capacitance keep 20% margin, because extraction
# reads long routes worse than the estimates.

# crossing drivers
# A net from one band to the other runs about 130 um over a lane, where no row can take a
# repeater, so the buffer that drives it is the strongest of its flavour, rather than the size
# that repair picks on the placement estimate.
set block [ord::get_db_block]
set lane_bottom ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set lane_bottom [[$inst getBBox] yMin]
    set lane_top [[$inst getBBox] yMax]
  }
}
set crossings 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver ""
  set south 0
  set north 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set y [lindex [$inst getLocation] 1]
    if {[$iterm isOutputSignal]} {
      set driver $inst
      set driver_y $y
    } elseif {$y < $lane_bottom} {
      incr south
    } elseif {$y > $lane_top} {
      incr north
    }
  }
  if {$driver eq "" || !(($driver_y < $lane_bottom && $north) || ($driver_y > $lane_top && $south))} continue
  if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] -> flavour]} continue
  set strongest [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$flavour]
  if {[$driver getMaster] ne $strongest} {
    $driver swapMaster $strongest
    incr crossings
  }
}
puts "groute: $crossings crossing drivers taken to BUFx12f"

estimate_parasitics -placement
# The port budgets count from the register whose clock arrives nearest the mean, taken as the
# constraints are read. They are read again on the estimated wires, and the wires estimated again
# for their output loads.
read_sdc $::env(SEARCH_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
# fanout limit and scan flop sizes as at placement
set_max_fanout 24 [current_design]
unset_dont_use {SDFH*}
repair_design -slew_margin 20 -cap_margin 20
# Pin swapping is left out, as in the lane, since it can change the function of a register.
repair_timing -setup -setup_margin 10 -skip_pin_swap
# Hold keeps the tree stage's 10 ps: a larger margin here costs thousands of buffers in the bands,
# mostly on scan shift paths, and the misses that routing leaves are mended on the routed top.
# The delay cells are the super-low-threshold ones, as in the tree stage.
set_dont_use {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect

# global route
# Congestion is reported and the stage goes on, so that a congested route still reaches a layout.
# The router weighs wire resistance in its choice of layer, so that crossings that repair sized
# for a straight wire do not go round the other buses on M3 and M5.
global_route -congestion_report_file $reports/7_groute_congestion.rpt \
  -congestion_iterations $::env(SEARCH_CONGESTION_ITERATIONS) -allow_congestion -resistance_aware -verbose

# antennas
# The kit's technology LEF carries no antenna rules, so this check only confirms that none apply.
check_antennas -report_file $reports/7_groute_antennas.rpt

# reports in the functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_corners routed
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/7_groute_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/7_groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_groute_electrical.rpt
report_design_area
check_setup -verbose > $reports/7_groute_check_setup.rpt
set stream [open $reports/7_groute_check_setup.rpt]
puts "groute: check_setup lists [regexp -all -line {^  \S} [read $stream]] items"
close $stream

write_db $::env(SEARCH_DB)
