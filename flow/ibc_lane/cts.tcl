source [file dirname [info script]]/../common/kit.tcl
source [file dirname [info script]]/grid.tcl
source [file dirname [info script]]/timing.tcl

load_stage $::env(LANE_INPUT) $::env(LANE_SDC) {slow fast}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set reports $::env(LANE_REPORTS)
file mkdir $reports

set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}
# The hold buffers are the kit's delay cells, which the pattern above would bar.
unset_dont_use {HB*xp67_ASAP7*}

# The platform's clock wire estimate is 51 ohm/um, while the tree runs on M5 at 19.
set_wire_rc -clock -layer M5

# macro clock pins
# The tree builder would put the eight macros on a tree of their own, clocked well ahead of the
# registers. Their clock pins leave the clock net for the build and join the register tree after it.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_clocks $pin
    $pin disconnect
  }
}

# clock tree
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# leaf nets of the ungated tree: clock buffers are followed from the port to the nets that reach registers
proc clock_leaves {} {
  set leaves {}
  set queue [list [[[ord::get_db_block] findBTerm clk] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers} { lappend leaves $net }
  }
  return $leaves
}

# Each macro gets a buffer of its own at its clock pin, fed from the net that feeds the leaf
# buffer nearest to the pin, so that it is clocked like the registers of that leaf. Hung on the
# leaf net itself, across up to 40 um of wire, the macros were clocked 40 to 90 ps after the registers.
set leaves [clock_leaves]
set index 0
foreach pin $macro_clocks {
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $iterm
        set best_distance $distance
      }
    }
  }
  set leaf_buffer [$best getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  $pin connect $feed
  set macro [[$pin getInst] getName]
  set side [expr {[[$pin getInst] getOrient] eq "MY" ? 1 : -1}]
  insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -net [$feed getName] \
    -load_pins [list [get_pins $macro/clk]] \
    -location [list [expr {$x / double($micron) + $side * 2.5}] [expr {$y / double($micron)}]] \
    -buffer_name clkbuf_macro_$index -net_name clknet_macro_$index
  incr index
  puts [format "cts: %s clock from %s, beside leaf buffer %s %.1f um away" $macro [$feed getName] \
    [$leaf_buffer getName] [expr {$best_distance / double($micron)}]]
}

# constraints with the built tree
# The SDC is read again so that the port budgets take their reference register from the tree.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)

# As at placement, scan_en is free here so that the shift paths get hold repair.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

estimate_parasitics -placement
report_corners tree
report_clock_skew -digits 1
report_clock_latency -digits 1 > $reports/6_cts_latency.rpt

# timing repair at both corners, slew with the same margin as at global route
repair_design -slew_margin 20 -cap_margin 20

# The final cost add keeps 90 ps of setup slack for the flipped-orientation term, as at placement.
set final_cost [get_pins u_cost.cost_field*/D]
set_max_delay [expr {[get_property [get_clocks clk] period] - 90}] -to $final_cost
# Pin swapping changes the function of some registers, as at placement, so it is left out.
repair_timing -setup -setup_margin 30 -repair_tns 100 -skip_pin_swap
unset_path_exceptions -to $final_cost

# Hold is repaired 10 ps past zero, because flat timing at the top reads hold inside a lane 4 to 6 ps worse.
repair_timing -hold -hold_margin 10

detailed_placement
check_placement -verbose
global_connect

# reports in the functional mode
unset_path_exceptions -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_corners cts
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/6_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/6_cts_hold.rpt
report_checks -path_delay max -scenes slow -to $final_cost -format end > $reports/6_cts_final_cost.rpt
report_clock_skew -digits 1
report_design_area
require_constrained $reports/6_cts_check_setup.rpt

write_db $::env(LANE_DB)
