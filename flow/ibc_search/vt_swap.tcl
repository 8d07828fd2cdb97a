source [file dirname [info script]]/../common/kit.tcl
source [file dirname [info script]]/../ibc_lane/timing.tcl

read_db $::env(SEARCH_INPUT)
set block [ord::get_db_block]
set reports $::env(SEARCH_REPORTS)

set ::clock_tree_built 1
read_kit_liberty {slow fast}
foreach corner {slow fast} {
  read_liberty -corner $corner $::env(LANE_VIEWS)/ibc_lane_$corner.lib
}

# constraints after the parasitics, as in the final stage
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SEARCH_SPEF)
}
foreach sdc $::env(SEARCH_SDC) {
  read_sdc $sdc
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SEARCH_SPEF)
}
report_corners extracted

# threshold swaps on the routed top
# A cell swapped for the same function and size in another threshold flavour keeps its footprint
# and pins, so every wire stays as routed and the extracted parasitics still hold. Each path below
# the setup target takes faster flavours on its logic cells, from its endpoint back, and a swap is
# kept only where hold through the cell keeps its margin at both corners. Each path below the hold
# target then takes slower flavours, from its startpoint on, where setup through the cell keeps
# its target. The hold target leaves room for flat timing, which reads hold from the core's
# inputs about 5 ps worse than the top alone. Registers, clock cells and the lanes are left as
# they are.
set setup_target 5.0
set hold_floor 10.0
set hold_target 5.0
set faster {R L L SL}
set slower {SL L L R}

proc flavour_swap {inst {order faster}} {
  upvar #0 $order next
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem flavour]} {
    return ""
  }
  if {![dict exists $next $flavour]} {
    return ""
  }
  set master [[ord::get_db] findMaster $stem[dict get $next $flavour]]
  if {$master eq "NULL"} {
    return ""
  }
  return [$master getName]
}

proc swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [regexp {^(ICG|TAPCELL|FILLER|DECAP)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Paths are searched again after every swap, since a swap frees the paths found before it.
proc setup_slack {pin} {
  set paths [find_timing_paths -path_delay max -scenes slow -to $pin]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc path_cells {pin} {
  set cells {}
  set paths [find_timing_paths -path_delay max -scenes slow -to $pin]
  foreach point [get_property [lindex $paths 0] points] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin direction] eq "output" && ![get_property $point_pin is_port]} {
      set cells [linsert $cells 0 [get_full_name [get_cells -of_objects $point_pin]]]
    }
  }
  return $cells
}

proc hold_through {name} {
  set worst ""
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -through $outputs] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# port register clocks
# Registers on the paths of clk's ports, scan ports included, must stand within 5% of the period
# of their mean at every corner. A register more than four fifths of that window off the mean at
# SS or FF takes the next slower flavour (early) or faster flavour (late) on the buffer that drives
# its clock pin, where every path into and out of that buffer's registers keeps its setup and
# hold. The ECO revision's clock cells are frozen, so it does not take this step.
proc worst_of {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? 1e9 : $worst}]
}

