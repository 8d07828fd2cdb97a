read_db $::env(SEARCH_BUILD)/2_floorplan.odb

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($micron)}]
set die_height [expr {[[$block getDieArea] yMax] / double($micron)}]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# bands: rails on M1 and M2, straps on M5 and M6 that pdngen cuts over the lanes
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# mesh over the whole strip
# M9 pairs stand 8 um apart, VSS 4 um east of VDD, so that every 16 um bump pad of either rail
# lies over two straps of its own rail.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.2
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 7.2

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts of the default array stand 34 nm apart where the rules want 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# V8 cuts need 0.114 um pitch to stay legal
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# lanes: their M6 supply pins join the M7 straps above them
define_pdn_grid -name lanes -macro -cells ibc_lane
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# bump feed points
# Bumps of each rail stand 40 um apart along x in rows 2 x 19.07 um apart, the other rail's
# bumps offset by half a pitch both ways. A bump feeds its rail at four points along each
# M9 strap of that rail under its 16 um pad.
set bump_pitch 40.0
set pad_width 16.0
set row_pitch [expr {$die_height / 8}]
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $net [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
        [expr {[$box yMin] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
    }
  }
}
set sources {VDD {} VSS {}}
for {set row 0} {$row < 8} {incr row} {
  set y [expr {($row + 0.5) * $row_pitch}]
  set net [expr {$row % 2 ? "VSS" : "VDD"}]
  set shift [expr {$row % 2 ? 20.0 : 0.0}]
  for {set x [expr {$shift + 16.0}]} {$x + $pad_width / 2 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    foreach strap [lsort -real -index 0 -unique [dict get $straps $net]] {
      lassign $strap strap_x strap_bottom strap_top
      if {abs($strap_x - $x) > $pad_width / 2} continue
      # a pad in the outer rows overhangs the strap's end, and its points beyond the end are dropped
      foreach dy {-6 -2 2 6} {
        if {$y + $dy < $strap_bottom || $y + $dy > $strap_top} continue
        dict lappend sources $net [list M9 [format %.3f $strap_x] [format %.3f [expr {$y + $dy}]]]
      }
    }
  }
}
set stream [open $::env(SEARCH_BUILD)/reports/bump_sources.toml w]
dict for {net points} $sources {
  set items {}
  foreach point $points {
    lassign $point layer x y
    lappend items "\[\"$layer\", $x, $y\]"
  }
  puts $stream "sources.$net = \[[join $items {, }]\]"
  puts "pdn: [llength $points] feed points on $net"
}
close $stream

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(SEARCH_BUILD)/3_pdn.odb
