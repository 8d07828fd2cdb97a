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
# kept only where hold through the cell keeps its margin at both corners. Registers, clock cells
# and the lanes are left as they are.
set setup_target 5.0
set hold_floor 10.0
set faster {R L L SL}

proc flavour_swap {inst} {
  global faster
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem flavour]} {
    return ""
  }
  if {![dict exists $faster $flavour]} {
    return ""
  }
  set master [[ord::get_db] findMaster $stem[dict get $faster $flavour]]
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

set stream [open $reports/9_swap_cells.rpt w]
foreach swap $swaps {
  puts $stream [join $swap " "]
}
close $stream
puts "swap: [llength $swaps] cells swapped, $refused swaps refused for hold or no gain"
report_corners swapped

write_db $::env(SEARCH_DB)
