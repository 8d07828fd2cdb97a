# sta -no_init -exit scripts/flat_timing.tcl, one mode and one corner a session
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set top_netlist $::env(FLAT_TOP_NETLIST)
set lane_netlist $::env(FLAT_LANE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set lane_spef $::env(FLAT_LANE_SPEF)
set name "$mode $corner"
set failures 0

proc verdict {passed item text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] flat_timing $item: $text"
  if {!$passed} { incr ::failures }
}

proc finish {} {
  puts "flat_timing $::name: $::failures failed"
  exit [expr {$::failures > 0}]
}

proc first_five {items} {
  if {![llength $items]} { return "" }
  return " ([join [lrange $items 0 4] {, }][expr {[llength $items] > 5 ? ", ..." : ""}])"
}

# Reports print a name with its brackets escaped or not. get_pins takes them as a pattern, so they
# are escaped there, and get_ports reads a bus bit only unescaped.
proc exact_pin {name} {
  set plain [string map {\\[ [ \\] ]} $name]
  if {[string first / $plain] < 0} {
    return [get_ports -quiet $plain]
  }
  return [get_pins -quiet [string map {[ \\[ ] \\]} $plain]]
}

proc read_annotation {file} {
  report_parasitic_annotation -report_unannotated > $file
  set handle [open $file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  set section ""
  set drivers [dict create unannotated {} partially {} unparsed {}]
  foreach line $lines {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line -> kind]} {
      set section [lindex $kind 0]
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> pin]} {
      dict lappend drivers $section $pin
    } elseif {$section ne "partially" || ![regexp {^  \S+$} $line]} {
      dict lappend drivers unparsed $line
    }
  }
  return $drivers
}

foreach file [list $top_netlist $lane_netlist $top_spef $lane_spef] {
  if {![file exists $file]} {
    verdict 0 "inputs $name" "$file not found"
  }
}
if {$failures} { finish }
file mkdir $reports

# design
source [file dirname [info script]]/../flow/common/kit.tcl
foreach file [kit_liberty_files $corner] {
  read_liberty $file
}
read_verilog $lane_netlist
read_verilog $top_netlist
link_design ibc_search

set missing {}
set physical 0
# A cell that no Liberty defines is linked as an empty module, so every instance but the lanes
# must have a Liberty cell.
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell ref_name] eq "ibc_lane" || [get_property $cell liberty_cell] ni {"" NULL}} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} {
    incr physical
  } else {
    lappend missing [get_full_name $cell]
  }
}
set lanes [get_cells -filter "ref_name == ibc_lane" *]
verdict [expr {![llength $missing] && [llength $lanes] == 8}] "link $name" \
  "[llength $lanes] lane netlists linked, [llength $missing] leaf cells without Liberty [lrange $missing 0 4]\
  ($physical physical cells without Liberty aside)"

# The SDC counts the port delays from the mean clock arrival at the port registers, so the
# parasitics must be read before it asks for arrivals. They are read again after it, since the timer
# keeps the reduced models from that first query.
read_spef $top_spef
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $lane_spef
}

# constraints, as signed off at each level
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc constraints/ibc_search.sdc
set_propagated_clock [all_clocks]
# The lanes' own SDC gives the macros 10% for their typical-only view; the top's SDC has no macro.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]

# parasitics, the lane's once for each copy
read_spef $top_spef
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $lane_spef
}
set drivers [read_annotation $reports/${mode}_${corner}_annotation_spef.rpt]

# The extraction writes no net for a driver without a load (unused top inputs, dangling lane outputs),
# so each such driver gets a zero pi model, which times exactly what its missing wire would.
set loadless {}
set unannotated [dict get $drivers unannotated]
if {[llength $unannotated] <= 2000} {
  foreach driver_name $unannotated {
    set driver [exact_pin $driver_name]
    if {[llength $driver] == 1 && [llength [get_fanout -from $driver -flat -pin_levels 1]] == 1} {
      lappend loadless $driver
    }
  }
}
foreach driver $loadless {
  sta::set_pi_model $driver 0 0 0
}

set drivers [read_annotation $reports/${mode}_${corner}_annotation.rpt]
set unannotated [dict get $drivers unannotated]
set partially [dict get $drivers partially]
set unparsed [dict get $drivers unparsed]
verdict [expr {![llength $unannotated] && ![llength $partially] && ![llength $unparsed]}] "parasitics $name" \
  "[llength $lanes] lane copies read with -path, [llength $loadless] drivers without a load given zero parasitics,\
  [llength $unannotated] drivers unannotated[first_five $unannotated], [llength $partially] partially\
  unannotated[first_five $partially], [llength $unparsed] lines unparsed[first_five $unparsed]"

# unclocked registers and unconstrained endpoints would hide paths
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks > $reports/${mode}_${corner}_check_setup.rpt
verdict [expr {[file size $reports/${mode}_${corner}_check_setup.rpt] == 0}] "clocked $name" \
  "check_setup [expr {[file size $reports/${mode}_${corner}_check_setup.rpt] ? "reports points" : "is clean"}]"

