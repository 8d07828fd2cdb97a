# Spoils a placed ibc_search database in six ways that the floorplan check must report:
# lane_gaps, lane_orientation, gap_rows, pin_sides, scan_chains and register_bands.
read_db $::env(GOOD_DB)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend lanes [list [[$inst getBBox] xMin] $inst]
  }
}
set lanes [lsort -integer -index 0 $lanes]

# lane 0 moves 10 um west, widening its gap to lane 1 past 12 um
set first [lindex $lanes 0 1]
$first setPlacementStatus PLACED
lassign [$first getLocation] x y
$first setLocation [expr {$x - 10 * $micron}] $y

# lane 5 mirrored
set mirrored [lindex $lanes 5 1]
$mirrored setPlacementStatus PLACED
set origin [$mirrored getLocation]
$mirrored setOrient MX
$mirrored setLocation {*}$origin

# a row in the gap between lanes 2 and 3
set left [[[lindex $lanes 2 1] getBBox] xMax]
set bottom [[[lindex $lanes 2 1] getBBox] yMin]
set site [[lindex [$block getRows] 0] getSite]
odb::dbRow_create $block gap_row $site $left [expr {$bottom + 10 * $micron}] R0 HORIZONTAL 20 [$site getWidth]

# a write data pin on the north edge
set bpin [lindex [[$block findBTerm recon_data\[0\]] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
set top [[$block getDieArea] yMax]
set centre [expr {[[$block getDieArea] xMax] / 2}]
odb::dbBox_create $bpin $layer $centre [expr {$top - $height}] [expr {$centre + $width}] $top

# one scan flop taken off its chain
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

# one write port register in the north band
set die_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[string match u_sequencer.u_write_buffer.staged* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$die_top - 2 * $micron}]
    break
  }
}

write_db $::env(BAD_DB)
