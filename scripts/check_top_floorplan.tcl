# Holds a placed ibc_search database (CHECK_DB) to the strip floorplan of the design plan
# (section Floorplan). Prints one line per target and exits 1 if any target is missed.
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures 0

proc um {dbu} {
  return [expr {$dbu / double($::micron)}]
}

proc judge {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# lanes
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend lanes [list [um [[$inst getBBox] xMin]] $inst]
  }
}
set lanes [lsort -real -index 0 $lanes]
judge lane_count [expr {[llength $lanes] == 8}] "[llength $lanes] hardened lanes"

set orientations {}
set bottoms {}
set gaps {}
set previous ""
foreach item $lanes {
  set inst [lindex $item 1]
  set box [$inst getBBox]
  lappend orientations [$inst getOrient]
  lappend bottoms [um [$box yMin]]
  if {$previous ne ""} {
    lappend gaps [list [um [$previous xMax]] [um [$box xMin]]]
  }
  set previous $box
}
judge lane_orientation [expr {[llength [lsort -unique $orientations]] == 1}] "orientations [lsort -unique $orientations]"
judge lane_row [expr {[llength [lsort -unique $bottoms]] == 1}] "lane bottoms [lsort -unique $bottoms] um"

set widest 0
set narrowest 1e9
foreach gap $gaps {
  lassign $gap left right
  set widest [expr {max($widest, $right - $left)}]
  set narrowest [expr {min($narrowest, $right - $left)}]
}
judge lane_gaps [expr {$narrowest > 0 && $widest <= 12.0}] [format "gaps %.3f to %.3f um, limit 12" $narrowest $widest]

set lane_bottom [um [[[lindex $lanes 0 1] getBBox] yMin]]
set lane_top [um [[[lindex $lanes 0 1] getBBox] yMax]]
foreach item $lanes {
  set box [[lindex $item 1] getBBox]
  set lane_bottom [expr {min($lane_bottom, [um [$box yMin]])}]
  set lane_top [expr {max($lane_top, [um [$box yMax]])}]
}

# rows: none beside the lanes, so none in the gaps; all others in the two bands
set south_rows {}
set north_rows {}
set lane_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set bottom [um [$box yMin]]
  set top [um [$box yMax]]
  if {$top <= $lane_bottom + 1e-3} {
    lappend south_rows $bottom $top
  } elseif {$bottom >= $lane_top - 1e-3} {
    lappend north_rows $bottom $top
  } else {
    incr lane_rows
  }
}
judge gap_rows [expr {$lane_rows == 0}] "$lane_rows rows beside the lanes"

set band_ok 1
set band_text {}
foreach {side rows low high} [list south $south_rows 13.2 13.8 north $north_rows 24.3 24.9] {
  if {![llength $rows]} {
    set band_ok 0
    lappend band_text "$side band has no rows"
    continue
  }
  set height [expr {[tcl::mathfunc::max {*}$rows] - [tcl::mathfunc::min {*}$rows]}]
  if {$height < $low || $height > $high} {
    set band_ok 0
  }
  lappend band_text [format "%s %.2f um (target %g to %g)" $side $height $low $high]
}
set south_edge [expr {[llength $south_rows] ? [tcl::mathfunc::min {*}$south_rows] : 0}]
set north_edge [expr {[llength $north_rows] ? [tcl::mathfunc::max {*}$north_rows] : 0}]
if {$south_edge > 0.6 || $die_height - $north_edge > 0.6} {
  set band_ok 0
  lappend band_text "bands do not reach the die edges"
}
judge bands $band_ok [join $band_text {, }]

set aspect [expr {$die_width / $die_height}]
judge aspect_ratio [expr {$aspect >= 5.5 && $aspect <= 6.5}] [format "%.2f:1, target 5.5 to 6.5" $aspect]

# every standard cell in a band
set outside 0
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  set bottom [um [$box yMin]]
  set top [um [$box yMax]]
  if {$top > $lane_bottom + 1e-3 && $bottom < $lane_top - 1e-3} {
    incr outside
  }
}
judge cells_in_bands [expr {$outside == 0 && $unplaced == 0}] "$outside cells beside the lanes, $unplaced unplaced"

# registers by band: the return registers that the lanes' ret_* pins feed and the write port
# registers south, every other register north, the prediction buffer's rows included
set return_registers [dict create]
set pending {}
foreach item $lanes {
  foreach iterm [[lindex $item 1] getITerms] {
    if {[string match ret_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}
set seen [dict create]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $seen [$net getId]]} continue
  dict set seen [$net getId] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential]} {
      dict set return_registers [$inst getName] 1
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend pending [$pin getNet]
      }
    }
  }
}
set south_patterns {u_sequencer.u_write_buffer.staged* u_sequencer.u_write_buffer.recon_ready*}
set wrong_band {}
set band_flops {south 0 north 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || ![$inst isPlaced]} continue
  set name [$inst getName]
  set wanted [expr {[dict exists $return_registers $name] ? "south" : "north"}]
  foreach pattern $south_patterns {
    if {[string match $pattern $name]} {
      set wanted south
    }
  }
  set y [um [[$inst getBBox] yMin]]
  set side [expr {$y < $lane_bottom ? "south" : "north"}]
  dict incr band_flops $side
  if {$side ne $wanted} {
    lappend wrong_band "$name in the $side band"
  }
}
judge register_bands [expr {![llength $wrong_band] && [dict size $return_registers] >= 300}] \
  "[dict size $return_registers] return registers, [dict get $band_flops south] south, [dict get $band_flops north] north, [llength $wrong_band] in the wrong band[expr {[llength $wrong_band] ? ": [join [lrange $wrong_band 0 4] {, }]" : ""}]"

