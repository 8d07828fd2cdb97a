source [file dirname [info script]]/../common/kit.tcl
source [file dirname [info script]]/grid.tcl
source [file dirname [info script]]/timing.tcl

set ::clock_tree_built 1
read_db $::env(LANE_INPUT)
read_kit_liberty {slow fast}
read_sdc $::env(LANE_SDC)
source $kit_dir/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LANE_BASE_SPEF)
}
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(LANE_REPORTS)
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

proc physical {inst} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc final_cost_slack {} {
  set paths [find_timing_paths -path_delay max -scenes slow -to [get_pins u_cost.cost_field*/D] -sort_by_slack]
  return [get_property [lindex $paths 0] slack]
}

# base figures
set base_count 0
set base_logic 0
array set base_place {}
array set base_master {}
foreach inst [$block getInsts] {
  incr base_count
  if {![physical $inst]} {
    incr base_logic
    set base_place([$inst getName]) [$inst getLocation]
    set base_master([$inst getName]) [[$inst getMaster] getName]
  }
}
report_corners base
report_checks -path_delay max -scenes slow -to [get_pins u_cost.cost_field*/D] -format end \
  > $reports/eco_base_final_cost.rpt
puts [format "eco: final cost stage before %.1f ps" [final_cost_slack]]

remove_fillers

# patch cells, nets and the new registers
source $::env(ECO_PATCH)

foreach name $eco_nets {
  set net($name) [odb::dbNet_create $block $name]
}
foreach leaf $eco_leaves {
  lassign $leaf key kind name pin
  if {$kind eq "port"} {
    set net($key) [[$block findBTerm $name] getNet]
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: register $name is not in the database"
    }
    set net($key) [[$inst findITerm $pin] getNet]
  }
}

set added {}
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin key} $pins {
    [$inst findITerm $pin] connect $net($key)
  }
  lappend added $inst
}

# A new register takes the clock leaf and scan enable of its neighbour, the next bit of its own
# bus or the register that ECO_NEIGHBOURS names (NEW=BUS or NEW=BUS:INDEX), and enters the scan
# chain right ahead of it.
set neighbour_bus {}
if {[info exists ::env(ECO_NEIGHBOURS)]} {
  foreach pair $::env(ECO_NEIGHBOURS) {
    lassign [split $pair =] new_bus old_bus
    dict set neighbour_bus $new_bus $old_bus
  }
}
array set bus_member {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\\\[([0-9]+)\\\]\$} [$inst getName] -> bus index]} {
    set bus_member($bus,$index) $inst
  }
}
set new_registers {}
foreach register $eco_registers {
  lassign $register name master d_key qn_key
  if {![regexp {^(.*)\\\[([0-9]+)\\\]\$} $name -> bus index]} {
    set bus [lindex [split $name {$}] 0]
    set index 0
  }
  if {[dict exists $neighbour_bus $bus]} {
    lassign [split [dict get $neighbour_bus $bus] :] bus fixed
    if {$fixed ne ""} {
      set index $fixed
    }
  }
  set neighbour NULL
  foreach step {0 -1 1 -2 2 -3 3} {
    if {[info exists bus_member($bus,[expr {$index + $step}])]} {
      set neighbour $bus_member($bus,[expr {$index + $step}])
      break
    }
  }
  if {$neighbour eq "NULL"} {
    error "eco: no neighbour for $name"
  }
  set inst [odb::dbInst_create $block [$neighbour getMaster] $name]
  [$inst findITerm D] connect $net($d_key)
  [$inst findITerm QN] connect $net($qn_key)
  [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  set chain [[$neighbour findITerm SI] getNet]
  [$neighbour findITerm SI] disconnect
  [$inst findITerm SI] connect $chain
  [$neighbour findITerm SI] connect $net($qn_key)
  lassign [$neighbour getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend added $inst
  lappend new_registers $inst
  puts "eco: [$inst getName] joins [[[$neighbour findITerm CLK] getNet] getName] ahead of [$neighbour getName]"
}

# targets take the patch's nets
set old_nets {}
foreach target $eco_targets {
  lassign $target kind name key
  if {$kind eq "register"} {
    set iterm [[$block findInst $name] findITerm D]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net($key)
  } else {
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net($key)
  }
  if {$old ne "NULL" && $old ne $net($key)} {
    lappend old_nets [$old getName]
  }
}

# gates of the old cones that drive nothing any more
set removed {}
while {[llength $old_nets] > 0} {
  set old [$block findNet [lindex $old_nets 0]]
  set old_nets [lrange $old_nets 1 end]
  if {$old eq "NULL"} {
    continue
  }
  set loads 0
  set driver NULL
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$old getBTerms]] > 0} {
    continue
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $old
    continue
  }
  if {[regexp {^(SDFH|DFF|ICG|fakeram)} [[$driver getMaster] getName]]} {
    continue
  }
  set live 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $old} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $old
  set old_nets [concat $old_nets $inputs]
}
global_connect
puts "eco: [llength $added] cells added, [llength $removed] removed"

