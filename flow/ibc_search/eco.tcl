source [file dirname [info script]]/../common/kit.tcl
source [file dirname [info script]]/../ibc_lane/timing.tcl
source [file dirname [info script]]/reroute.tcl

set ::clock_tree_built 1
read_db $::env(SEARCH_INPUT)
read_kit_liberty {slow fast}
foreach corner {slow fast} {
  read_liberty -corner $corner $::env(LANE_VIEWS)/ibc_lane_$corner.lib
}
source $kit_dir/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SEARCH_BASE_SPEF)
}
# constraints after the parasitics, so that the port budgets count from the register that sign-off
# takes, and the parasitics once more for their output loads
foreach sdc $::env(SEARCH_SDC) {
  read_sdc $sdc
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SEARCH_BASE_SPEF)
}
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(SEARCH_REPORTS)

proc physical {inst} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]
}

# worst setup slack at SS and hold slack at FF into the patch's registers
proc patch_slack {stage pins} {
  set line "eco: patch registers $stage"
  foreach {side corner} {max slow min fast} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -to $pins -sort_by_slack]
    set slack none
    if {[llength $paths] > 0} {
      set slack [format %.1f [get_property [lindex $paths 0] slack]]
    }
    append line ", [dict get {max setup min hold} $side] $corner $slack ps"
  }
  puts $line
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
record_routed_top
report_corners base
check_setup -verbose > $reports/eco_base_check_setup.rpt

source $::env(ECO_PATCH)

# data pins of the patch's registers that the database holds
proc patch_pins {} {
  global eco_targets
  set pins {}
  foreach target $eco_targets {
    lassign $target kind name
    if {$kind eq "register" && [[ord::get_db_block] findInst $name] ne "NULL"} {
      lappend pins {*}[get_pins $name/D]
    }
  }
  return $pins
}

patch_slack base [patch_pins]
report_checks -path_delay max -scenes slow -to [patch_pins] -group_path_count 5 -format end \
  > $reports/eco_base_patch.rpt

remove_fillers

# patch cells, nets and the new registers
foreach name $eco_nets {
  set net($name) [odb::dbNet_create $block $name]
}
foreach leaf $eco_leaves {
  lassign $leaf key kind name pin
  if {$kind eq "port"} {
    # An input port's leaf takes the output of the port's first buffer, as the base's logic does.
    set net($key) [[$block findBTerm $name] getNet]
    foreach iterm [$net($key) getITerms] {
      set buffer [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} continue
      foreach pin [$buffer getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          set net($key) [$pin getNet]
        }
      }
      break
    }
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: register or lane $name is not in the database"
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

# A new register takes the clock leaf and scan enable of the register that ECO_NEIGHBOURS names
# for it (NEW=OLD, names without the mapping suffix), and enters the scan chain right ahead of it.
# The neighbour must be on the new register's clock.
proc plain_name {name} {
  return [string map {\\ {}} [lindex [split $name {$}] 0]]
}

array set register_named {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    set register_named([plain_name [$inst getName]]) $inst
  }
}
set neighbour_of [dict create]
foreach pair $::env(ECO_NEIGHBOURS) {
  lassign [split $pair =] new old
  dict set neighbour_of $new $old
}

set new_registers {}
set neighbours {}
foreach register $eco_registers {
  lassign $register name master d_key qn_key
  set plain [plain_name $name]
  set bus [regsub {\[[0-9]+\]$} $plain {}]
  if {[dict exists $neighbour_of $plain]} {
    set old [dict get $neighbour_of $plain]
  } elseif {[dict exists $neighbour_of $bus]} {
    set old [dict get $neighbour_of $bus]
  } else {
    error "eco: ECO_NEIGHBOURS names no neighbour for $plain"
  }
  if {![info exists register_named($old)]} {
    error "eco: neighbour $old of $plain is not a register of the database"
  }
  set neighbour $register_named($old)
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
  lappend neighbours $neighbour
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
set rewired_nets $old_nets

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
  if {[is_register $driver] || [[$driver getMaster] isBlock]} {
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
      lappend rewired_nets [[$iterm getNet] getName]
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
        if {[[$other_inst getMaster] isBlock]} {
          lassign [[$other getBBox] ll] x y
        }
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

# the base's extracted parasitics, and the placement estimate for the patch's own nets
# The placement estimate alone shifts the clock leaves against each other, which would have hold
# repair pad paths that meet hold on the extracted wires. As in the timing ECO of the route stage, the
# estimate is set first, so that the nets that the repair changes are estimated from their pins,
# and the base's SPEF is read after it for every net that it holds. The SPEF still
# names the gates and nets that the patch removed and the scan inputs that it moved, and the
# reader's warnings about them (STA-1648, 1650, 1651) are held back while it reads.
proc patch_parasitics {} {
  estimate_parasitics -placement
  foreach id {1648 1650 1651} {
    suppress_message STA $id
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SEARCH_BASE_SPEF)
  }
  foreach id {1648 1650 1651} {
    unsuppress_message STA $id
  }
}

patch_parasitics
report_corners patched
patch_slack patched [patch_pins]

# repair
# Electrical repair may change only patch cells and the nets that touch them, so every other cell
# and net is marked dont_touch while it runs: repair on the base's crossings between the bands,
# which miss the slew limit, would put buffers over a lane that legalisation moves into a band.
# As in the top's route stage the repair runs ahead of one global route, since inside an
# incremental route every repeater sends its nets back to the router.
array set patch_net {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set signal [$iterm getNet]
    if {$signal ne "NULL" && [$signal getSigType] eq "SIGNAL" && [[$iterm getMTerm] getName] ni {CLK SE}} {
      set patch_net([$signal getName]) 1
    }
  }
}
foreach inst [$block getInsts] {
  if {![info exists movable([$inst getName])]} {
    $inst setDoNotTouch 1
  }
}
# Supply nets stay free, since a resized gate is taken off them and put back.
foreach signal [$block getNets] {
  if {![info exists patch_net([$signal getName])] && [$signal getSigType] ni {POWER GROUND}} {
    $signal setDoNotTouch 1
  }
}
# A buffer goes in front of a data pin only when the pin's register may change, so the base's
# registers that take the patch's nets are left free. Their masters are scan flops, which the
# repair may not swap, so they keep their cell.
foreach target $eco_targets {
  lassign $target kind name
  if {$kind eq "register"} {
    [$block findInst $name] setDoNotTouch 0
  }
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB*xp67_ASAP7*}
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20

