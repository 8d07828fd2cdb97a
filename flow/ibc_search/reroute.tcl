proc net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}

proc record_routed_top {} {
  global routed_place routed_master routed_terms
  array unset routed_place
  array unset routed_master
  array unset routed_terms
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set routed_place([$inst getName]) [$inst getLocation]
    set routed_master([$inst getName]) [[$inst getMaster] getName]
  }
  foreach net [$block getNets] {
    set routed_terms([$net getName]) [net_terms $net]
  }
}

proc nets_into_lanes {} {
  set block [ord::get_db_block]
  set margin [expr {round(1.2 * [$block getDbUnitsPerMicron])}]
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend lanes [list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
        [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
    }
  }
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] > 6} continue
      set box [$guide getBox]
      set inside 0
      foreach lane $lanes {
        lassign $lane left bottom right top
        if {min([$box xMax], $right) > max([$box xMin], $left) && min([$box yMax], $top) > max([$box yMin], $bottom)} {
          set inside 1
          break
        }
      }
      if {$inside} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

# gaps between neighbouring lanes, over the lanes' height
proc lane_gaps {} {
  set lanes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend lanes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set lanes [lsort -integer -index 0 $lanes]
  set gaps {}
  foreach left [lrange $lanes 0 end-1] right [lrange $lanes 1 end] {
    lappend gaps [list [lindex $left 2] [expr {max([lindex $left 1], [lindex $right 1])}] \
      [lindex $right 0] [expr {min([lindex $left 3], [lindex $right 3])}]]
  }
  return $gaps
}

# signal nets that run more than 20 um along a gap below M7
proc nets_down_gaps {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set slack [expr {round(0.5 * $micron)}]
  set gaps [lane_gaps]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set length 0
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] > 6} continue
      set box [$guide getBox]
      foreach gap $gaps {
        lassign $gap left bottom right top
        if {[$box xMin] >= $left - $slack && [$box xMax] <= $right + $slack \
            && [$box yMin] < $top && [$box yMax] > $bottom} {
          incr length [expr {min([$box yMax], $top) - max([$box yMin], $bottom)}]
        }
      }
    }
    if {$length > 20 * $micron} {
      lappend found $net
    }
  }
  return $found
}

# Cells that were added, moved or resized since record_routed_top, and one cell on each net whose
# pins changed, lose the wires of all their nets, and only those nets are routed again globally.
# Every other net keeps its guides, and the global router counts its wires as used tracks.
proc route_changed_nets {} {
  global routed_place routed_master routed_terms
  set block [ord::get_db_block]

  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {![info exists routed_place($name)] || $routed_place($name) ne [$inst getLocation] \
        || $routed_master($name) ne [$master getName]} {
      dict set changed $name $inst
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    if {[info exists routed_terms($name)] && $routed_terms($name) eq [net_terms $net]} continue
    set covered 0
    set candidate ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $changed [$inst getName]]} {
        set covered 1
        break
      }
      if {$candidate eq "" && ![[$inst getMaster] isBlock]} {
        set candidate $inst
      }
    }
    if {!$covered && $candidate ne ""} {
      dict set changed [$candidate getName] $candidate
    }
  }

  # The lanes obstruct M1 to M6. A guide on those layers that reaches more than a gcell into a lane
  # is overflow that the route stage spilled there, and the detailed router can only short such a
  # net to the lane, so these nets are routed again too.
  set into_lanes 0
  foreach net [nets_into_lanes] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} {
        dict set changed [$inst getName] $inst
        incr into_lanes
        break
      }
    }
  }
  puts "reroute: $into_lanes nets had guides inside a lane"

  # Crossings between the bands that run down a gap on M3, whose resistance per micron is three
  # times M7's, are routed again with M3 closed in the gaps, so that they take M7 over the lanes
  # and M5 in the gap.
  set down_gaps 0
  foreach net [nets_down_gaps] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} {
        dict set changed [$inst getName] $inst
        incr down_gaps
        break
      }
    }
  }
  puts "reroute: $down_gaps nets ran along a gap below M7"
  set micron [$block getDbUnitsPerMicron]
  foreach gap [lane_gaps] {
    lassign $gap left bottom right top
    set_global_routing_region_adjustment [list [expr {$left / double($micron) - 0.1}] \
      [expr {$bottom / double($micron) + 1.0}] [expr {$right / double($micron) + 0.1}] \
      [expr {$top / double($micron) - 1.0}]] -layer M3 -adjustment 1.0
  }

  set dirty [dict create]
  dict for {name inst} $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set dirty [$net getName] $net
      }
    }
  }
  dict for {name net} $dirty {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "reroute: [dict size $changed] cells and [dict size $dirty] nets routed again"

  # The incremental router takes a net again only when its pins stand elsewhere than when it
  # started, so the changed cells stand 10 um aside, towards the strip's centre, while it starts.
  set die [$block getDieArea]
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set offset [expr {10 * [$block getDbUnitsPerMicron]}]
  set steps [dict create]
  dict for {name inst} $changed {
    set x [lindex [$inst getLocation] 0]
    dict set steps $name [expr {$x < $centre ? $offset : -$offset}]
  }
  foreach sign {1 -1} {
    dict for {name inst} $changed {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $sign * [dict get $steps $name]}] $y
    }
    if {$sign == 1} {
      global_route -start_incremental
    }
  }
  # The base overflows at the centre gap, so the router is allowed congestion, and a few rounds of
  # rerouting around it, as the route stage is.
  global_route -end_incremental -resistance_aware -allow_congestion -congestion_iterations 3 -verbose

  # The detailed router then starts from the guides alone, since with the other wires kept it rips
  # up untouched nets beside its markers and can stop on one of their pins (DRT-1231).
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
