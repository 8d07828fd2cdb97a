# scan chains by location
# Chain k of 0 to 3 runs from scan_in[k] through chain k of lanes 0 to 3, then through a quarter of
# the core flops of the west half from east to west, with the register flops last, and leaves at
# scan_out[k] on the west edge. Chain k + 4 does the same through lanes 4 to 7 and the east half.
# A chain then changes clock at most once, from clk to axi_clk.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($micron)}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock port behind a flop, through clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return ""
}

# first stage of a reset synchronizer: its D comes straight from a reset port
proc synchronizer_first {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {rst_n axi_rst_n}} {
        return 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set lanes [dict create]
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "ibc_lane"} {
    set x [expr {[[$inst getBBox] xMin] / double($micron)}]
    dict set lanes $x $inst
    continue
  }
  if {![string match SDFH* $master]} continue
  set x [expr {[lindex [$inst getLocation] 0] / double($micron)}]
  switch [clock_root $inst] {
    clk {lappend core_flops [list $x $inst]}
    axi_clk {lappend register_flops [list $x $inst]}
    default {error "stitch: no clock port found behind [$inst getName]"}
  }
}
set lane_order {}
foreach x [lsort -real [dict keys $lanes]] {
  lappend lane_order [dict get $lanes $x]
}

# deal each half's flops out to its four chains, east to west
set core_flops [lsort -real -index 0 $core_flops]
set half [expr {[llength $core_flops] / 2}]
set members [dict create]
foreach chain {0 1 2 3 4 5 6 7} {
  dict set members $chain {}
}
set west [lreverse [lrange $core_flops 0 [expr {$half - 1}]]]
set east [lreverse [lrange $core_flops $half end]]
set index 0
foreach item $west {
  dict lappend members [expr {$index % 4}] [lindex $item 1]
  incr index
}
set index 0
foreach item $east {
  dict lappend members [expr {4 + $index % 4}] [lindex $item 1]
  incr index
}
set index 0
foreach item [lsort -real -decreasing -index 0 $register_flops] {
  dict lappend members [expr {$index % 4}] [lindex $item 1]
  incr index
}

# no chain ends on a synchronizer's first stage
foreach chain [dict keys $members] {
  set list [dict get $members $chain]
  if {[synchronizer_first [lindex $list end]]} {
    set list [lreplace $list end-1 end [lindex $list end] [lindex $list end-1]]
    dict set members $chain $list
  }
}

# wire each chain
set stitched 0
foreach chain {0 1 2 3 4 5 6 7} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set first_lane [expr {$chain < 4 ? 0 : 4}]
  set lane_chain [expr {$chain % 4}]
  foreach lane [lrange $lane_order $first_lane [expr {$first_lane + 3}]] {
    set input [$lane findITerm scan_in\[$lane_chain\]]
    $input disconnect
    $input connect $net
    set output [$lane findITerm scan_out\[$lane_chain\]]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_lane_[$lane getId]_$lane_chain]
      $output connect $net
    }
  }
  foreach flop [dict get $members $chain] {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_flop_[$flop getId]]
      [$flop findITerm QN] connect $net
    }
    incr stitched
  }
  set port [$block findBTerm scan_out\[$chain\]]
  set old [$port getNet]
  $port connect $net
  if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set tie [[lindex [$old getITerms] 0] getInst]
    if {[llength [$tie getITerms]] <= 3} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old
  }
  puts "stitch: chain $chain holds [llength [dict get $members $chain]] top flops and lanes $first_lane to [expr {$first_lane + 3}]"
}
if {$stitched != [llength $core_flops] + [llength $register_flops]} {
  error "stitch: $stitched of [expr {[llength $core_flops] + [llength $register_flops]}] flops stitched"
}