# pin sides
proc side_of {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set distances [list [list north [expr {$::die_height - $y}]] [list south $y] [list west $x] \
    [list east [expr {$::die_width - $x}]]]
  return [list [lindex [lsort -real -index 1 $distances] 0 0] $x $y]
}

set expected {
  north {cand_* orig_* res_* pred_*}
  south {recon_*}
  west {s_axi_* clk axi_clk rst_n axi_rst_n scan_*}
}
set misplaced {}
set centre_x {north {} south {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign [side_of $bterm] side x y
  set wanted ""
  dict for {edge patterns} $expected {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  if {$side ne $wanted} {
    lappend misplaced "$name on $side, wanted '$wanted'"
  }
  if {$side in {north south}} {
    dict lappend centre_x $side $x
  }
}
judge pin_sides [expr {![llength $misplaced]}] \
  "[llength $misplaced] misplaced[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 4] {, }]" : ""}]"

set centred 1
set centre_text {}
dict for {side xs} $centre_x {
  if {![llength $xs]} continue
  set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  if {abs($middle - $die_width / 2) > 0.05 * $die_width} {
    set centred 0
  }
  lappend centre_text [format "%s pins centred at %.1f um of %.1f" $side $middle [expr {$die_width / 2}]]
}
judge pins_centred $centred [join $centre_text {, }]

# layers
set tech [$block getTech]
set m7 [[$tech findLayer M7] getRoutingLevel]
set m9 [[$tech findLayer M9] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $m7} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
# Signal wires are read from a DEF of the database, since its wires have no shape list in Tcl.
set high_wires 0
set high_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $m7} {
    lappend high_layers [$layer getName]
  }
}
set def_path [file join [file dirname $::env(CHECK_DB)] check_top_floorplan_[pid].def]
write_def $def_path
set stream [open $def_path]
set in_nets 0
while {[gets $stream line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets} {
    foreach layer $high_layers {
      incr high_wires [regexp -all "(ROUTED|NEW) $layer " $line]
    }
  }
}
close $stream
file delete $def_path
judge signal_layers [expr {![llength $high_pins] && $high_wires == 0}] \
  "[llength $high_pins] pins and $high_wires wires above M7"

set supply_ok 1
set supply_text {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set supply_ok 0
    lappend supply_text "no $name"
    continue
  }
  set layers [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      set level [$layer getRoutingLevel]
      if {$level > $m9} {
        set supply_ok 0
      }
      dict incr layers [$layer getName]
      if {[$layer getName] eq "M9" && [um [$box getDY]] < 0.9 * $die_height} {
        set supply_ok 0
        lappend supply_text "$name M9 strap shorter than 90% of the strip's height"
      }
      if {[$layer getName] eq "M8" && [um [$box getDX]] < 0.9 * $die_width} {
        set supply_ok 0
        lappend supply_text "$name M8 strap shorter than 90% of the strip's width"
      }
    }
  }
  foreach layer {M7 M8 M9} {
    if {![dict exists $layers $layer]} {
      set supply_ok 0
      lappend supply_text "$name has no $layer straps"
    }
  }
  lappend supply_text "$name on [lsort [dict keys $layers]]"
}
judge supply_layers $supply_ok [join [lsort -unique $supply_text] {; }]

# scan chains
proc scan_sinks {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list lane $inst $pin]
      } elseif {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

set lane_index [dict create]
set index 0
foreach item $lanes {
  dict set lane_index [[lindex $item 1] getName] $index
  incr index
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set chain_text {}
set chains_ok 1
set visited_flops 0
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm scan_in\[$chain\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    set chains_ok 0
    lappend chain_text "chain $chain: no scan_in"
    continue
  }
  set net [$bterm getNet]
  set flops 0
  set through {}
  set last ""
  set ended ""
  for {set step 0} {$step < 100000} {incr step} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      set ended "fans out to [llength $sinks] scan elements"
      break
    }
    set sink [lindex $sinks 0]
    set kind [lindex $sink 0]
    if {$kind eq "port"} {
      set ended [lindex $sink 1]
      break
    } elseif {$kind eq "lane"} {
      lassign $sink kind inst pin
      lappend through [dict get $lane_index [$inst getName]]
      set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
    } else {
      set inst [lindex $sink 1]
      incr flops
      set last $inst
      set net [[$inst findITerm QN] getNet]
    }
    if {$net eq "NULL"} {
      set ended "open output"
      break
    }
  }
  incr visited_flops $flops
  set wanted [expr {$chain < 4 ? {0 1 2 3} : {4 5 6 7}}]
  set ok [expr {$ended eq "scan_out\[$chain\]" && $through eq $wanted && $flops > 0}]
  if {$ok && $last ne ""} {
    set d [[$last findITerm D] getNet]
    foreach port {rst_n axi_rst_n} {
      if {$d ne "NULL" && [[$block findBTerm $port] getNet] eq $d} {
        set ok 0
        lappend chain_text "chain $chain ends on the first stage behind $port"
      }
    }
  }
  if {!$ok} {
    set chains_ok 0
  }
  lappend chain_text "chain $chain: $flops flops, lanes [join $through ,], ends at '$ended'"
}
if {$visited_flops != $scan_flops} {
  set chains_ok 0
}
lappend chain_text "$visited_flops of $scan_flops scan flops on chains"
judge scan_chains $chains_ok [join $chain_text {; }]

if {$failures} {
  puts "floorplan check: $failures targets missed"
  exit 1
}
puts "floorplan check: all targets met"
