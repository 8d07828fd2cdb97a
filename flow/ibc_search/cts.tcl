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

# clock tree of clk, designed from the floorplan
# A trunk runs from the west clk port along the north band to the strip's centre, where a binary
# tree of equal arms (256, 128 and 64 um) reaches one leaf buffer above each lane's clock pin. Each
# leaf drives its lane and the roots of its column's register groups in both bands, so no register
# hangs more than half a lane pitch from its leaf. Inside a group, every clock gate and one buffer
# for the free registers form the branches, and the builder grows only these branches' trees.
# Each branch is then delayed with buffers at its root until its registers, or the lane's registers
# behind its clock pin, meet the latest branch at both corners.
set tree_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set branch_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set row_height 0.27

proc um {value} {
  return [expr {round($value * $::micron)}]
}

proc clock_buffer {name master x y} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc drive {inst net} {
  [$inst findITerm Y] connect $net
}

proc feed {inst net} {
  [$inst findITerm A] connect $net
}

# the bands from the rows, the lanes by their lane_id order
set row_ys [lsort -real -unique [lmap row [$block getRows] {expr {[[$row getBBox] yMin] / double($micron)}}]]
set south_top 0
set north_bottom 0
foreach low [lrange $row_ys 0 end-1] high [lrange $row_ys 1 end] {
  if {$high - $low > $north_bottom - $south_top} {
    set south_top [expr {$low + $row_height}]
    set north_bottom $high
  }
}
set lane_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ibc_lane"} {
    lappend lane_insts [list [[$inst getBBox] xMin] $inst]
  }
}
set lane_insts [lmap item [lsort -integer -index 0 $lane_insts] {lindex $item 1}]
set pin_x {}
foreach inst $lane_insts {
  lassign [[$inst findITerm clk] getAvgXY] found x y
  lappend pin_x [expr {$x / double($micron)}]
}
set lane_pitch [expr {([lindex $pin_x end] - [lindex $pin_x 0]) / 7.0}]
# the tree runs above the tap registers' rows
set tree_y [expr {$north_bottom + 16 * $row_height}]

# sinks of clk by column and band
set clk_net [[$block findBTerm clk] getNet]
set groups [dict create]
foreach iterm [$clk_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "ibc_lane"} continue
  lassign [$iterm getAvgXY] found x y
  set x [expr {$x / double($micron)}]
  set column [expr {max(0, min(7, int(round(($x - [lindex $pin_x 0]) / $lane_pitch))))}]
  set band [expr {$y / double($micron) < $south_top + 1.0 ? "south" : "north"}]
  dict lappend groups "$band $column" $iterm
}

