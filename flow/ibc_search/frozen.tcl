source [file dirname [info script]]/../common/kit.tcl

# Lane places, pin shapes, clock tree cells and supply shapes of the top, one a line, which an ECO
# must leave as they are. CHECK_CHANGE spoils one of them first (macro, pin, clock or strap), so
# that the comparison is seen to fail.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# clock tree: every cell from the clock ports to the register and lane pins
proc clock_tree {block} {
  set cells {}
  set seen {}
  set nets {}
  foreach port {clk axi_clk} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} {
        continue
      }
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      lappend cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $cells
}

switch [expr {[info exists ::env(CHECK_CHANGE)] ? $::env(CHECK_CHANGE) : "none"}] {
  none {}
  macro {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 54}] $y
        $inst setPlacementStatus FIRM
        break
      }
    }
  }
  pin {
    set bpin [lindex [[lindex [$block getBTerms] 0] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set pitch [$layer getPitch]
    $bpin setPlacementStatus PLACED
    odb::dbBox_create $bpin $layer [expr {[$box xMin] + $pitch}] [$box yMin] [expr {[$box xMax] + $pitch}] [$box yMax]
    odb::dbBox_destroy $box
  }
  clock {
    set inst [lindex [clock_tree $block] end]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 54}] $y
  }
  strap {
    set swire [lindex [[$block findNet VSS] getSWires] 0]
    odb::dbSBox_destroy [lindex [$swire getWires] end]
  }
  default {
    error "frozen: unknown change $::env(CHECK_CHANGE)"
  }
}

set shapes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend shapes [list macro [$inst getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
}
set pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      incr pins
    }
  }
}
set tree [clock_tree $block]
foreach inst $tree {
  lappend shapes [list clock [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        set layer [expr {$via ne "NULL" ? [$via getName] : [[$wire getBlockVia] getName]}]
      } else {
        set layer [[$wire getTechLayer] getName]
      }
      lappend shapes [list $name $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
}

set out [open $::env(CHECK_OUT) w]
puts $out [join [lsort $shapes] \n]
close $out
puts "frozen: [llength $shapes] lane places, pin shapes, clock tree cells and supply shapes ($pins pin shapes, [llength $tree] clock tree cells)"
