source [file dirname [info script]]/../common/kit.tcl

read_kit_lefs
read_lef $::env(LANE_VIEWS)/ibc_lane.lef
read_kit_liberty slow
read_liberty $::env(LANE_VIEWS)/ibc_lane_slow.lib
read_verilog $::env(SEARCH_BUILD)/1_synth.v
link_design ibc_search
read_sdc $::env(SEARCH_SDC)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::micron)}]
}

# lanes by their lane_id ties
set lanes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ibc_lane"} continue
  set lane 0
  foreach bit {0 1 2} {
    set net [[$inst findITerm lane_id\[$bit\]] getNet]
    if {$net eq "NULL"} {
      error "floorplan: [$inst getName] lane_id\[$bit\] is open"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[[$iterm getInst] getMaster] getName]
      }
    }
    if {[string match TIEHI* $driver]} {
      set lane [expr {$lane | (1 << $bit)}]
    } elseif {![string match TIELO* $driver]} {
      error "floorplan: [$inst getName] lane_id\[$bit\] is driven by '$driver', not a tie cell"
    }
  }
  if {[dict exists $lanes $lane]} {
    error "floorplan: lane $lane appears twice"
  }
  dict set lanes $lane $inst
}
if {[lsort -integer [dict keys $lanes]] ne {0 1 2 3 4 5 6 7}} {
  error "floorplan: expected lanes 0 to 7, found [lsort -integer [dict keys $lanes]]"
}

# return trunks as OR chains
# Each return register's cone, when it holds only OR gates and buffers fed by lane pins, is
# rebuilt as a chain of OR2 cells that takes in each lane at its pins, outermost lane first.
# Synthesis maps that OR to wide gates at the centre, which take every lane's output there alone.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

set lane_of [dict create]
dict for {lane inst} $lanes {
  dict set lane_of [$inst getName] $lane
}
set return_registers [dict create]
dict for {lane inst} $lanes {
  foreach iterm [$inst getITerms] {
    if {![string match ret_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pending [list [$iterm getNet]]
    set visited [dict create]
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if {[dict exists $visited [$net getId]]} continue
      dict set visited [$net getId] 1
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        if {[[$cell getMaster] isBlock]} continue
        if {[[$cell getMaster] isSequential]} {
          dict set return_registers [$cell getName] $cell
        } elseif {[output_net $cell] ne "NULL"} {
          lappend pending [output_net $cell]
        }
      }
    }
  }
}

set or_master [[ord::get_db] findMaster OR2x2_ASAP7_75t_L]
set chains 0
set removed 0
dict for {name register} $return_registers {
  set d_net [[$register findITerm D] getNet]
  set cone [dict create]
  set leaves {}
  set pending [list $d_net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]]} {
      error "floorplan: [$net getName] in the cone of $name is not driven by a cell"
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] isBlock]} {
      if {![dict exists $lane_of [$cell getName]] || ![string match ret_* [[$driver getMTerm] getName]]} {
        error "floorplan: $name is fed by [$cell getName]/[[$driver getMTerm] getName]"
      }
      lappend leaves [list [dict get $lane_of [$cell getName]] $net]
      continue
    }
    if {![regexp {^(OR[2-5]x|BUF|HB)} [[$cell getMaster] getName]]} {
      error "floorplan: $name has [$cell getName] ([[$cell getMaster] getName]) in its return cone"
    }
    if {[dict exists $cone [$cell getName]]} continue
    dict set cone [$cell getName] $cell
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pending [$iterm getNet]
      }
    }
  }
  # a cone cell that also drives outside the cone keeps the cone as it is
  set shared 0
  dict for {cell_name cell} $cone {
    foreach load [[output_net $cell] getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $register && ![dict exists $cone [[$load getInst] getName]]} {
        set shared 1
      }
    }
  }
  set lanes_in [lsort -unique [lmap leaf $leaves {lindex $leaf 0}]]
  if {$shared || [llength $lanes_in] != [llength $leaves] || [llength $leaves] < 2} {
    error "floorplan: the return cone of $name is shared or takes a lane twice"
  }

  [$register findITerm D] disconnect
  dict for {cell_name cell} $cone {
    set net [output_net $cell]
    odb::dbInst_destroy $cell
    if {$net ne "NULL" && $net ne $d_net} {
      odb::dbNet_destroy $net
    }
    incr removed
  }

  set halves {}
  foreach order [list {0 1 2 3} {7 6 5 4}] {
    set chain_net ""
    foreach lane $order {
      foreach leaf $leaves {
        if {[lindex $leaf 0] != $lane} continue
        if {$chain_net eq ""} {
          set chain_net [lindex $leaf 1]
          continue
        }
        set gate [odb::dbInst_create $block $or_master return_or_${chains}_$lane]
        [$gate findITerm A] connect $chain_net
        [$gate findITerm B] connect [lindex $leaf 1]
        set chain_net [odb::dbNet_create $block return_or_${chains}_$lane]
        [$gate findITerm Y] connect $chain_net
      }
    }
    if {$chain_net ne ""} {
      lappend halves $chain_net
    }
  }
  if {[llength $halves] == 2} {
    set gate [odb::dbInst_create $block $or_master return_or_${chains}_centre]
    [$gate findITerm A] connect [lindex $halves 0]
    [$gate findITerm B] connect [lindex $halves 1]
    [$gate findITerm Y] connect $d_net
  } else {
    # one half only: its chain ends on the register
    set last [lindex $halves 0]
    foreach iterm [$last getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $d_net
      }
    }
    odb::dbNet_destroy $last
  }
  [$register findITerm D] connect $d_net
  incr chains
}
puts "floorplan: $chains return registers fed by OR chains, $removed synthesized cells removed"

