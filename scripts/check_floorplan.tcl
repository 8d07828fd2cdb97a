# openroad -exit -no_init scripts/check_floorplan.tcl, with CHECK_DB (a placed lane) and CHECK_SETTINGS (its grid settings)
source $::env(CHECK_SETTINGS)
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc verdict {passed item text} {
  if {$passed} {
    puts "pass $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr ::failures
  }
}

proc um {value} { return [format %.3f [expr {$value / $::micron}]] }

set die [$block getDieArea]
set core [$block getCoreArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]

# utilisation
# The routed lane must reach 46%. The placed lane has no clock tree, hold buffers or post-tree
# repair yet. In the second routed lane they added 3.4 points (42.8% placed, 46.1% routed), so the
# placed lane is held between 42 and 44%.
set cell_area 0
set tap_area 0
set macro_area 0
set counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} $name]} {
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      dict incr counts $flavour
    }
  }
}
set core_area [expr {[$core dx] * double([$core dy])}]
set utilisation [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set area_text [format "cells %.1f, taps %.1f, macros %.1f um2 over %.1f um2 of core" \
  [expr {$cell_area / $micron / $micron}] [expr {$tap_area / $micron / $micron}] \
  [expr {$macro_area / $micron / $micron}] [expr {$core_area / $micron / $micron}]]
verdict [expr {$utilisation >= 42.0 && $utilisation <= 44.0}] utilisation \
  [format "%.1f%% (placed window 42 to 44%%, routed target 46%%), %s" $utilisation $area_text]

# threshold voltages
set total [tcl::mathop::+ {*}[dict values $counts]]
set slvt [expr {100.0 * [dict get $counts SL] / max($total, 1)}]
verdict [expr {$slvt <= 28.0}] vt_mix [format "LVT %d, RVT %d, SLVT %d of %d cells, SLVT %.1f%% (at most 28%%)" \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] $total $slvt]

# macros
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set halo [expr {round(1.08 * $micron)}]
set band [expr {round(3.0 * $micron)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
  if {![regexp {g_group\\?\[([01])\\?\]\.g_bank\\?\[([0-3])\\?\]} [$inst getName] -> group bank]} {
    verdict 0 macro_names "[$inst getName] has no group and bank index"
    continue
  }
  lappend macros [list [expr {4 * $group + $bank}] $inst]
}
verdict [expr {[lsort -integer [lmap macro $macros {lindex $macro 0}]] eq {0 1 2 3 4 5 6 7}}] macro_count \
  "[llength $macros] fakeram7_128x64, banks [lsort -integer [lmap macro $macros {lindex $macro 0}]]"

set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { lappend soft [$blockage getBBox] }
}

foreach macro $macros {
  lassign $macro bank inst
  set box [$inst getBBox]
  set name "bank $bank"
  set placed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] + $site_width
    && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {([$box xMin] - [$core xMin]) % $site_width == 0
    && ([$box yMin] - [$core yMin]) % $row_height == 0 && [$box yMin] % round(2.16 * $micron) == 0}]
  verdict [expr {$placed && $inside && $on_grid}] macro_place \
    "$name at ([um [$box xMin]], [um [$box yMin]]) [$inst getPlacementStatus], inside the core $inside, on sites, rows and M4 tracks $on_grid"

  # pins facing the centre, and the column
  set pin_x 0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin xMin] + [$pin xMax]) / 2}]
    incr pin_count
  }
  set pin_x [expr {$pin_x / max($pin_count, 1)}]
  set box_centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set facing [expr {($pin_x - $box_centre) * ($centre - $box_centre) > 0}]
  verdict $facing macro_orientation "$name [$inst getOrient], pins at x [um $pin_x] toward the centre [um $centre]: $facing"
  if {$bank < 4} {
    set column [expr {[$box xMin] - [$core xMin] < $site_width}]
    set side west
  } else {
    set column [expr {[$core xMax] - [$box xMax] < $site_width}]
    set side east
  }
  verdict $column macro_column "$name flush with the $side core edge: $column"

  # hard halo: no cell within 1.08 um
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set intruders 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || [$other getPlacementStatus] eq "NONE"} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] > $x0 && [$other_box xMin] < $x1 && [$other_box yMax] > $y0 && [$other_box yMin] < $y1} {
      incr intruders
    }
  }
  verdict [expr {$intruders == 0}] macro_halo "$name: $intruders cells within 1.08 um"

  # soft band for the hold buffers in front of the pins
  set band_found 0
  foreach area $soft {
    if {[$area yMin] > [$box yMin] || [$area yMax] < [$box yMax]} continue
    if {$pin_x > $box_centre} {
      set gap [expr {[$area xMin] - [$box xMax]}]
    } else {
      set gap [expr {[$box xMin] - [$area xMax]}]
    }
    if {$gap >= 0 && $gap <= $halo && [$area getDX] >= $band} { set band_found 1 }
  }
  verdict $band_found macro_buffer_band "$name: soft blockage of 3 um or more in front of its pins: $band_found"
}

# macros overlapping each other
set overlaps 0
foreach first $macros {
  foreach second $macros {
    if {[lindex $first 0] >= [lindex $second 0]} continue
    set a [[lindex $first 1] getBBox]
    set b [[lindex $second 1] getBBox]
    if {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]} {
      incr overlaps
    }
  }
}
verdict [expr {$overlaps == 0}] macro_overlap "$overlaps overlapping pairs"

