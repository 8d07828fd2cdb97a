source [file dirname [info script]]/../common/kit.tcl

read_liberty $::env(LANE_VIEWS)/ibc_lane_slow.lib
load_stage $::env(SEARCH_BUILD)/4_scan.odb $::env(SEARCH_SDC)
set_wire_rc -clock -layer M5

# scan_en is left free in the flow, so that its net is buffered and the shift paths are repaired.
# Signoff holds it in each mode by the case analysis of the SDC.
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set reports $::env(SEARCH_BUILD)/reports

# global placement, pins again from the cells' positions, then the full run
# The routability-driven mode is left off: the lanes leave it almost no white space to spread the
# band cells into, and it diverges (GPL-0307).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# A density of 0.5 spreads the centre's logic enough for its local wiring, without stretching its
# nets as a lower density does.
global_placement -skip_io -density 0.5
source [file dirname [info script]]/pins.tcl
global_placement -density 0.5 -timing_driven

# The fences have served once global placement has put the cells in their bands. Buffers added
# later join no group and would be legalized out of an exclusive fence, and check_placement fails
# on a region over rows that are not contiguous (vector range error), so the regions go here.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# one tie cell beside each constant input, in place of synthesis's single pair
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_L/H

source [file dirname [info script]]/stitch.tcl

# buffering and legal placement
# The trunks run on M4 and M6 along the bands and on M5 and M7 across them. Repair and the placed
# timing take M4 and M5, since the platform's average of 32 ohm/um is about twice the trunks'
# resistance and would have repair add repeaters that they do not need.
set_wire_rc -signal -layers {M4 M5}
estimate_parasitics -placement
buffer_ports
# The fanout limit is the flow's own and stays out of the constraints. It makes repair split the
# candidate unit's wide select nets, which one buffer cannot drive within the slew limit at SS.
# Repair may upsize scan flops of one function, so that no weak launch flop leads a setup path.
set_max_fanout 24 [current_design]
unset_dont_use {SDFH*}
# Repeaters stand at most 80 um apart on the trunks, since a longer ASAP7 span costs more than a
# buffer. The spans over the lanes, with no rows under them, stay unbuffered.
repair_design -max_wire_length 80
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# placed timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_worst_slack -max > $reports/place_wns.rpt
report_tns >> $reports/place_wns.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew input_pins} \
  -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
report_design_area

# cell outlines for the pictures, drawn by draw_top.py
set block [ord::get_db_block]
set stream [open $reports/cells.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind lane
  } elseif {[string match TAP* $name]} {
    set kind tap
  } elseif {[$master isSequential]} {
    set kind flop
  } elseif {[regexp {^(BUF|HB|INV)} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  set box [$inst getBBox]
  puts $stream "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $stream "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
set die [$block getDieArea]
puts $stream "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"
close $stream

write_db $::env(SEARCH_BUILD)/5_place.odb
