source [file dirname [info script]]/../common/kit.tcl
source [file dirname [info script]]/../ibc_lane/timing.tcl

read_db $::env(SEARCH_INPUT)
read_kit_liberty {slow fast}
foreach corner {slow fast} {
  read_liberty -corner $corner $::env(LANE_VIEWS)/ibc_lane_$corner.lib
}
read_sdc $::env(SEARCH_SDC)
source $kit_dir/setRC.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set reports $::env(SEARCH_REPORTS)
file mkdir $reports

# The clock may take M4 too, so that its runs along the bands do not all land on M6 beside the
# broadcast trunk.
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# The hold buffers are the kit's delay cells, which the pattern above would bar.
unset_dont_use {HB*xp67_ASAP7*}

# The platform's clock wire estimate is 51 ohm/um, while the tree runs on M5 and up at 19 or less.
set_wire_rc -clock -layer M5

# clock trees
# The lanes' clock pins form the builder's macro tree, which it balances against the register
# tree with the insertion delay that the lane's view gives. The trunks get no non-default rule:
# with the double spacing on 134 nets the global router, short of tracks in the bands, dropped
# the rule three nets at a time and began its overflow iterations again after each.
# Levels are balanced across the clock gates: without that the gated branches ended up to 200 ps
# after the free ones, which left 3,626 hold endpoints that hold repair could not mend without
# breaking setup.
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load -apply_ndr none

# constraints with the built tree
# The SDC is read again, so that the clocks are propagated and the port budgets take their
# reference register from the tree.
set ::clock_tree_built 1
read_sdc $::env(SEARCH_SDC)
estimate_parasitics -placement

# clock arrival at a pin in ps, late at the slow corner and early at the fast one
proc arrival {pin corner} {
  set property [dict get {slow arrival_max_rise fast arrival_min_rise} $corner]
  return [get_property $pin $property]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# insertion delay inside a lane, from the clock tree path of its view
proc lane_insertion {corner} {
  set stream [open $::env(LANE_VIEWS)/ibc_lane_$corner.lib]
  set text [read $stream]
  close $stream
  set side [dict get {slow max fast min} $corner]
  set pattern "timing_type : ${side}_clock_tree_path;"
  append pattern {\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
  if {![regexp $pattern $text -> value]} {
    error "cts: no ${side}_clock_tree_path at the clock pin of the lane's $corner view"
  }
  return $value
}

set lanes {}
foreach cell [get_cells -filter "ref_name == ibc_lane" *] {
  dict set lanes [get_full_name $cell] [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
}
set lanes [lsort -dictionary -stride 2 -index 0 $lanes]

proc clock_pin {cell} {
  return [get_pins -of_objects $cell -filter "is_register_clock == 1"]
}

proc top_clock_pins {clock} {
  set pins {}
  foreach cell [all_registers -clock $clock -cells] {
    set pin [clock_pin $cell]
    if {[llength $pin] == 1 && [get_property $cell ref_name] ne "ibc_lane"} {
      lappend pins $pin
    }
  }
  return $pins
}

# a lane's registers against the mean of the top's registers on clk
proc report_lane_balance {stage} {
  global lanes
  set top_pins [top_clock_pins clk]
  foreach corner {slow fast} {
    set top [mean [lmap pin $top_pins {arrival $pin $corner}]]
    set insertion [lane_insertion $corner]
    set offsets {}
    foreach {lane pin} $lanes {
      lappend offsets [format %.1f [expr {[arrival $pin $corner] + $insertion - $top}]]
    }
    puts [format "%s %s: top registers %.1f ps, lane insertion %.1f ps, lane registers against top: %s" \
      $stage $corner $top $insertion [join $offsets " "]]
  }
}

# clock pins of the registers on each side of the crossings between clk and axi_clk
proc crossing_pins {} {
  set pins {clk {} axi_clk {}}
  foreach {from to} {clk axi_clk axi_clk clk} {
    foreach path [find_timing_paths -from [all_registers -clock $from -clock_pins] \
      -to [all_registers -clock $to -data_pins] -path_delay max -group_path_count 100000 -endpoint_path_count 20] {
      set start [clock_pin [get_cells -of_objects [get_property $path startpoint]]]
      set end [get_property $path endpoint_clock_pin]
      dict set pins $from [get_full_name $start] $start
      dict set pins $to [get_full_name $end] $end
    }
  }
  return $pins
}

proc crossing_gap {pins corner} {
  set core [mean [lmap pin [dict values [dict get $pins clk]] {arrival $pin $corner}]]
  set register [mean [lmap pin [dict values [dict get $pins axi_clk]] {arrival $pin $corner}]]
  return [list $core $register [expr {$core - $register}]]
}

proc report_crossing {stage pins} {
  foreach corner {slow fast} {
    lassign [crossing_gap $pins $corner] core register
    puts [format "%s %s: crossing registers at %.1f ps on clk and %.1f ps on axi_clk" $stage $corner $core $register]
  }
}

report_lane_balance tree

# lanes against the top's registers
# The builder balances the lanes' macro tree coarsely, and left their registers about 50 ps ahead
# of the top's at the slow corner. Each lane's clock pin gets buffers of its own, one at a time,
# until the offset averaged over the two corners is within half a buffer.
set top_pins [top_clock_pins clk]
set top_mean {}
foreach corner {slow fast} {
  dict set top_mean $corner [expr {[mean [lmap pin $top_pins {arrival $pin $corner}]] - [lane_insertion $corner]}]
}
proc lane_offset {pin} {
  global top_mean
  return [expr {([arrival $pin slow] - [dict get $top_mean slow] + [arrival $pin fast] - [dict get $top_mean fast]) / 2}]
}
set lane_buffers 0
foreach {lane pin} $lanes {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  for {set index 0} {$index < 8} {incr index} {
    if {[lane_offset $pin] > -8} break
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin \
      -location [list [expr {$x / double($micron) + 0.5 * $index}] [expr {$y / double($micron) + 1.0}]] \
      -buffer_name clkbuf_lane_delay_${lane_buffers} -net_name clknet_lane_delay_${lane_buffers}
    estimate_parasitics -placement
    incr lane_buffers
  }
}
puts "cts: $lane_buffers buffers at the lanes' clock pins"

# axi_clk against clk at the crossing registers
# The register file's tree is short, and the core's starts at the same west edge but reaches the
# whole strip, so the register file's crossing registers would be clocked several hundred ps
# early. Buffers go in at the root of axi_clk, one at a time, until the gap averaged over the two
# corners is within half a buffer. A chain of buffers slows down more from the fast corner to the
# slow one than the core's wire-heavy tree, so the chain ends late at the slow corner and early
# at the fast one, by about as much. The kit's delay cells would take fewer, but they differ twice
# as much.
set pins [crossing_pins]
puts "cts: [dict size [dict get $pins clk]] clk and [dict size [dict get $pins axi_clk]] axi_clk crossing registers"
report_crossing tree $pins
set port [[$block findBTerm axi_clk] getNet]
lassign [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBoxes] port_box
set root_x [expr {[$port_box xMax] / double($micron) + 3.0}]
set root_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $micron}]
for {set index 0} {$index < 60} {incr index} {
  if {[lindex [crossing_gap $pins slow] 2] + [lindex [crossing_gap $pins fast] 2] < 20} break
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins -of_objects [get_nets [$port getName]] -filter "direction == input"] \
    -location [list [expr {$root_x + 0.5 * $index}] $root_y] -buffer_name clkbuf_axi_delay_$index \
    -net_name clknet_axi_delay_$index
  estimate_parasitics -placement
}
puts "cts: $index buffers at the root of axi_clk"
report_crossing balanced $pins
report_lane_balance balanced