# pins: side, layer and order
proc side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

proc pin_layer {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] { return [[$box getTechLayer] getName] }
  }
  return none
}

set expected {
  bc_* north M5 clk north M5 rst_n north M5 lane_id* north M5 scan_en north M5
  ret_* south M5 scan_in* west M4 scan_out* east M4
}
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  set rule ""
  foreach {pattern edge layer} $expected {
    if {[string match $pattern $name]} { set rule [list $edge $layer]; break }
  }
  set found [list [side $bterm] [pin_layer $bterm]]
  if {$rule eq "" || $found ne $rule} { lappend misplaced "$name $found" }
}
verdict [expr {![llength $misplaced]}] pin_sides \
  "$signal_pins pins: bc_*, clk, rst_n, lane_id, scan_en north on M5, ret_* south on M5, scan_in west and scan_out east on M4; wrong: [lrange $misplaced 0 9]"

proc bus_order {port} {
  set positions {}
  set previous -1
  set ordered 1
  for {set bit 0} {1} {incr bit} {
    set bterm [[ord::get_db_block] findBTerm "$port\[$bit\]"]
    if {$bterm eq "NULL"} break
    set x [[$bterm getBBox] xMin]
    if {$bit != 128 && $x <= $previous} { set ordered 0 }
    set previous $x
    lappend positions $x
  }
  return [list $ordered [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions]]
}
foreach port {bc_data ret_pred_data} {
  lassign [bus_order $port] ordered low high
  set spread [expr {($high - $low) / double([$die dx])}]
  verdict [expr {$ordered && $spread > 0.9}] pin_order \
    [format "%s in bit order in each row: %d, spread over %.0f%% of the width" $port $ordered [expr {100 * $spread}]]
}

# scan chains
proc follow {net} {
  set loads {}
  set ports {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach bterm [$current getBTerms] { lappend ports [$bterm getName] }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      } else {
        lappend loads [list $inst $pin]
      }
    }
  }
  return [list $loads $ports]
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { dict set scan_flops $inst 0 }
}
set chained 0
set lengths {}
set broken {}
foreach chain {0 1 2 3} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set ended 0
  while {$net ne "NULL"} {
    lassign [follow $net] loads ports
    set next {}
    foreach load $loads {
      if {[lindex $load 1] eq "SI"} { lappend next [lindex $load 0] }
    }
    if {"scan_out\[$chain\]" in $ports && ![llength $next]} { set ended 1; break }
    if {[llength $next] != 1} { lappend broken "chain $chain after $length flops reaches [llength $next] scan inputs"; break }
    set flop [lindex $next 0]
    if {![dict exists $scan_flops $flop] || [dict get $scan_flops $flop]} {
      lappend broken "chain $chain passes [$flop getName] twice or a second chain"
      break
    }
    dict set scan_flops $flop 1
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {!$ended && ![llength $broken]} { lappend broken "chain $chain does not reach scan_out\[$chain\]" }
  lappend lengths $length
  incr chained $length
}
set total_flops [dict size $scan_flops]
verdict [expr {![llength $broken] && $chained == $total_flops && $total_flops > 0}] scan_chains \
  "4 chains of $lengths flops, $chained of $total_flops scan flops chained [join $broken {; }]"

set enable [[$block findBTerm scan_en] getNet]
set enabled 0
lassign [follow $enable] loads ports
foreach load $loads {
  lassign $load inst pin
  if {$pin eq "SE" && [regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} { incr enabled }
}
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { incr gates }
}
verdict [expr {$enabled == $total_flops + $gates}] scan_enable \
  "scan_en reaches $enabled of [expr {$total_flops + $gates}] SE pins ($total_flops flops, $gates clock gates)"

# layers
set tech [ord::get_db_tech]
set top_level [[$tech findLayer M6] getRoutingLevel]
verdict [expr {$top_routing_layer eq "M6" && $supply_pin_layer eq "M6"}] layer_settings \
  "signals up to $top_routing_layer, supply pins on $supply_pin_layer (plan: M6 and M6)"
set high_shapes {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set level [$layer getRoutingLevel]
      if {$level > $top_level} { lappend high_shapes "pin [$bterm getName] on [$layer getName]" }
      if {[$bterm getSigType] in {POWER GROUND} && [$layer getName] ne $supply_pin_layer} {
        lappend high_shapes "supply pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_shapes "[$net getName] strap on [[$box getTechLayer] getName]"
      }
    }
  }
}
set max_layer [$block getMaxRoutingLayer]
verdict [expr {![llength $high_shapes] && $max_layer <= $top_level}] layers \
  "pins and straps on M1 to M6, routing level limit $max_layer: [lrange $high_shapes 0 4]"

# supply connections
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} { incr loose }
  }
}
verdict [expr {$loose == 0}] supply_pins "$loose supply pins of cells and macros not on VDD or VSS"
foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net} message]
  verdict [expr {!$failed}] grid_$net "check_power_grid: [expr {$failed ? $message : {connected}}]"
}

puts "check_floorplan: $failures failed"
if {$failures} {
  exit 1
}