# trunk from the west port to the centre
set centre [expr {([lindex $pin_x 3] + [lindex $pin_x 4]) / 2}]
set port_net $clk_net
set sinks [lmap iterm [$clk_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach iterm $sinks {
  $iterm disconnect
}
set net $port_net
set trunk_step 125.0
set trunk_stops [expr {int(ceil($centre / $trunk_step))}]
for {set stop 1} {$stop < $trunk_stops} {incr stop} {
  set inst [clock_buffer clk_trunk_$stop $tree_buffer [expr {$stop * $centre / $trunk_stops}] $tree_y]
  feed $inst $net
  set net [clock_net clknet_trunk_$stop]
  drive $inst $net
}

# binary tree from the centre to one leaf per lane
set inst [clock_buffer clk_tree_centre $tree_buffer $centre $tree_y]
feed $inst $net
set level_nets [list [clock_net clknet_tree_centre]]
drive $inst [lindex $level_nets 0]
foreach {level span} {half 4 quarter 2 leaf 1} {
  set next {}
  for {set index 0} {$index < 8 / $span} {incr index} {
    set lanes_in [lrange $pin_x [expr {$index * $span}] [expr {($index + 1) * $span - 1}]]
    set x [expr {[tcl::mathop::+ {*}$lanes_in] / $span}]
    set inst [clock_buffer clk_tree_${level}_$index $tree_buffer $x $tree_y]
    feed $inst [lindex $level_nets [expr {$index / 2}]]
    set net [clock_net clknet_tree_${level}_$index]
    drive $inst $net
    lappend next $net
  }
  set level_nets $next
  dict set tree_nets $level $next
}

# lanes, and the group roots of each column with their branches
set branches {}
foreach lane_inst $lane_insts column {0 1 2 3 4 5 6 7} {
  set pin [$lane_inst findITerm clk]
  $pin connect [lindex $level_nets $column]
  lappend branches [list lane [$lane_inst getName]/clk [$lane_inst getName]]
}
set direct_count 0
dict for {key iterms} $groups {
  lassign $key band column
  set gates {}
  set flops {}
  foreach iterm $iterms {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates $iterm
    } else {
      lappend flops $iterm
    }
  }
  set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
  set root_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / $micron}]
  # The write and prediction buses cross over lanes 3 and 4, so the south roots of those columns
  # stand under the next gap outwards, where their clock crosses clear of any bus.
  if {$band eq "south" && $column in {3 4}} {
    set inner [lindex $lane_insts [expr {$column == 3 ? 2 : 4}]]
    set outer [lindex $lane_insts [expr {$column == 3 ? 3 : 5}]]
    set root_x [expr {([[$inner getBBox] xMax] + [[$outer getBBox] xMin]) / 2.0 / $micron}]
  }
  set feed_net [lindex $level_nets $column]
  # A buffer of its own at the leaves' level, fed by the quarter above the gap, drives the crossing
  # to the south band, which a leaf loaded with its lane and the north group would drive too slowly.
  if {$band eq "south"} {
    set cross [clock_buffer clk_cross_$column $tree_buffer $root_x [expr {$north_bottom + 13 * $row_height}]]
    feed $cross [lindex [dict get $tree_nets quarter] [expr {$column / 2}]]
    set feed_net [clock_net clknet_cross_$column]
    drive $cross $feed_net
  }
  set root [clock_buffer clk_group_${band}_$column $tree_buffer \
    $root_x [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / $micron}]]
  feed $root $feed_net
  set root_net [clock_net clknet_group_${band}_$column]
  drive $root $root_net
  foreach iterm $gates {
    $iterm connect $root_net
    set gate [$iterm getInst]
    lappend branches [list gate [$gate getName]/CLK [$gate getName]]
  }
  if {[llength $flops]} {
    set xs [lmap iterm $flops {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $flops {lindex [$iterm getAvgXY] 2}]
    set direct [clock_buffer clk_free_${band}_$column $tree_buffer \
      [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / $micron}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / $micron}]]
    feed $direct $root_net
    set direct_net [clock_net clknet_free_${band}_$column]
    drive $direct $direct_net
    foreach iterm $flops {
      $iterm connect $direct_net
    }
    lappend branches [list free [$direct getName]/A [$direct getName]]
    incr direct_count
  }
  puts "cts: group $band $column: [llength $gates] clock gates, [llength $flops] free registers"
}
puts "cts: trunk of [expr {$trunk_stops - 1}] buffers, tree of 15, [llength $branches] branches"
detailed_placement

# branch trees
set branch_nets {}
foreach branch $branches {
  lassign $branch kind pin name
  if {$kind eq "lane"} continue
  set inst [$block findInst $name]
  set output [expr {$kind eq "gate" ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
  lappend branch_nets [[$output getNet] getName]
}
lappend branch_nets [[[$block findBTerm axi_clk] getNet] getName]
clock_tree_synthesis -clk_nets [join $branch_nets " "] -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -apply_ndr none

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

# registers behind a branch root, through the branch's clock buffers
proc branch_sinks {inst kind} {
  set output [$inst findITerm [expr {$kind eq "gate" ? "GCLK" : "Y"}]]
  set pending [list [$output getNet]]
  set sinks {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[[$load getMaster] isSequential]} {
        lappend sinks [sta::find_pin [$load getName]/[[$iterm getMTerm] getName]]
      } else {
        foreach pin [$load getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend pending [$pin getNet]
          }
        }
      }
    }
  }
  return $sinks
}