proc leaf_slack {driver} {
  set output [get_pins -of_objects [get_cells $driver] -filter "direction == output"]
  set clock_pins [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input && is_register_clock == 1"]
  set cells [get_cells -of_objects $clock_pins]
  set data_pins [get_pins -of_objects $cells -filter "direction == input && is_register_clock == 0"]
  set setup [expr {min([worst_of -path_delay max -scenes slow -to $data_pins], \
    [worst_of -path_delay max -scenes slow -from $clock_pins])}]
  set hold 1e9
  foreach corner {slow fast} {
    set hold [expr {min($hold, [worst_of -path_delay min -scenes $corner -to $data_pins], \
      [worst_of -path_delay min -scenes $corner -from $clock_pins])}]
  }
  return [list $setup $hold]
}

proc port_offsets {pins} {
  set offsets [dict create]
  foreach corner {slow fast} property {arrival_max_rise arrival_min_rise} {
    set values [lmap pin $pins {get_property $pin $property}]
    set mean [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
    foreach pin $pins value $values {
      dict set offsets [get_full_name $pin] $corner [expr {$value - $mean}]
    }
  }
  return $offsets
}

set clock_swaps {}
if {$::env(SEARCH_SWAP_CLOCKS)} {
  set data_ports [get_ports -filter "direction == input" {cand_* orig_* recon_* res_* pred_* scan_in*}]
  set port_cells [concat [get_fanout -from $data_ports -endpoints_only -only_cells -flat] \
    [get_fanin -to [get_ports -filter "direction == output" {cand_* orig_* recon_* res_* pred_* scan_out*}] \
      -startpoints_only -only_cells -flat]]
  set core_clock_pins [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    dict set core_clock_pins [get_full_name $pin] 1
  }
  set port_pins [dict create]
  foreach pin [get_pins -of_objects $port_cells -filter "is_register_clock == 1"] {
    set name [get_full_name $pin]
    if {[dict exists $core_clock_pins $name] && [get_property [get_cells -of_objects $pin] ref_name] ne "ibc_lane"} {
      dict set port_pins $name $pin
    }
  }
  set port_pins [dict values $port_pins]
  set window [expr {0.05 * 889.0}]
  set tried [dict create]
  for {set round 0} {$round < 10} {incr round} {
    set offsets [port_offsets $port_pins]
    set worst_name ""
    set worst_offset 0.0
    set worst_corner slow
    dict for {name corners} $offsets {
      dict for {corner offset} $corners {
        if {abs($offset) > abs($worst_offset) && ![dict exists $tried $name]} {
          set worst_name $name
          set worst_offset $offset
          set worst_corner $corner
        }
      }
    }
    if {$worst_name eq "" || abs($worst_offset) <= 0.8 * $window} break
    dict set tried $worst_name 1
    set driver [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $worst_name]] -filter "direction == output"]]]
    set inst [$block findInst $driver]
    if {$inst eq "NULL"} continue
    set swap [flavour_swap $inst [expr {$worst_offset < 0 ? "slower" : "faster"}]]
    if {$swap eq ""} continue
    set before [[$inst getMaster] getName]
    lassign [leaf_slack $driver] setup_before hold_before
    replace_cell $driver $swap
    lassign [leaf_slack $driver] setup hold
    set offset_after [dict get [port_offsets $port_pins] $worst_name]
    if {$setup < min(0.0, $setup_before) || $hold < min(0.0, $hold_before) \
        || abs([dict get $offset_after $worst_corner]) >= abs($worst_offset)} {
      replace_cell $driver $before
      puts [format "swap: %s %.1f ps off the port mean, %s kept as %s" $worst_name $worst_offset $driver $before]
      continue
    }
    lappend clock_swaps [list $driver $before $swap]
    puts [format "swap: %s %.1f ps off the port mean, %s to %s, %.1f ps (SS) and %.1f ps (FF) after" \
      $worst_name $worst_offset $driver $swap [dict get $offset_after slow] [dict get $offset_after fast]]
  }
  puts "swap: [llength $port_pins] port registers of clk, [llength $clock_swaps] clock buffers swapped"
}

set endpoints {}
foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $setup_target \
    -group_path_count 100000 -endpoint_path_count 1] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
puts "swap: [llength $endpoints] endpoints below $setup_target ps of setup at SS"

set swaps {}
set refused 0
foreach endpoint $endpoints {
  set pin [get_pins $endpoint]
  set start [setup_slack $pin]
  set tried [dict create]
  while {[setup_slack $pin] < $setup_target} {
    set chosen ""
    foreach name [path_cells $pin] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [dict exists $tried $name] || ![swappable $inst]} continue
      if {[flavour_swap $inst] ne ""} {
        set chosen $name
        break
      }
    }
    if {$chosen eq ""} break
    dict set tried $chosen 1
    set inst [$block findInst $chosen]
    set before [[$inst getMaster] getName]
    set slack_before [setup_slack $pin]
    replace_cell $chosen [flavour_swap $inst]
    set hold [hold_through $chosen]
    if {($hold ne "" && $hold < $hold_floor) || [setup_slack $pin] <= $slack_before} {
      replace_cell $chosen $before
      incr refused
      continue
    }
    lappend swaps [list $chosen $before [[$inst getMaster] getName]]
  }
  puts [format "swap: %s %.1f ps to %.1f ps" $endpoint $start [setup_slack $pin]]
}

puts "swap: [llength $swaps] cells swapped for setup, $refused swaps refused for hold or no gain"