# Setup repair may change the base's gates too, since the record flags' worst path runs from the
# base's check_pairs register through 14 base gates into the patch's last gate. It changes only
# paths below the margin, which covers what detailed route moves a path after the route stage's
# timing ECO.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach signal [$block getNets] {
  $signal setDoNotTouch 0
}
set setup_margin 20
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

# Hold repair sees only the paths that the ECO makes, and every other hold check is set false for
# the repair alone. Those are the scan inputs of the new registers and their neighbours, the data
# pins of the registers that the patch adds or changes, and every register data pin below the
# hold margin after the patch where its setup slack at SS allows a hold buffer. A register on
# axi_clk needs 100 ps of it, since the routed revision's axi_clk tree may arrive later than the
# base's, and one on clk 30 ps, a delay cell's delay at SS with the setup target left. The write
# port's inputs, whose hold the revision's route moves by a few ps, are among the latter. Hold into the data pins of the
# record flags, whose setup is tight, is reported here and not repaired, as a hold buffer there
# would stand in their worst setup path.
set hold_margin 10
set patch_ends {}
foreach inst [concat $new_registers $neighbours] {
  dict set patch_ends [get_full_name [get_pins [$inst getName]/SI]] 1
}
set patch_registers $new_registers
foreach target $eco_targets {
  lassign $target kind name
  if {$kind eq "register"} {
    lappend patch_registers [$block findInst $name]
  }
}
proc setup_slack {pin} {
  set paths [find_timing_paths -path_delay max -scenes slow -to $pin]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}
foreach inst $patch_registers {
  set data_pin [get_pins [$inst getName]/D]
  set slack [setup_slack $data_pin]
  if {$slack ne "" && $slack >= 100} {
    dict set patch_ends [get_full_name $data_pin] 1
    puts "eco: hold repair takes [get_full_name $data_pin]"
  }
}
set axi_data_pins [dict create]
foreach pin [all_registers -clock axi_clk -data_pins] {
  dict set axi_data_pins [get_full_name $pin] 1
}
# A new search frees the paths of the one before, so the endpoints are listed first.
set hold_ends {}
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_margin \
      -group_path_count 100000 -endpoint_path_count 1] {
    lappend hold_ends [list [get_property $path endpoint] [get_property $path slack] $corner]
  }
}
foreach end $hold_ends {
  lassign $end pin hold_slack corner
  set name [get_full_name $pin]
  if {[dict exists $patch_ends $name] || [get_property $pin is_port]} {
    continue
  }
  if {![regexp {^(SDF|DFF|ICG)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set slack [setup_slack $pin]
  set needed [expr {[dict exists $axi_data_pins $name] ? 100 : 30}]
  if {$slack eq "" || $slack < $needed} {
    continue
  }
  dict set patch_ends $name 1
  puts [format "eco: hold repair takes %s, %.1f ps at %s" $name $hold_slack $corner]
}
set other_ends {}
foreach pin [concat [all_registers -data_pins] [get_pins -of_objects [get_cells g_lane*] -filter "direction == input"]] {
  if {![dict exists $patch_ends [get_full_name $pin]]} {
    lappend other_ends $pin
  }
}
set_false_path -hold -to $other_ends
set_false_path -hold -to [all_outputs]
# The delay cells are the super-low-threshold ones, as in the base's tree stage.
set_dont_use {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin $hold_margin
unset_path_exceptions -hold -to $other_ends
unset_path_exceptions -hold -to [all_outputs]

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach signal [$block getNets] {
  $signal setDoNotTouch 0
}

# repair cells and resized cells move, the rest stay locked
array unset movable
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
global_connect

# incremental route with the top's own layer settings
# As in the base's route, the router weighs wire resistance in its choice of layer.
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2-M6 0.15
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M8 1.0
route_changed_nets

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

# reports on the base's parasitics and the patch's estimate, in the functional mode
# The incremental router holds routes only for the nets that it took again, so the global-route
# estimate has nothing for the rest. Sign-off times the routed patch on extracted parasitics.
unset_path_exceptions -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
patch_parasitics
report_corners repaired
patch_slack repaired [patch_pins]
report_checks -path_delay max -scenes slow -to [patch_pins] -group_path_count 5 -format end \
  > $reports/eco_repaired_patch.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/eco_repaired_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/eco_repaired_hold.rpt

# The base leaves both reset inputs without input delay and the first stage of the core reset
# unconstrained, so the patched top must add nothing to the base's list rather than have none.
check_setup -verbose > $reports/eco_check_setup.rpt
set stream [open $reports/eco_base_check_setup.rpt]
set base_lines [split [read $stream] \n]
close $stream
set stream [open $reports/eco_check_setup.rpt]
set lines [split [read $stream] \n]
close $stream
foreach line $lines {
  if {[lsearch -exact $base_lines $line] < 0} {
    error "eco: check_setup reports what the base does not, in $reports/eco_check_setup.rpt: $line"
  }
}

write_db $::env(SEARCH_DB)