# strip outline
# Lanes stand on a 0.432 um grid (site and M4/M5 tracks) and the bands are whole rows. Every gap
# is as wide as the 12 um limit allows on that grid, which gives the strip its 6:1 length. One row
# height is left free at the north and south edges, so that the outer rails and their vias stay
# inside the die.
set lane_master [[dict get $lanes 0] getMaster]
set lane_width [expr {[$lane_master getWidth] / double($micron)}]
set lane_height [expr {[$lane_master getHeight] / double($micron)}]
set row_height 0.27
# The bands share the 39.4 um that the 6:1 outline leaves beside the lanes. The north band takes
# most of it, since routing is densest at its centre, where the candidate unit, sequencer, compare
# and prediction output sit under the pins and the broadcast trunk leaves in both directions.
set south_rows 51
set north_rows 92
set south_height [expr {$south_rows * $row_height}]
set north_height [expr {$north_rows * $row_height}]
set gap 12.0
set end_margin 1.08
set lane_pitch [expr {0.432 * floor(($lane_width + $gap) / 0.432 + 1e-6)}]
# The bands keep 0.3 um from the lanes. Below them it lets pdngen run the M5 VSS straps up to the
# south band's top rail, so that the top row does not draw its current along the M2 rail. Above
# them it keeps the north band's M5 straps far enough from the lanes' broadcast pins for M5 spacing.
set rail_clearance 0.3
set core_bottom $row_height
set lane_bottom [expr {0.192 * ceil(($core_bottom + $south_height + $rail_clearance) / 0.192 - 1e-6)}]
set north_bottom [expr {$core_bottom + $row_height * ceil(($lane_bottom + $lane_height + $rail_clearance - $core_bottom) / $row_height - 1e-6)}]
set core_top [expr {$north_bottom + $north_height}]
set die_height [expr {$core_top + $row_height}]
set die_width [expr {0.432 * ceil((2 * $end_margin + 7 * $lane_pitch + $lane_width) / 0.432 - 1e-6)}]
set first_lane [expr {0.432 * round(($die_width - 7 * $lane_pitch - $lane_width) / 2 / 0.432)}]
puts [format "floorplan: lane %.3f x %.3f um, pitch %.3f um, gaps %.3f um" \
  $lane_width $lane_height $lane_pitch [expr {$lane_pitch - $lane_width}]]
puts [format "floorplan: strip %.3f x %.3f um (%.2f:1, %.0f um2), bands %.2f um south and %.2f um north" \
  $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_width * $die_height}] $south_height $north_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_bottom $die_width $core_top] -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl

# lanes in one row, all in R0
dict for {lane inst} $lanes {
  set x [expr {$first_lane + $lane * $lane_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $lane_bottom] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# M6 keep-outs beside the lanes
# The lanes' M6 supply straps run to their side edges, where the top's wiring turns at the ends of
# the crossings. A 0.4 um strip of M6 beside each side edge of every lane is blocked, so that no
# top signal on M6 in a gap can short to them.
set m6 [[[ord::get_db] getTech] findLayer M6]
dict for {lane inst} $lanes {
  set box [$inst getBBox]
  foreach {left right} [list [expr {[$box xMin] - [um 0.4]}] [$box xMin] [$box xMax] [expr {[$box xMax] + [um 0.4]}]] {
    odb::dbObstruction_create $block $m6 $left [$box yMin] $right [$box yMax]
  }
}

# rows in the bands only
foreach row [$block getRows] {
  set y [expr {[[$row getBBox] yMin] / double($micron)}]
  if {$y >= $core_bottom + $south_height - 1e-3 && $y < $north_bottom - 1e-3} {
    odb::dbRow_destroy $row
  }
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0 -halo_width_y 0

# tap registers above each lane
# Every register that drives lane L's broadcast pins, with the inverter that the QN-only flops
# put behind it, is fenced to the lowest 12 rows of the north band across lane L's pins.
proc broadcast_cells {lane_inst} {
  set cells {}
  foreach iterm [$lane_inst getITerms] {
    if {![string match bc_* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq ""} break
      lappend cells $driver
      if {[[$driver getMaster] isSequential]} break
      set inputs {}
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal]} {
          lappend inputs $pin
        }
      }
      if {[llength $inputs] != 1} break
      set net [[lindex $inputs 0] getNet]
    }
  }
  return [lsort -unique $cells]
}