proc hold_slack {pin} {
  set worst ""
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -to $pin] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc hold_cells {pin} {
  set worst ""
  set worst_corner ""
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -to $pin] {
      if {$worst eq "" || [get_property $path slack] < $worst} {
        set worst [get_property $path slack]
        set worst_corner $corner
      }
    }
  }
  set cells {}
  set paths [find_timing_paths -path_delay min -scenes $worst_corner -to $pin]
  foreach point [get_property [lindex $paths 0] points] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin direction] eq "output" && ![get_property $point_pin is_port]} {
      lappend cells [get_full_name [get_cells -of_objects $point_pin]]
    }
  }
  return $cells
}

proc setup_through {name} {
  set worst ""
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  foreach path [find_timing_paths -path_delay max -scenes slow -through $outputs] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# A path with no logic cell left to slow, such as an input through hold buffers that are already of
# the regular flavour, tries the other flavours of the register that it ends at, whose hold time
# differs by a few ps. The flavour with the most hold is kept where the register's setup paths
# keep their target.
# A swap renews the register's pins, so they are found again by name after each.
proc register_swap {pin} {
  global block setup_target
  set pin_name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set before [get_property $cell ref_name]
  if {![regexp {^((SDF|DFF)\w*_ASAP7_75t_)(R|L|SL)$} $before -> stem kind flavour]} {
    return ""
  }
  set best $before
  set best_hold [hold_slack $pin]
  foreach other {R L SL} {
    if {$other eq $flavour || [[ord::get_db] findMaster $stem$other] eq "NULL"} continue
    replace_cell $name $stem$other
    set data_pins [get_pins -of_objects [get_cells $name] -filter "direction == input && is_register_clock == 0"]
    set clock_pins [get_pins -of_objects [get_cells $name] -filter "is_register_clock == 1"]
    set setup [expr {min([worst_of -path_delay max -scenes slow -to $data_pins], \
      [worst_of -path_delay max -scenes slow -from $clock_pins])}]
    set hold [hold_slack [get_pins $pin_name]]
    if {$setup >= $setup_target && $hold > $best_hold} {
      set best $stem$other
      set best_hold $hold
    }
  }
  replace_cell $name $best
  puts [format "swap: %s tried as %s, %.1f ps of hold at %s" $name [join [lmap other {R L SL} {expr {$other eq $flavour ? [continue] : $other}}] " and "] $best_hold $best]
  if {$best eq $before} {
    return ""
  }
  return [list $name $before $best]
}

set hold_ends [dict create]
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_target \
      -group_path_count 100000 -endpoint_path_count 1] {
    dict set hold_ends [get_full_name [get_property $path endpoint]] 1
  }
}
puts "swap: [dict size $hold_ends] endpoints below $hold_target ps of hold at SS or FF"

set hold_swaps {}
set refused 0
foreach endpoint [dict keys $hold_ends] {
  set pin [get_pins $endpoint]
  set start [hold_slack $pin]
  set tried [dict create]
  while {[hold_slack $pin] < $hold_target} {
    set chosen ""
    foreach name [hold_cells $pin] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [dict exists $tried $name] || ![swappable $inst]} continue
      if {[flavour_swap $inst slower] ne ""} {
        set chosen $name
        break
      }
    }
    if {$chosen eq ""} {
      set register [register_swap $pin]
      set pin [get_pins $endpoint]
      if {$register ne ""} {
        lappend hold_swaps $register
      }
      break
    }
    dict set tried $chosen 1
    set inst [$block findInst $chosen]
    set before [[$inst getMaster] getName]
    set hold_before [hold_slack $pin]
    set setup_before [setup_through $chosen]
    replace_cell $chosen [flavour_swap $inst slower]
    set setup [setup_through $chosen]
    if {($setup ne "" && $setup < min($setup_target, $setup_before)) || [hold_slack $pin] <= $hold_before} {
      replace_cell $chosen $before
      incr refused
      continue
    }
    lappend hold_swaps [list $chosen $before [[$inst getMaster] getName]]
  }
  puts [format "swap: %s %.1f ps to %.1f ps of hold" $endpoint $start [hold_slack $pin]]
}
puts "swap: [llength $hold_swaps] cells swapped for hold, $refused swaps refused for setup or no gain"

set stream [open $reports/9_swap_cells.rpt w]
foreach swap [concat $clock_swaps $swaps $hold_swaps] {
  puts $stream [join $swap " "]
}
close $stream
report_corners swapped

write_db $::env(SEARCH_DB)