set branch_pins [dict create]
foreach branch $branches {
  lassign $branch kind pin name
  if {$kind eq "lane"} {
    dict set branch_pins $pin [sta::find_pin $pin]
  } else {
    dict set branch_pins $pin [branch_sinks [$block findInst $name] $kind]
  }
}

# mean arrival of a branch's registers, a lane's through its own insertion delay
proc branch_arrival {branch corner} {
  lassign $branch kind pin name
  set arrivals [lmap sink [dict get $::branch_pins $pin] {arrival $sink $corner}]
  if {$kind eq "lane"} {
    return [expr {[mean $arrivals] + [lane_insertion $corner]}]
  }
  return [mean $arrivals]
}

# Buffers go in at each branch root in rounds. The first round adds 70% of what a buffer's
# assumed delay says is missing, since a chain in front of a large clock pin runs slower than the
# estimate and a buffer cannot be taken out again. Later rounds use the delay that each branch's
# own buffers gave. The target is set once, from the latest branch before any delay, so that a
# branch that went past it does not pull the others along.
set pad_delay {slow 22.0 fast 11.0}
set own_delay [dict create]
set pads 0
foreach round {1 2 3 4} {
  set arrivals [dict create]
  foreach corner {slow fast} {
    foreach branch $branches {
      dict set arrivals $corner [lindex $branch 1] [branch_arrival $branch $corner]
    }
  }
  if {$round == 1} {
    set target [dict create]
    foreach corner {slow fast} {
      dict set target $corner [tcl::mathfunc::max {*}[dict values [dict get $arrivals $corner]]]
    }
  } else {
    # each delayed branch's own delay per buffer, from the round before
    dict for {pin count} $added {
      set step 0.0
      foreach corner {slow fast} {
        set step [expr {$step + ([dict get $arrivals $corner $pin] - [dict get $previous $corner $pin]) / $count}]
      }
      # a step far from the assumed one comes from a branch that barely moved, and is not used
      set assumed [expr {[dict get $pad_delay slow] + [dict get $pad_delay fast]}]
      if {$step > 0.8 * $assumed && $step < 2.0 * $assumed} {
        dict set own_delay $pin $step
      }
    }
  }
  set stream [open $reports/6_cts_branches_$round.rpt w]
  foreach branch $branches {
    lassign $branch kind pin name
    puts $stream [format "%-5s %8.1f %8.1f %s" $kind [dict get $arrivals slow $pin] [dict get $arrivals fast $pin] $pin]
  }
  close $stream
  set share [expr {$round == 1 ? 0.7 : 1.0}]
  set added [dict create]
  foreach branch $branches {
    lassign $branch kind pin name
    set short 0.0
    foreach corner {slow fast} {
      set short [expr {$short + [dict get $target $corner] - [dict get $arrivals $corner $pin]}]
    }
    set step [expr {[dict exists $own_delay $pin] ? [dict get $own_delay $pin] : [dict get $pad_delay slow] + [dict get $pad_delay fast]}]
    set count [expr {int(floor($share * $short / $step + 0.5))}]
    if {$count <= 0} continue
    lassign [[sta::sta_to_db_pin [sta::find_pin $pin]] getAvgXY] found x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [sta::find_pin $pin] \
        -location [list [expr {$x / double($micron) + 0.5 * $index}] [expr {$y / double($micron) + 1.0}]] \
        -buffer_name clkbuf_pad_$pads -net_name clknet_pad_$pads
      incr pads
    }
    dict set added $pin $count
  }
  set previous $arrivals
  estimate_parasitics -placement
  puts [format "cts: round %d, %d branches delayed towards %.1f ps (slow) and %.1f ps (fast)" \
    $round [dict size $added] [dict get $target slow] [dict get $target fast]]
  if {![dict size $added]} break
}
puts "cts: $pads delay buffers at the branch roots"
detailed_placement
estimate_parasitics -placement

