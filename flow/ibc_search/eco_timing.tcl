source [file dirname [info script]]/../common/kit.tcl
source [file dirname [info script]]/../ibc_lane/timing.tcl
source [file dirname [info script]]/reroute.tcl

read_db $::env(SEARCH_INPUT)
set block [ord::get_db_block]
set reports $::env(SEARCH_REPORTS)

set ::clock_tree_built 1
read_kit_liberty {slow fast}
foreach corner {slow fast} {
  read_liberty -corner $corner $::env(LANE_VIEWS)/ibc_lane_$corner.lib
}
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5

# cells as routed
proc physical {inst} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]
}
array set base_place {}
array set base_master {}
set base_count 0
foreach inst [$block getInsts] {
  if {[physical $inst]} continue
  set base_place([$inst getName]) [$inst getLocation]
  set base_master([$inst getName]) [[$inst getMaster] getName]
  incr base_count
}

record_routed_top

# extracted parasitics for every net as routed
# The placement estimate is set first, so that the nets that the repair changes are estimated
# from their pins. Every other net keeps the extracted values read after it. The repair runs
# without the router's state, since in a global route session every net that it changes goes
# back to the router, which makes the repair too slow to finish.
remove_fillers
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SEARCH_SPEF)
}

# constraints on the extracted tree
# The port budgets count from the register whose clock arrives nearest the mean, so the
# constraints are read after the extracted parasitics, which place that register as sign-off
# does. The parasitics are read once more after them, for their output loads.
read_sdc $::env(SEARCH_SDC)

# scan input margin
# The lane's timing view gives its scan_in pins one scalar setup time, about 35 ps less than the
# path through the lane's hold cells to its first scan flop, which flat timing reads from the
# lane's netlist. The scan inputs are repaired here with 40 ps more input delay than the functional
# mode's budget, so that the top's part of those paths leaves room for the lane's.
set_input_delay {*}[at_mean_arrival clk] -max [expr {100 + 40}] [get_ports {scan_in[*]}]

# input hold margin
# Flat timing reads hold from the core's inputs up to 10 ps worse than the top's own sign-off, so
# hold from them is repaired with 20 ps less minimum input delay than their budget.
set core_inputs [get_ports {cand_valid cand_data[*] orig_valid orig_data[*] recon_valid recon_addr[*] \
  recon_strobe[*] recon_data[*] res_ready pred_ready}]
set_input_delay {*}[at_mean_arrival clk] -min -20 $core_inputs

# The same margin covers the scan inputs, whose paths end at a lane's first scan flop behind the
# lane's scalar hold time, and the register file's inputs, which flat timing also reads worse.
set_input_delay {*}[at_mean_arrival clk] -min -20 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival axi_clk] -min -20 [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid \
  s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(SEARCH_SPEF)
}
report_corners extracted

# lane clock pins on the routed tree
# The tree stage balances each lane against its tap and return registers on estimated clock
# wires, and the routed wires move them apart. Each lane takes the number of buffers in front of
# its clock pin that brings it nearest, at both corners, to the middle of its tap and return
# registers.
proc clock_arrival {pin corner} {
  return [get_property $pin [dict get {slow arrival_max_rise fast arrival_min_rise} $corner]]
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $corner]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

proc register_clock_pins {cells} {
  return [get_pins -of_objects $cells -filter "is_register_clock == 1"]
}