# The reset synchronisers' first stages have only the set_max_delay from their reset port, which
# check_setup counts as unconstrained, so endpoints fed by nothing else are set aside.
check_setup -verbose -unconstrained_endpoints > $reports/${mode}_${corner}_unconstrained.rpt
set file [open $reports/${mode}_${corner}_unconstrained.rpt]
set lines [split [string trim [read $file]] \n]
close $file
set reset_only 0
set open_ends {}
foreach line $lines {
  if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} continue
  if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
    lappend open_ends "unparsed '$line'"
    continue
  }
  set pin [exact_pin $endpoint]
  set sources {}
  if {[llength $pin]} {
    set sources [lsort -unique [lmap source [get_fanin -to $pin -startpoints_only -flat] {get_full_name $source}]]
  }
  if {[llength $sources] && [llength [lsearch -all -inline -not -regexp $sources {^(rst_n|axi_rst_n)$}]] == 0} {
    incr reset_only
  } else {
    lappend open_ends $endpoint
  }
}
# In scan_shift every D input is cut off by scan_en, so only func is judged.
set text "[llength $open_ends] unconstrained endpoints [lrange $open_ends 0 4] ($reset_only fed by a reset port alone aside)"
if {$mode eq "func"} {
  verdict [expr {![llength $open_ends]}] "constrained $name" $text
} else {
  puts "flat_timing constrained $name: $text, not judged in this mode"
}

# failing endpoints, each counted once across path groups
proc failing_endpoints {side args} {
  set ends [dict create]
  foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 \
    {*}$args] {
    if {[get_property $end slack] < 0} {
      dict set ends [get_full_name [$end pin]] 1
    }
  }
  return [dict size $ends]
}

# slack: setup at the slow corner, hold at both
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $reports/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/${mode}_${corner}_hold.rpt
foreach {check side} {setup max hold min} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  set text [format "WNS %+.1f ps, TNS %.1f ps, %d failing endpoints" $wns $tns [failing_endpoints $side]]
  if {$check eq "setup" && $corner ne "slow"} {
    puts "flat_timing $check $name: $text, not judged at this corner"
    continue
  }
  verdict [expr {$wns >= 0}] "$check $name" $text
}

# lanes: paths that start and end inside one copy, and every endpoint inside the copies
set lane_cells [dict create]
foreach cell [concat [all_registers -cells] [get_cells -hierarchical -filter "ref_name =~ ICG*" *]] {
  if {[regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane/} [get_full_name $cell] -> lane]} {
    dict lappend lane_cells $lane $cell
  }
}
set lane_ends [concat {*}[dict values $lane_cells]]
foreach {check side} {setup max hold min} {
  set worst ""
  foreach lane [lsort -integer [dict keys $lane_cells]] {
    set cells [dict get $lane_cells $lane]
    set end [lindex [find_timing_paths -from $cells -to $cells -path_delay $side -group_path_count 1 \
      -endpoint_path_count 1 -sort_by_slack] 0]
    if {$end eq ""} continue
    set slack [get_property $end slack]
    set endpoint [get_full_name [$end pin]]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $lane $endpoint]
    }
  }
  if {$worst eq ""} {
    verdict 0 "lanes $check $name" "no path inside any of the [dict size $lane_cells] lanes"
    continue
  }
  lassign $worst slack lane endpoint
  set cells [dict get $lane_cells $lane]
  report_checks -from $cells -to $cells -path_delay $side -digits 1 > $reports/${mode}_${corner}_lane_$check.rpt
  set failing 0
  if {$slack < 0} {
    foreach lane [dict keys $lane_cells] {
      set cells [dict get $lane_cells $lane]
      incr failing [failing_endpoints $side -from $cells -to $cells]
    }
  }
  set text [format "worst inside a lane %+.1f ps at %s, %d failing endpoints in %d lanes" $slack $endpoint $failing \
    [dict size $lane_cells]]
  set end [lindex [find_timing_paths -to $lane_ends -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack] 0]
  append text [format "; worst endpoint in a lane from any start %+.1f ps at %s from %s" [get_property $end slack] \
    [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]]
  if {$check eq "setup" && $corner ne "slow"} {
    puts "flat_timing lanes $check $name: $text, not judged at this corner"
    continue
  }
  verdict [expr {[dict size $lane_cells] == 8 && $slack >= 0}] "lanes $check $name" $text
}

# crossing registers: clock arrival at the capturing register against the launching one
# A path end is freed by the next query that updates arrivals, so its pins are read out first.
proc clock_pin {pin} {
  if {[string first / [get_full_name $pin]] < 0} { return port }
  foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $candidate lib_pin_name] in {CLK clk}} { return $candidate }
  }
  return ""
}

foreach {from to} {clk axi_clk axi_clk clk} {
  set paths {}
  foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1] {
    lappend paths [list [get_property $end startpoint] [$end pin] [get_property $end slack]]
  }
  set skews {}
  set ports {}
  set unread {}
  foreach path $paths {
    lassign $path startpoint endpoint slack
    set launch [clock_pin $startpoint]
    set capture [clock_pin $endpoint]
    set text [format "%s to %s %+.1f ps" [get_full_name $startpoint] [get_full_name $endpoint] $slack]
    if {$launch eq "" || $capture eq ""} {
      lappend unread $text
    } elseif {$launch eq "port" || $capture eq "port"} {
      lappend ports $text
    } else {
      lappend skews [expr {[get_property $capture arrival_max_rise] - [get_property $launch arrival_max_rise]}]
    }
  }
  # A path from or to a port has its clock arrival in the SDC's port delay, so it is listed with its
  # slack, which the setup and hold results above already count.
  foreach text $ports {
    puts "flat_timing crossing $from to $to $name: port path $text"
  }
  set text "[llength $paths] paths, [llength $skews] between registers, [llength $ports] from or to a port,\
    [llength $unread] with neither a clock pin nor a port at an end[first_five $unread]"
  if {![llength $paths] || [llength $unread]} {
    verdict 0 "crossing $from to $to $name" $text
    continue
  }
  if {[llength $skews]} {
    append text [format ", capture minus launch clock arrival %+.1f to %+.1f ps" [tcl::mathfunc::min {*}$skews] \
      [tcl::mathfunc::max {*}$skews]]
  }
  puts "flat_timing crossing $from to $to $name: $text"
}

finish
