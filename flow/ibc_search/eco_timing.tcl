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
# without the router's state, since in the session of a global route every net that the repair
# changed went back to the router, and the repair did not finish its first pass in 15 minutes.
remove_fillers
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SEARCH_SPEF)
}

# constraints on the extracted tree
# The port budgets count from the register whose clock arrives nearest the mean. Read before the
# parasitics, the constraints took a register clocked 27 ps earlier at SS than sign-off's, and the
# repair read the input paths 27 ps better than sign-off did. The parasitics are read once more
# after them, for their output loads.
read_sdc $::env(SEARCH_SDC)

# scan input margin
# The lane's timing view gives its scan_in pins one scalar setup time, about 35 ps less than the
# path through the lane's hold cells to its first scan flop, which flat timing reads from the
# lane's netlist. The scan inputs are repaired here with 40 ps more input delay than the functional
# mode's budget, so that the top's part of those paths leaves room for the lane's.
set_input_delay {*}[at_mean_arrival clk] -max [expr {100 + 40}] [get_ports {scan_in[*]}]

# input hold margin
# Flat timing read hold from orig_valid 5 ps worse than the top's own sign-off in the functional
# mode and 10 ps worse in scan shift, so hold from the core's inputs is repaired with 20 ps less
# minimum input delay than their budget.
set core_inputs [get_ports {cand_valid cand_data[*] orig_valid orig_data[*] recon_valid recon_addr[*] \
  recon_strobe[*] recon_data[*] res_ready pred_ready}]
set_input_delay {*}[at_mean_arrival clk] -min -20 $core_inputs

# The same margin covers the scan inputs, whose paths end at a lane's first scan flop behind the
# lane's scalar hold time, and the register file's inputs. Flat timing of the previous layout read
# hold 12.4 ps short from scan_in[1] into lane 0 and short from the register file's inputs.
set_input_delay {*}[at_mean_arrival clk] -min -20 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival axi_clk] -min -20 [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid \
  s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(SEARCH_SPEF)
}
report_corners extracted

# lane clock pins on the routed tree
# The tree stage balanced each lane against its tap and return registers on estimated clock wires.
# As routed, the two lanes at the east end were clocked about 40 ps early at SS, and their return
# registers fell outside the port window. Each lane takes the number of buffers in front of its
# clock pin that brings it nearest, at both corners, to the middle of its tap and return registers.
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
# Hold buffers keep the round's setup margin. Without it, hold buffers on pred_ready and orig_valid
# took their setup paths to 0 ps, and the route then left them at -15 ps.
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