set lane_insertion {}
foreach corner {slow fast} {
  set stream [open $::env(LANE_VIEWS)/ibc_lane_$corner.lib]
  set text [read $stream]
  close $stream
  set side [dict get {slow max fast min} $corner]
  set pattern "timing_type : ${side}_clock_tree_path;"
  append pattern {\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
  if {![regexp $pattern $text -> value]} {
    error "eco: no ${side}_clock_tree_path at the clock pin of the lane's $corner view"
  }
  dict set lane_insertion $corner $value
}

set pad_delay {slow 22.0 fast 11.0}
set stage [file rootname [file tail $::env(SEARCH_DB)]]
set lane_pads 0
foreach lane [get_cells -filter "ref_name == ibc_lane" *] {
  set clock_pin [get_pins -of_objects $lane -filter "lib_pin_name == clk"]
  set inputs [get_pins -of_objects $lane -filter "direction == input && lib_pin_name =~ bc_*"]
  set outputs [get_pins -of_objects $lane -filter "direction == output && lib_pin_name =~ ret_*"]
  set taps [register_clock_pins [get_fanin -to $inputs -startpoints_only -only_cells -flat]]
  set returns [register_clock_pins [get_fanout -from $outputs -endpoints_only -only_cells -flat]]
  set best_count 0
  set best_offset ""
  for {set count 0} {$count <= 4} {incr count} {
    set offset 0.0
    foreach corner {slow fast} {
      set inside [expr {[clock_arrival $clock_pin $corner] + [dict get $lane_insertion $corner] \
        + $count * [dict get $pad_delay $corner]}]
      set middle [expr {([mean_arrival $taps $corner] + [mean_arrival $returns $corner]) / 2.0}]
      set offset [expr {max($offset, abs($inside - $middle))}]
    }
    if {$best_offset eq "" || $offset < $best_offset} {
      set best_count $count
      set best_offset $offset
    }
  }
  lassign [[sta::sta_to_db_pin $clock_pin] getAvgXY] found x y
  set micron [$block getDbUnitsPerMicron]
  for {set index 0} {$index < $best_count} {incr index} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $clock_pin \
      -location [list [expr {$x / double($micron) + 0.5 * $index}] [expr {$y / double($micron) + 1.0}]] \
      -buffer_name clkbuf_${stage}_lane_$lane_pads -net_name clknet_${stage}_lane_$lane_pads
    incr lane_pads
  }
  puts [format "eco: %s takes %d clock buffers, %.1f ps from the middle of its tap and return registers" \
    [get_full_name $lane] $best_count $best_offset]
}

# clock offsets, in the last round only
# Registers are moved behind a chain of buffers below their own leaf net, one chain for each leaf,
# placed at the middle of the registers that it clocks.
proc delay_clock_pins {pins count name} {
  global block stage
  set micron [$block getDbUnitsPerMicron]
  set leaves [dict create]
  foreach pin $pins {
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set added 0
  dict for {leaf loads} $leaves {
    set xs {}
    set ys {}
    foreach pin $loads {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $micron}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $micron}]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads \
        -location [list [expr {$x + 0.5 * $index}] [expr {$y + 1.0}]] \
        -buffer_name clkbuf_${stage}_${name}_$added -net_name clknet_${stage}_${name}_$added
      incr added
    }
  }
  return $added
}

proc worst_setup {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -path_delay max -scenes slow -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "eco: no setup path for $args"
  }
  return $worst
}

