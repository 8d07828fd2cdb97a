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

# strip outline
# Lanes stand on a 0.432 um grid (site and M4/M5 tracks) and the bands are whole rows, so the
# gaps and the band above the lanes come out slightly larger than their nominal values. One row
# height is left free at the north and south edges, so that the outer rails and their vias stay
# inside the die.
set lane_master [[dict get $lanes 0] getMaster]
set lane_width [expr {[$lane_master getWidth] / double($micron)}]
set lane_height [expr {[$lane_master getHeight] / double($micron)}]
set row_height 0.27
set band_rows 45
set band_height [expr {$band_rows * $row_height}]
set gap 4.0
set end_margin 1.08
set lane_pitch [expr {0.432 * ceil(($lane_width + $gap) / 0.432 - 1e-6)}]
set core_bottom $row_height
set lane_bottom [expr {0.192 * ceil(($core_bottom + $band_height) / 0.192 - 1e-6)}]
set north_bottom [expr {$core_bottom + $row_height * ceil(($lane_bottom + $lane_height - $core_bottom) / $row_height - 1e-6)}]
set core_top [expr {$north_bottom + $band_height}]
set die_height [expr {$core_top + $row_height}]
set die_width [expr {0.432 * ceil((2 * $end_margin + 7 * $lane_pitch + $lane_width) / 0.432 - 1e-6)}]
set first_lane [expr {0.432 * round(($die_width - 7 * $lane_pitch - $lane_width) / 2 / 0.432)}]
puts [format "floorplan: lane %.3f x %.3f um, pitch %.3f um, gap %.3f um" \
  $lane_width $lane_height $lane_pitch [expr {$lane_pitch - $lane_width}]]
puts [format "floorplan: strip %.3f x %.3f um (%.2f:1), bands %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $band_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_bottom $die_width $core_top] -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl

# lanes in one row, all in R0
dict for {lane inst} $lanes {
  set x [expr {$first_lane + $lane * $lane_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $lane_bottom] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# rows in the bands only
foreach row [$block getRows] {
  set y [expr {[[$row getBBox] yMin] / double($micron)}]
  if {$y >= $core_bottom + $band_height - 1e-3 && $y < $north_bottom - 1e-3} {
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

# return network in the south band
# The OR trees fed by the lanes' ret_* pins and the return registers that they end in are fenced
# to the south band. The fence is exclusive, so every other cell of the top goes north.
set cone [dict create]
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
    if {[$master isBlock] || [dict exists $cone [$inst getName]]} continue
    dict set cone [$inst getName] $inst
    if {[$master isSequential]} continue
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend pending [$pin getNet]
      }
    }
  }
}
set flops 0
dict for {name inst} $cone {
  if {[[$inst getMaster] isSequential]} {
    incr flops
  }
}
if {$flops < 300} {
  error "floorplan: the return network ends in $flops registers, expected at least 300"
}
set region [odb::dbRegion_create $block return_network]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region 0 [um $core_bottom] [um $die_width] [um [expr {$core_bottom + $band_height}]]
set group [odb::dbGroup_create $region return_network]
dict for {name inst} $cone {
  $group addInst $inst
}
puts "floorplan: south fence holds $flops return registers and [expr {[dict size $cone] - $flops}] other cells"

source [file dirname [info script]]/pins.tcl

report_design_area
write_db $::env(SEARCH_BUILD)/2_floorplan.odb
