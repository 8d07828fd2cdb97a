# sta -no_init -exit scripts/port_clock.tcl, one corner a session
set corner $::env(PORT_CORNER)
set top_netlist $::env(PORT_TOP_NETLIST)
set top_spef $::env(PORT_TOP_SPEF)
set lane_lib $::env(PORT_LANE_LIB)
set window $::env(PORT_WINDOW_PS)
set failures 0

proc verdict {passed item text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] port_clock $item: $text"
  if {!$passed} { incr ::failures }
}

proc finish {} {
  puts "port_clock $::corner: $::failures failed"
  exit [expr {$::failures > 0}]
}

foreach file [list $top_netlist $top_spef $lane_lib] {
  if {![file exists $file]} {
    verdict 0 "inputs $corner" "$file not found"
  }
}
if {$failures} { finish }

# insertion delay inside the lane, as its view gives it
set file [open $lane_lib]
set text [read $file]
close $file
set insertion {}
foreach {match side value} [regexp -all -inline \
  {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text] {
  dict lappend insertion $side $value
}
if {[llength [dict get [dict merge {min {} max {}} $insertion] min]] != 1
    || [llength [dict get [dict merge {min {} max {}} $insertion] max]] != 1} {
  verdict 0 "view $corner" "$lane_lib has no single min and max clock tree path on clk"
  finish
}
set lane_insertion [expr {([dict get $insertion min] + [dict get $insertion max]) / 2.0}]

# routed top with the lanes' views
source [file dirname [info script]]/../flow/common/kit.tcl
foreach file [kit_liberty_files $corner] {
  read_liberty $file
}
read_liberty $lane_lib
read_verilog $top_netlist
link_design ibc_search
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1

# parasitics before the SDC's arrival query, and again after it
read_spef $top_spef
read_sdc constraints/ibc_search.sdc
set_propagated_clock [all_clocks]
read_spef $top_spef
report_checks -path_delay max > /dev/null

# mean of the early and late arrival of the clock's rising edge
proc arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] in {CLK clk}} { lappend pins $pin }
    }
  }
  return $pins
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set lanes [get_cells -filter "ref_name == ibc_lane" *]
if {[llength $lanes] != 8} {
  verdict 0 "lanes $corner" "[llength $lanes] ibc_lane instances"
  finish
}

set pin_arrivals {}
foreach lane $lanes {
  set name [get_full_name $lane]
  set clock_pin [get_pins -of_objects $lane -filter "lib_pin_name == clk"]
  set pin_arrival [arrival $clock_pin]
  lappend pin_arrivals $pin_arrival
  set inside [expr {$pin_arrival + $lane_insertion}]

  # tap registers drive the broadcast pins, return registers capture the return pins
  set inputs [get_pins -of_objects $lane -filter "direction == input && lib_pin_name =~ bc_*"]
  set outputs [get_pins -of_objects $lane -filter "direction == output && lib_pin_name =~ ret_*"]
  set taps [clock_pins [get_fanin -to $inputs -startpoints_only -only_cells -flat]]
  set returns [clock_pins [get_fanout -from $outputs -endpoints_only -only_cells -flat]]
  if {![llength $taps] || ![llength $returns]} {
    verdict 0 "$name $corner" "[llength $taps] tap and [llength $returns] return registers found"
    continue
  }
  set tap_arrival [mean [lmap pin $taps {arrival $pin}]]
  set return_arrival [mean [lmap pin $returns {arrival $pin}]]
  set to_lane [expr {$inside - $tap_arrival}]
  set from_lane [expr {$return_arrival - $inside}]
  verdict [expr {abs($to_lane) <= $window && abs($from_lane) <= $window}] "$name $corner" [format \
    "clk pin %.1f ps, with the lane's %.1f ps inside %.1f ps; %d tap registers at %.1f ps (lane %+.1f), %d return registers at %.1f ps (%+.1f against the lane), window %g ps" \
    $pin_arrival $lane_insertion $inside [llength $taps] $tap_arrival $to_lane [llength $returns] $return_arrival \
    $from_lane $window]
}

set spread [expr {[tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals]}]
verdict [expr {$spread <= $window}] "lane clk pins $corner" [format "%.1f to %.1f ps, spread %.1f ps, window %g ps" \
  [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals] $spread $window]

finish