# clock arrival by group
proc report_groups {stage} {
  set patterns {
    taps u_broadcast.g_tap* return u_return.* prediction u_prediction.* "write buffer" u_sequencer.u_write_buffer.*
    candidate u_candidate.* compare u_compare.* sequencer u_sequencer.* "register file" u_registers.*
  }
  set groups [dict create]
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[get_property $cell ref_name] eq "ibc_lane"} continue
    set group other
    foreach {label pattern} $patterns {
      if {[string match $pattern $name]} {
        set group $label
        break
      }
    }
    set pin [clock_pin $cell]
    if {[llength $pin] == 1} {
      dict lappend groups $group $pin
    }
  }
  set lines [list [format "%-14s %6s %8s %8s %8s %8s %8s %8s" group count "SS mean" "SS min" "SS max" "FF mean" "FF min" "FF max"]]
  set lane_values {}
  foreach corner {slow fast} {
    dict set lane_values $corner [lmap {lane pin} $::lanes {expr {[arrival $pin $corner] + [lane_insertion $corner]}}]
  }
  set rows [list lanes 8 [dict get $lane_values slow] [dict get $lane_values fast]]
  dict for {group pins} $groups {
    lappend rows $group [llength $pins] [lmap pin $pins {arrival $pin slow}] [lmap pin $pins {arrival $pin fast}]
  }
  foreach {group count slow fast} $rows {
    lappend lines [format "%-14s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $group $count [mean $slow] \
      [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] [mean $fast] [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
  }
  set stream [open $::reports/6_cts_clock_groups_$stage.rpt w]
  puts $stream [join $lines \n]
  close $stream
  puts "cts: clock arrival by group ($stage), ps, lanes through their own insertion delay"
  puts [join $lines \n]
}
report_groups tree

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
# The chains are stitched by location before the tree, so neighbours in a chain often hang on
# different leaves, and such a shift path, with no logic in it, has the skew between two leaves
# against its hold. Each run of flops that are joined QN to SI is put in the order of their leaf
# nets, taken in the order in which each leaf first appears in the run, so that a chain changes leaf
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

# constraints on the finished tree
# The port budgets count from the register whose clock arrives nearest the mean, taken as the
# constraints are read. They are read again once the tree's wires are estimated and its branches
# delayed, so that the repairs take the reference that the routed top has, and the wires are
# estimated again after them for their output loads.
estimate_parasitics -placement
read_sdc $::env(SEARCH_SDC)

# As at placement, scan_en is free here so that the shift paths get hold repair.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
report_corners tree
report_clock_skew -digits 1
report_clock_latency -digits 1 > $reports/6_cts_latency.rpt

# timing repair at both corners
# fanout limit and scan flop sizes as at placement
set_max_fanout 24 [current_design]
unset_dont_use {SDFH*}
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 80
# Pin swapping is left out, as in the lane, since it can change the function of a register.
repair_timing -setup -setup_margin 20 -skip_pin_swap
# Hold is repaired 10 ps past zero, which leaves room for the 4 to 6 ps that flat timing takes.
# The cap on buffers is raised from 20% of the instances, because the scan chains pass between
# gated and free branches of the tree. Setup violations are not allowed: hold buffers on the return
# registers for the nearest lanes would stand behind the OR merge, in the farthest lanes' paths too.
# Hold repair takes the super-low-threshold delay cells only. A port path's budget counts from the
# mean clock arrival, so the 5% derates on a clock latency of about 1 ns leave it a narrow window
# between setup at SS and hold at FF. The regular delay cells are about 1.98 times slower at SS than
# at FF and the super-low ones 1.65 times, so the same hold fix at FF costs less setup at SS.
set_dont_use {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 10 -max_buffer_percent 40

detailed_placement
check_placement -verbose
global_connect

# reports in the functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_corners cts
report_lane_balance cts
report_groups cts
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
