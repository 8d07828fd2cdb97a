source [file dirname [info script]]/../common/kit.tcl
source [file dirname [info script]]/grid.tcl

read_kit_lefs
read_kit_liberty slow
read_verilog $::env(LANE_NETLIST)
link_design ibc_lane
read_sdc $::env(LANE_SDC)

# outline
# 474 rows hold the two macro columns with about 17 um above and below them. The width gives 46%
# utilisation once routed. The first routed lane grew 14.6% from the scan netlist (hold buffers at
# the macro inputs, the clock tree and setup repair) and came to 47.0% on a core 112.806 um wide,
# so the same cells over 46% take 115.29 um.
set core_width 115.29
set core_height 127.98
# One row of margin keeps the outer rails inside the die, where their vias to the straps fit.
set margin 0.27
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# banks by name: macro 4 * group + bank of the window holds rows of parity group
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
  if {![regexp {g_group\\?\[([01])\\?\]\.g_bank\\?\[([0-3])\\?\]} [$inst getName] -> group bank]} {
    error "floorplan: no group and bank index in [$inst getName]"
  }
  dict set banks [expr {4 * $group + $bank}] $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  error "floorplan: expected banks 0 to 7, found [dict keys $banks]"
}

# macro columns
# Even-row banks stand on the west edge, mirrored so that their pins face east, and odd-row banks
# on the east edge. Both columns are flush with the core edge so that no short rows remain
# outside them. Their rows start on a multiple of 2.16 um, where the pins meet M4 tracks.
# Abutted macros left the M4 wire to a pin at a macro's edge too close to the obstruction of the
# macro next to it (six spacing markers after routing), so the banks stand 2.16 um apart.
set macro_master [[dict get $banks 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($micron)}]
set macro_height [expr {[$macro_master getHeight] / double($micron)}]
set macro_gap 2.16
set column_height [expr {4 * $macro_height + 3 * $macro_gap}]
set column_bottom [expr {2.16 * round(($margin + ($core_height - $column_height) / 2) / 2.16)}]
set column_top [expr {$column_bottom + $column_height}]
set west_column $margin
set east_column [expr {$margin + 0.054 * floor(($core_width - $macro_width) / 0.054)}]
dict for {bank inst} $banks {
  set y [expr {$column_bottom + (3 - $bank % 4) * ($macro_height + $macro_gap)}]
  if {$bank < 4} {
    place_macro -macro_name [$inst getName] -location [list $west_column $y] -orientation MY -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $east_column $y] -orientation R0 -exact
  }
  $inst setPlacementStatus FIRM
}

# pins
proc bits {port} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regsub {\[[0-9]+\]$} [$bterm getName] {}] eq $port} { lappend names [$bterm getName] }
  }
  if {![llength $names]} { error "floorplan: no port $port" }
  return [lsort -dictionary $names]
}

proc snap {value offset pitch} {
  return [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]
}

# first M5 track at or after x that keeps two tracks clear of the straps, which would
# otherwise be cut short around the pin
proc free_track {x} {
  global margin m5_strap_width m5_strap_spacing m5_strap_pitch m5_strap_offset
  set low [expr {$margin + $m5_strap_offset - $m5_strap_width / 2 - 0.096}]
  set high [expr {$margin + $m5_strap_offset + $m5_strap_spacing + 1.5 * $m5_strap_width + 0.096}]
  set x [snap $x 0.012 0.048]
  while {1} {
    set phase [expr {fmod($x - $low + 10 * $m5_strap_pitch, $m5_strap_pitch)}]
    if {$phase > $high - $low} { return $x }
    set x [expr {$x + 0.048}]
  }
}

# spread names evenly along the north or south edge
proc spread_pins {names y} {
  global margin core_width
  set count [llength $names]
  set index 0
  set previous -1
  foreach name $names {
    set x [free_track [expr {max($margin + ($index + 0.5) * $core_width / $count, $previous + 0.096)}]]
    set previous $x
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192}
    incr index
  }
}

# Broadcast pins lie under the top's tap registers in bit order: the even row of bc_data feeds
# the west banks and the odd row the east banks, with command, address, strobes, setup, reset,
# lane number, scan enable and clock between them.
set north [concat [lrange [bits bc_data] 0 127] [bits bc_cmd] [bits bc_addr] [bits bc_strobe] \
  [bits bc_setup_valid] [bits rst_n] [bits clk] [bits scan_en] [bits lane_id] [bits bc_setup] \
  [lrange [bits bc_data] 128 255]]
spread_pins $north [expr {$die_height - 0.096}]

set south [concat [lrange [bits ret_pred_data] 0 127] [bits ret_cost] [bits ret_pred_valid] \
  [lrange [bits ret_pred_data] 128 255]]
spread_pins $south 0.096

# Each chain enters on the west edge and leaves on the east edge, so that the top joins lane
# to lane across the gap between them. The pins stay clear of the macro columns.
set chain_heights [list \
  [expr {$column_bottom / 3}] [expr {2 * $column_bottom / 3}] \
  [expr {$column_top + ($die_height - $column_top) / 3}] \
  [expr {$column_top + 2 * ($die_height - $column_top) / 3}]]
foreach chain {0 1 2 3} {
  set y [snap [lindex $chain_heights $chain] 0.012 0.048]
  place_pin -pin_name scan_in\[$chain\] -layer M4 -location [list 0.096 $y] -pin_size {0.192 0.024}
  place_pin -pin_name scan_out\[$chain\] -layer M4 -location [list [expr {$die_width - 0.096}] $y] \
    -pin_size {0.192 0.024}
}

set placed [expr {[llength $north] + [llength $south] + 8}]
if {$placed != [llength [$block getBTerms]]} {
  error "floorplan: placed $placed of [llength [$block getBTerms]] pins"
}

# taps and row cuts around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.08

# hold buffer room
# A soft blockage keeps global placement out of a 3 um band in front of each column's pins, so
# that the hold and repair buffers of the 73 macro inputs (about 32 um2 a macro) are legalised
# there, next to the pins.
set band 3.024
set west_pins [expr {$west_column + $macro_width + 1.08}]
set east_pins [expr {$east_column - 1.08}]
foreach {x0 x1} [list $west_pins [expr {$west_pins + $band}] [expr {$east_pins - $band}] $east_pins] {
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $micron)}] \
    [expr {round($column_bottom * $micron)}] [expr {round($x1 * $micron)}] \
    [expr {round($column_top * $micron)}]]
  $blockage setSoft
}

report_design_area
write_db $::env(LANE_DB)