# scan chains in the order of the clock leaves
# The chains were stitched by location before the tree, so neighbours in a chain often hang on
# different leaves, and each such shift path, with no logic in it, missed hold by the skew between
# two leaves. Each run of flops that are joined QN to SI is put in the order of their leaf nets,
# taken in the order in which each leaf first appears in the run, so that a chain changes leaf
# about once for each leaf it visits. Buffered links, lanes and ports end a run and stay as they are.
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_flop {iterm} {
  if {$iterm eq "" || [[$iterm getMTerm] getName] ne "QN"} {
    return ""
  }
  set inst [$iterm getInst]
  if {![string match SDF* [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

# runs of flops, each with the pin that follows its last flop, from the chain's end backwards
proc scan_runs {port} {
  set net [$port getNet]
  set runs {}
  for {set guard 0} {$guard < 100000} {incr guard} {
    set driver [scan_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} break
    if {[scan_flop $driver] eq ""} {
      set input [$inst findITerm A]
      if {$input eq "NULL"} break
      set follower $input
      set net [$input getNet]
      continue
    }
    set run {}
    while {[set flop [scan_flop $driver]] ne ""} {
      set run [linsert $run 0 $flop]
      set net [[$flop findITerm SI] getNet]
      set driver [scan_driver $net]
    }
    lappend runs [list $run $follower]
    set follower ""
  }
  return $runs
}

set scan_moves 0
set scan_leaves 0
foreach port [$block getBTerms] {
  if {![string match {scan_out*} [$port getName]]} continue
  set follower ""
  foreach entry [scan_runs $port] {
    lassign $entry run follower
    if {[llength $run] < 3 || $follower eq ""} continue
    # The run's last flop stays last: its QN net also carries its functional loads and the pin
    # that follows the run, which may be a repeater of that logic rather than a scan-only cell.
    set first_net [[[lindex $run 0] findITerm SI] getNet]
    set leaves {}
    foreach flop [lrange $run 0 end-1] {
      dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set order [concat {*}[dict values $leaves] [list [lindex $run end]]]
    incr scan_leaves [dict size $leaves]
    if {$order eq $run} continue
    foreach flop $order {
      [$flop findITerm SI] disconnect
    }
    set net $first_net
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
    }
    incr scan_moves
  }
}
puts "cts: $scan_moves runs of scan flops put in the order of $scan_leaves clock leaves"

# As at placement, scan_en is free here so that the shift paths get hold repair.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
report_corners tree
report_clock_skew -digits 1
report_clock_latency -digits 1 > $reports/6_cts_latency.rpt

# timing repair at both corners
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 80
# Pin swapping changed the function of some registers in the lane, so it is left out here too.
repair_timing -setup -setup_margin 20 -skip_pin_swap
# Hold is repaired 10 ps past zero, which leaves room for the 4 to 6 ps that flat timing takes.
# The cap on buffers is raised from 20% of the instances, because the scan chains pass between
# gated and free branches of the tree. Setup violations are not allowed: the return registers
# would take hold buffers for the nearest lanes behind the OR merge, in the farthest lanes' path
# too, which took setup from -307 to -795 ps.
repair_timing -hold -hold_margin 10 -max_buffer_percent 40

detailed_placement
check_placement -verbose
global_connect

# reports in the functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_corners cts
report_lane_balance cts
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/6_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/6_cts_hold.rpt
report_clock_skew -digits 1
report_design_area
# Unconstrained points are listed, not stopped at, since sign-off judges the constraints.
check_setup -verbose > $reports/6_cts_check_setup.rpt
set stream [open $reports/6_cts_check_setup.rpt]
puts "cts: check_setup lists [regexp -all -line {^  \S} [read $stream]] items"
close $stream

write_db $::env(SEARCH_DB)