set fence_height [expr {12 * $row_height}]
dict for {lane inst} $lanes {
  set cells [broadcast_cells $inst]
  set flops 0
  foreach cell $cells {
    if {[[$cell getMaster] isSequential]} {
      incr flops
    }
  }
  if {$flops < 300} {
    error "floorplan: lane $lane has $flops broadcast registers, expected at least 300"
  }
  set lane_left [expr {[[$inst getBBox] xMin] / double($micron)}]
  set region [odb::dbRegion_create $block tap_lane$lane]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [um $lane_left] [um $north_bottom] \
    [um [expr {$lane_left + $lane_width}]] [um [expr {$north_bottom + $fence_height}]]
  set group [odb::dbGroup_create $region tap_lane$lane]
  foreach cell $cells {
    $group addInst $cell
  }
  puts "floorplan: lane $lane fence holds $flops registers and [expr {[llength $cells] - $flops}] other cells"
}

# south band: return network and write port
# The OR trees fed by the lanes' ret_* pins end in the return registers at the centre, and the
# write port's registers stand at the south pins. These join by name, so that one word of write
# data and one prediction row cross the lanes, at the centre, from a register. The prediction
# buffer stands north in the prediction output's fence, so that neither its read multiplexer nor
# its entries cross the lanes beside the write data. The write hold register stays north, since it
# feeds the broadcast register. A logic cell in the fan-in of these registers joins the group only
# if it drives nothing outside it. The fences are exclusive, so every other cell goes north.
set south [dict create]
set pending {}
dict for {lane inst} $lanes {
  foreach iterm [$inst getITerms] {
    if {[string match ret_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}
set seen [dict create]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $seen [$net getId]]} continue
  dict set seen [$net getId] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $south [$inst getName]]} continue
    dict set south [$inst getName] $inst
    if {[$master isSequential]} continue
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend pending [$pin getNet]
      }
    }
  }
}
set return_flops 0
dict for {name inst} $south {
  if {[[$inst getMaster] isSequential]} {
    incr return_flops
  }
}
if {$return_flops < 300} {
  error "floorplan: the return network ends in $return_flops registers, expected at least 300"
}

set buffer_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set name [$inst getName]
  if {[string match u_prediction.u_rows.* $name]} {
    incr buffer_flops
  } elseif {[string match u_sequencer.u_write_buffer.staged* $name] || [string match u_sequencer.u_write_buffer.recon_ready* $name]} {
    dict set south $name $inst
    incr buffer_flops
  }
}
if {$buffer_flops < 768} {
  error "floorplan: $buffer_flops prediction and write buffer registers found, expected at least 768"
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc inputs_from {inst group} {
  set any 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [driver_inst [$iterm getNet]]
    if {$driver eq "" || [string match TIE* [[$driver getMaster] getName]]} continue
    if {![dict exists $group [$driver getName]]} {
      return 0
    }
    set any 1
  }
  return $any
}

# A group takes the logic in its registers' fan-in that drives nothing outside it, then the logic
# fed only from the group, such as the prediction buffer's read multiplexer, so that one word per
# row leaves the group rather than every entry. Cells in another group stay where they are.
proc group_closure {members taken} {
  set fanin [dict create]
  set pending {}
  dict for {name inst} $members {
    if {[[$inst getMaster] isSequential]} {
      lappend pending $inst
    }
  }
  while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK" || [$iterm getNet] eq "NULL"} continue
      set driver [driver_inst [$iterm getNet]]
      if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} continue
      set name [$driver getName]
      if {[dict exists $members $name] || [dict exists $fanin $name] || [dict exists $taken $name]} continue
      dict set fanin $name $driver
      lappend pending $driver
    }
  }
  for {set changed 1} {$changed} {} {
    set changed 0
    dict for {name inst} $fanin {
      set inside 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
          set inside 0
        }
        foreach load [$net getITerms] {
          set other [[$load getInst] getName]
          if {[$load isInputSignal] && ![dict exists $members $other] && ![dict exists $fanin $other]} {
            set inside 0
          }
        }
      }
      if {!$inside} {
        dict unset fanin $name
        set changed 1
      }
    }
  }
  set members [dict merge $members $fanin]

  for {set changed 1} {$changed} {} {
    set changed 0
    foreach inst [$::block getInsts] {
      set master [$inst getMaster]
      set name [$inst getName]
      if {[$master isBlock] || [$master isSequential] || [dict exists $members $name] || [dict exists $taken $name]} continue
      if {[string match TAPCELL* [$master getName]]} continue
      if {[inputs_from $inst $members]} {
        dict set members $name $inst
        set changed 1
      }
    }
  }
  return $members
}