# placement of the patch beside its pins, every other cell locked
proc pin_centre {inst placed_name} {
  upvar $placed_name placed
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [info exists placed([$other_inst getName])]} {
        lassign [$other_inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

array set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set placed([$inst getName]) 1
  }
}
set waiting {}
foreach inst $added {
  if {[lsearch -exact $new_registers $inst] < 0} {
    lappend waiting $inst
  }
}
while {[llength $waiting] > 0} {
  set next {}
  foreach inst $waiting {
    set centre [pin_centre $inst placed]
    if {$centre eq {}} {
      lappend next $inst
    } else {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
      set placed([$inst getName]) 1
    }
  }
  if {[llength $next] == [llength $waiting]} {
    error "eco: [llength $next] patch cells reach no placed cell"
  }
  set waiting $next
}

proc lock_except {movable_name} {
  upvar $movable_name movable
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists movable([$inst getName])]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

array set movable {}
foreach inst $added {
  set movable([$inst getName]) 1
}
set locked [lock_except movable]
detailed_placement
unlock $locked

# The detailed router routes every net again from guides, and wires left from the base stopped it
# on pins beside new cells (DRT-1231), so every signal wire goes and the global router runs on the
# patched placement.
foreach signal [$block getNets] {
  if {[$signal getSigType] in {SIGNAL CLOCK} && [$signal getWire] ne "NULL"} {
    odb::dbWire_destroy [$signal getWire]
  }
}
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
global_route -congestion_report_file $reports/eco_congestion.rpt
estimate_parasitics -global_routing
report_corners patched
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $reports/eco_patched_setup.rpt

# repair on the routes, with scan_en free so that the new shift paths get hold repair
global_route -start_incremental
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}
unset_dont_use {HB*xp67_ASAP7*}
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set final_cost [get_pins u_cost.cost_field*/D]
set_max_delay [expr {[get_property [get_clocks clk] period] - 90}] -to $final_cost
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_pin_swap
unset_path_exceptions -to $final_cost
# The base holds 5 ps at FF after extraction, so a wider margin would buffer paths that the
# change does not reach.
repair_timing -hold -hold_margin 5

# repair cells and resized cells move, the rest stay locked
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[physical $inst]} {
    continue
  }
  if {![info exists base_master($name)] || $base_master($name) ne [[$inst getMaster] getName]} {
    set movable($name) 1
  }
}
set locked [lock_except movable]
detailed_placement
unlock $locked
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/eco_congestion_repaired.rpt
global_connect

# counts against the base
set added_count 0
set moved_count 0
set removed_count 0
set resized_count 0
array set present {}
foreach inst [$block getInsts] {
  if {[physical $inst]} {
    continue
  }
  set name [$inst getName]
  set present($name) 1
  if {![info exists base_place($name)]} {
    incr added_count
  } else {
    if {$base_place($name) ne [$inst getLocation]} {
      incr moved_count
    }
    if {$base_master($name) ne [[$inst getMaster] getName]} {
      incr resized_count
    }
  }
}
foreach name [array names base_place] {
  if {![info exists present($name)]} {
    incr removed_count
  }
}
set changed [expr {$added_count + $moved_count}]
puts [format "eco: %d added, %d moved, %d resized, %d removed; added or moved %d of %d instances (%.2f%%), %d of %d logic instances (%.2f%%)" \
  $added_count $moved_count $resized_count $removed_count $changed $base_count [expr {100.0 * $changed / $base_count}] \
  $changed $base_logic [expr {100.0 * $changed / $base_logic}]]
if {$changed > 0.02 * $base_count} {
  error "eco: more than 2% of the instances added or moved"
}

# reports on the routes, in the functional mode
unset_path_exceptions -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_corners repaired
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/eco_repaired_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/eco_repaired_hold.rpt
puts [format "eco: final cost stage at global route %.1f ps" [final_cost_slack]]
require_constrained $reports/eco_check_setup.rpt

write_db $::env(LANE_DB)
