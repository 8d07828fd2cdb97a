# utilisation of the routed lane: standard cells and taps, without fill and decaps, plus macros, over the core
read_db $::env(LANE_INPUT)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set target 46.0

set cell_area 0
set tap_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $micron}]
set core_height [expr {[$core dy] / $micron}]
set used [expr {$cell_area + $tap_area + $macro_area}]
set utilisation [expr {100 * $used / ($core_width * $core_height)}]
puts [format "utilisation %.1f%%: cells %.1f, taps %.1f, macros %.1f um2 over %.3f x %.3f um of core" \
  $utilisation $cell_area $tap_area $macro_area $core_width $core_height]

# the core width that gives the target at the same height, on the site grid
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / $micron}]
set width [expr {$site_width * round($used / ($target / 100) / $core_height / $site_width)}]
puts [format "core for %.0f%% at %.2f um high: %.3f um wide (%.0f sites)" $target $core_height $width \
  [expr {$width / $site_width}]]