set taken [dict create]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    dict set taken [$inst getName] $inst
  }
}

# return registers at the centre
# The return registers and the chains' last OR gates are fenced to the band from c - 22 to
# c + 30 um, so that the prediction rows' fan-in east of the centre cannot pull them away from
# lane 0's chain. Its 52 um width leaves enough M7 tracks for the returned prediction row and
# cost fields, which leave it for the north band.
set centre_right [expr {0.432 * round(($die_width / 2 + 30) / 0.432)}]
set centre_left [expr {$centre_right - 52.272}]
set return_centre [dict create]
foreach name [dict keys $south] {
  set inst [dict get $south $name]
  if {([string match u_return.* $name] && [[$inst getMaster] isSequential]) || [string match return_or_*_centre $name]} {
    dict set return_centre $name $inst
    dict unset south $name
  }
}
set region [odb::dbRegion_create $block return_centre]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [um $centre_left] [um $core_bottom] [um $centre_right] [um [expr {$core_bottom + $south_height}]]
set group [odb::dbGroup_create $region return_centre]
dict for {name inst} $return_centre {
  $group addInst $inst
  dict set taken $name $inst
}
puts "floorplan: return_centre fence holds [dict size $return_centre] cells"

set south [group_closure $south $taken]

set region [odb::dbRegion_create $block south_band]
$region setRegionType EXCLUSIVE
set south_top [expr {$core_bottom + $south_height}]
odb::dbBox_create $region 0 [um $core_bottom] [um $centre_left] [um $south_top]
odb::dbBox_create $region [um $centre_right] [um $core_bottom] [um $die_width] [um $south_top]
set group [odb::dbGroup_create $region south_band]
set flops 0
dict for {name inst} $south {
  $group addInst $inst
  dict set taken $name $inst
  if {[[$inst getMaster] isSequential]} {
    incr flops
  }
}
puts "floorplan: south fence holds $flops registers and [expr {[dict size $south] - $flops}] other cells"

# fences in the north band
# Each unit that meets a wide bus stands over that bus's pins and crossing: the broadcast register
# and the write hold register over lane 3's east end, under the orig_* pins and above the recon_*
# pins, and the prediction buffer and output over the centre gap and lane 4, under the pred_*
# pins, with the return's crossing registers at the north end of the cost fields' crossing. The
# candidate unit, whose map and validity check make about half the nets across the north band's
# centre, stands over lanes 2 and 3 in the band's upper rows. The compare has no fence, which
# leaves the sequencer room near the centre.
proc fence {name patterns left right bottom top} {
  global block taken micron
  set members [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [dict exists $taken [$inst getName]]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set members [$inst getName] $inst
        break
      }
    }
  }
  set flops [dict size $members]
  set members [group_closure $members $taken]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [um $left] [um $bottom] [um $right] [um $top]
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  dict for {inst_name inst} $members {
    $group addInst $inst
    dict set taken $inst_name $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  }
  puts [format "floorplan: %s fence holds %d registers and %d other cells, %.0f um2 in %.0f um2" $name \
    $flops [expr {[dict size $members] - $flops}] $area [expr {($right - $left) * ($top - $bottom)}]]
}

set centre [expr {$die_width / 2}]
set above_taps [expr {$north_bottom + $fence_height}]
set upper_rows [expr {$core_top - 46 * $row_height}]
fence candidate_unit {u_candidate.*} [expr {$centre - 255}] [expr {$centre - 64}] $upper_rows $core_top
fence broadcast {u_broadcast.centre_* u_sequencer.u_write_buffer.held*} [expr {$centre - 64}] $centre $above_taps $core_top
fence prediction_output {u_prediction.pred_* u_prediction.end_delay* u_prediction.u_rows.* u_return.return_cost* u_return.return_valid*} $centre [expr {$centre + 70}] $above_taps $core_top

source [file dirname [info script]]/pins.tcl

report_design_area
write_db $::env(SEARCH_BUILD)/2_floorplan.odb