if {$::env(SEARCH_CLOCK_OFFSETS)} {
  # port registers of clk
  # The write buffer's input registers sit in the south band, whose clock reaches the band across
  # the lanes and arrives early there as routed. Each leaf's port registers take the fewest
  # buffers that bring their mean within half of the port skew window (5% of the period) of
  # the mean of all port registers of clk at both corners, or else the count that comes nearest.
  # Fewer buffers leave the inputs more hold slack.
  set core_ports {cand_* orig_* recon_* res_* pred_*}
  set port_cells [concat [get_fanout -from [get_ports -filter "direction == input" $core_ports] -endpoints_only -only_cells -flat] \
    [get_fanin -to [get_ports -filter "direction == output" $core_ports] -startpoints_only -only_cells -flat]]
  set port_pins {}
  foreach pin [register_clock_pins $port_cells] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] ne "ibc_lane"} {
      dict set port_pins [get_full_name $pin] $pin
    }
  }
  set port_pins [dict values $port_pins]
  set port_mean [dict create]
  foreach corner {slow fast} {
    dict set port_mean $corner [mean_arrival $port_pins $corner]
  }
  set port_leaves [dict create]
  foreach pin $port_pins {
    dict lappend port_leaves [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set port_tolerance [expr {0.05 * 889.0 / 2}]
  set port_pads 0
  set port_moved 0
  dict for {leaf pins} $port_leaves {
    set best_count 0
    set best_offset ""
    for {set count 0} {$count <= 3} {incr count} {
      set offset 0.0
      foreach corner {slow fast} {
        set shifted [expr {[mean_arrival $pins $corner] + $count * [dict get $pad_delay $corner]}]
        set offset [expr {max($offset, abs($shifted - [dict get $port_mean $corner]))}]
      }
      if {$best_offset eq "" || $offset < $best_offset} {
        set best_count $count
        set best_offset $offset
      }
      if {$offset <= $port_tolerance} break
    }
    if {$best_count > 0} {
      incr port_pads [delay_clock_pins $pins $best_count port]
      incr port_moved [llength $pins]
    }
  }
  puts [format "eco: %d port registers of clk, mean %.1f ps (SS) and %.1f ps (FF), %d of them behind %d clock buffers" \
    [llength $port_pins] [dict get $port_mean slow] [dict get $port_mean fast] $port_moved $port_pads]

  # capture of the map's validity check
  # The check reduces the whole 256-unit map into record_slot_valid in one cycle, and its records
  # are read by the compare only after the block's passes. The records are clocked later by the
  # number of buffers that best balances the setup slack of the check against that of the
  # record's own paths into the compare.
  set slot_cells [get_cells u_candidate.record_slot_valid*]
  set slot_clock_pins [register_clock_pins $slot_cells]
  set slot_data_pins [get_pins -of_objects $slot_cells -filter "lib_pin_name == D"]
  set into [worst_setup -to $slot_data_pins]
  set out [worst_setup -from $slot_clock_pins]
  set step [dict get $pad_delay slow]
  set slot_count [expr {max(0, min(3, int(round(($out - $into) / (2.0 * $step)))))}]
  set slot_pads [delay_clock_pins $slot_clock_pins $slot_count slot]
  puts [format "eco: %d record_slot_valid registers, setup %.1f ps into them and %.1f ps out of them, %d clock buffers each, %d in all" \
    [llength $slot_clock_pins] $into $out $slot_count $slot_pads]
  puts [format "eco: after the offsets, setup %.1f ps into the records and %.1f ps out of them" \
    [worst_setup -to $slot_data_pins] [worst_setup -from $slot_clock_pins]]
}

# repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB*xp67_ASAP7*}
# fanout limit and scan flop sizes as at placement
set_max_fanout 24 [current_design]
unset_dont_use {SDFH*}
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SEARCH_SETUP_MARGIN) -skip_pin_swap
# The delay cells are the super-low-threshold ones, as in the tree stage.
set_dont_use {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
# Hold buffers keep the round's setup margin, since the inputs that take hold buffers, such as
# pred_ready and orig_valid, have little setup slack too.
repair_timing -hold -hold_margin 5 -setup_margin $::env(SEARCH_SETUP_MARGIN) -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]
report_corners repaired

# Only new and resized cells move. The rest are locked through legalisation.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[physical $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[info exists base_master($name)] && $base_master($name) eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[physical $inst]} continue
  if {![info exists base_place($name)]} {
    incr added
    continue
  }
  if {$base_place($name) ne [$inst getLocation]} {
    incr moved
  }
  if {$base_master($name) ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "eco: $added cells added, $moved moved, $resized resized, of $base_count"

# incremental route
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2-M6 0.15
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M8 1.0
route_changed_nets
set fill {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill
check_placement -verbose
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/drc.rpt -droute_end_iter $::env(SEARCH_ROUTE_ITERATIONS) -verbose 1

# nets of the router's last markers, routed once more on their guides
# The second round left one short between a crossing and the M6 keep-out beside a lane through its
# last 16 iterations.
set marked {}
if {[file exists $reports/drc.rpt]} {
  set stream [open $reports/drc.rpt]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $stream]] {
    lappend marked $name
  }
  close $stream
}
set marked [lsort -unique $marked]
if {[llength $marked] > 0} {
  foreach name $marked {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $marked] nets of router markers routed again"
  detailed_route -output_drc $reports/drc.rpt -droute_end_iter $::env(SEARCH_ROUTE_ITERATIONS) -verbose 1
}
check_antennas -report_file $reports/antennas.rpt
write_db $::env(SEARCH_DB)

set markers 0
if {[file exists $reports/drc.rpt]} {
  set stream [open $reports/drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
puts "eco: $markers router markers"
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}
