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

proc net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return $guides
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

# Cells that were added, moved or resized since record_routed_top, and one cell on each net whose
# pins changed, lose the wires of all their nets, and only those nets are routed again. Every other
# net keeps its wires and guides, and the global router counts the wires as used tracks.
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

  # Cells that abut a changed cell in its row lose their nets' wires too. A wire kept at such a
  # cell's pin left the pin without an access point for the detailed router (DRT-1231).
  set rows [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set touching [dict create]
  set reach [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
  dict for {name inst} $changed {
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} continue
    foreach cell [dict get $rows [$box yMin]] {
      lassign $cell x0 x1 other
      if {$x1 >= [$box xMin] - $reach && $x0 <= [$box xMax] + $reach} {
        dict set touching [$other getName] $other
      }
    }
  }

  set dirty [dict create]
  dict for {name inst} [dict merge $touching $changed] {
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
  puts "reroute: [dict size $changed] cells changed, [dict size $touching] beside them, [dict size $dirty] nets routed again"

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
  set guides [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      dict set guides [$net getName] [net_guides $net]
    }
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

  # A net with wires that the router took again for congestion loses them too.
  set taken 0
  dict for {name old} $guides {
    set net [$block findNet $name]
    if {[net_guides $net] ne $old} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  puts "reroute: $taken more nets taken again by the global router"
}
