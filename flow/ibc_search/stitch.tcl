# scan chains by location
# Chain k of 0 to 3 runs from scan_in[k] through chain k of lanes 0 to 3, then through one quarter
# of a path that covers the west half's core flops, out along the north band and back along the
# south band, and leaves at scan_out[k] on the west edge. Chains 4 to 7 do the same through lanes
# 4 to 7 and the east half. The register file's axi_clk flops close the west chains, so that a
# chain changes clock at most once. A chain crosses between the bands at most once, at the end of
# the strip, and never zigzags over the lanes.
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

# a tie cell left driving nothing goes, with its net
proc drop_orphan_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} return
  set tie [[lindex [$net getITerms] 0] getInst]
  if {![string match TIE* [[$tie getMaster] getName]]} return
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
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

set die_height [expr {[[$block getDieArea] yMax] / double($micron)}]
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
  lassign [$inst getLocation] x y
  set x [expr {$x / double($micron)}]
  set north [expr {$y / double($micron) > $die_height / 2}]
  switch [clock_root $inst] {
    clk {lappend core_flops [list $x $north $inst]}
    axi_clk {lappend register_flops [list $x $north $inst]}
    default {error "stitch: no clock port found behind [$inst getName]"}
  }
}
set lane_order {}
foreach x [lsort -real [dict keys $lanes]] {
  lappend lane_order [dict get $lanes $x]
}

# each half's path, from the centre out along the north band and back along the south band
set centre [expr {$die_width / 2}]
set paths {west {} east {}}
foreach half {west east} {
  set outward [expr {$half eq "west" ? "-decreasing" : "-increasing"}]
  set inward [expr {$half eq "west" ? "-increasing" : "-decreasing"}]
  set north {}
  set south {}
  foreach item $core_flops {
    lassign $item x is_north inst
    if {($x < $centre) != ($half eq "west")} continue
    if {$is_north} {
      lappend north $item
    } else {
      lappend south $item
    }
  }
  set path {}
  foreach item [concat [lsort -real $outward -index 0 $north] [lsort -real $inward -index 0 $south]] {
    lappend path [lindex $item 2]
  }
  dict set paths $half $path
}

# quarters of each path to the chains, then the register flops
set members [dict create]
foreach chain {0 1 2 3 4 5 6 7} {
  set path [dict get $paths [expr {$chain < 4 ? "west" : "east"}]]
  set quarter [expr {$chain % 4}]
  set first [expr {$quarter * [llength $path] / 4}]
  set last [expr {($quarter + 1) * [llength $path] / 4 - 1}]
  dict set members $chain [lrange $path $first $last]
}
set index 0
foreach item [lsort -real -decreasing -index 0 $register_flops] {
  dict lappend members [expr {$index % 4}] [lindex $item 2]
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
    set old [$input getNet]
    $input disconnect
    drop_orphan_tie $old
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
  # The RTL ties scan_out low through a buffer, which is reused as the chain's port buffer. Moving
  # the port to the chain's net would leave that buffer on the port's own net, a second driver.
  set port [$block findBTerm scan_out\[$chain\]]
  set port_net [$port getNet]
  set driver [driver_of $port_net]
  if {$driver eq "" || [llength [$port_net getITerms]] != 1 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "stitch: scan_out\[$chain\] is not driven by one tie buffer"
  }
  set buffer [$driver getInst]
  set tie [[$buffer findITerm A] getNet]
  [$buffer findITerm A] disconnect
  drop_orphan_tie $tie
  [$buffer findITerm A] connect $net
  set port_box [$port getBBox]
  $buffer setLocation [expr {[$port_box xMax] + 2 * $micron}] [$port_box yMin]
  $buffer setPlacementStatus PLACED
  puts "stitch: chain $chain holds [llength [dict get $members $chain]] top flops and lanes $first_lane to [expr {$first_lane + 3}]"
}
if {$stitched != [llength $core_flops] + [llength $register_flops]} {
  error "stitch: $stitched of [expr {[llength $core_flops] + [llength $register_flops]}] flops stitched"
}
