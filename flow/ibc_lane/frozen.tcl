source [file dirname [info script]]/../common/kit.tcl

# Macro places and supply shapes, one a line, which an ECO must leave as they are. CHECK_CHANGE
# moves a macro or drops a strap first, so that the comparison is seen to fail.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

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
    lappend shapes [list [$inst getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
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
puts "frozen: [llength $shapes] macro places and supply shapes"
