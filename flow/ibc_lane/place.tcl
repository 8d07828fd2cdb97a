source [file dirname [info script]]/../common/kit.tcl
source [file dirname [info script]]/grid.tcl

load_stage $::env(LANE_INPUT) $::env(LANE_SDC)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set reports $::env(LANE_REPORTS)
file mkdir $reports

set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# Both sign-off modes hold scan_en constant, which would leave its net of 3,973 SE pins unbuffered
# and the shift paths from QN to SI untimed. Here scan_en is free, so that repair_design buffers it
# and the shift paths are timed. Its own transitions are not timed in this session, because scan_en
# settles between shift and capture and sign-off times neither mode's transition.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# cells the repairs may use: no scan-less DFFHQx4 and no clock gates beyond the RTL's own
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

# global placement
# The cells fill about a third of the free rows. A target density of 0.55 keeps the datapath
# compact between the columns and leaves the rest of the rows for the tree and hold buffers.
global_placement -timing_driven -density 0.55

# scan chains
# Four chains, each a quarter of the scan flops taken from south to north. A chain snakes through
# an odd number of bands from the west edge to the east edge, starting on the side of its pins.
proc chain_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
  }
}
set flops [lsort -real -index 2 $flops]
set per_chain [expr {int(ceil([llength $flops] / 4.0))}]

foreach chain {0 1 2 3} {
  set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set low [lindex $members 0 2]
  set high [lindex $members end 2]
  set bands [expr {max(1, int(round(($high - $low) / 4.0)))}]
  if {$bands % 2 == 0} {
    incr bands
  }
  set rows [lrepeat $bands {}]
  foreach flop $members {
    set band [expr {min($bands - 1, int($bands * ([lindex $flop 2] - $low) / max($high - $low, 0.001)))}]
    lset rows $band [linsert [lindex $rows $band] end $flop]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {[[$scan_in getBBox] yMin] / double($micron) > ($low + $high) / 2} {
    set rows [lreverse $rows]
  }

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set eastward 1
  foreach row $rows {
    set row [lsort -real -index 1 $row]
    if {!$eastward} {
      set row [lreverse $row]
    }
    foreach flop $row {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set previous [chain_net [$inst findITerm QN] "[$inst getName]_scan"]
    }
    set eastward [expr {!$eastward}]
  }
  # The last flop's output also feeds its own logic, so the port gets a buffer of its own. The RTL
  # ties scan_out low through a buffer, which is reused here: destroying a cell after the
  # timing-driven placement leaves the resizer a stale pin (ORD-2018, or a crash in repair_design).
  set old_net [$scan_out getNet]
  set driver [lindex [$old_net getITerms] 0]
  if {[llength [$old_net getITerms]] != 1 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan: scan_out\[$chain\] is not driven by one tie buffer"
  }
  set buffer [$driver getInst]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $previous
  set port_box [$scan_out getBBox]
  $buffer setLocation [expr {[$port_box xMin] - 2 * $micron}] [$port_box yMin]
  $buffer setPlacementStatus PLACED
  puts "scan: chain $chain holds [llength $members] flops in $bands bands"
}

# repair and legalisation
estimate_parasitics -placement
repair_design
# The final cost add keeps 90 ps of setup slack for the flipped-orientation term planned there, so
# its register is repaired against a bound 90 ps tighter than the clock's, in this session only.
set final_cost [get_pins u_cost.cost_field*/D]
set_max_delay [expr {[get_property [get_clocks clk] period] - 90}] -to $final_cost

# Placement estimates read the worst path about 45 ps faster than global routing does on this
# lane (M2 and M3 carry most wires), so setup is repaired to 50 ps of margin here.
# Pin swapping changed the function of 35 registers (the sign-off equivalence check), so it is left out.
repair_timing -setup -setup_margin 50 -repair_tns 100 -skip_pin_swap
unset_path_exceptions -to $final_cost
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# reports, with the sign-off constraints of the functional mode again
unset_path_exceptions -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout input_pins} -digits 1 \
  > $reports/5_place_setup.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -to $final_cost -format end > $reports/5_place_final_cost.rpt
report_design_area
require_constrained $reports/5_place_check_setup.rpt

write_db $::env(LANE_DB)
