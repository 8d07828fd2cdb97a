source [file dirname [info script]]/../common/kit.tcl
source [file dirname [info script]]/../ibc_lane/timing.tcl

read_db $::env(SEARCH_INPUT)
set reports $::env(SEARCH_REPORTS)
global_connect

# nets named after a cell
# The floorplan's return chains give each gate's output net the gate's own name. A Verilog netlist
# cannot hold a wire and a cell of one name, so those nets take a suffix before anything is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "finish: $renamed nets renamed apart from the cells of the same name"

# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $::env(SEARCH_DB)
write_def $::env(SEARCH_DEF)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(SEARCH_NETLIST)

# timing on extracted parasitics, one set of rules for both corners
set ::clock_tree_built 1
read_kit_liberty {slow fast}
foreach corner {slow fast} {
  read_liberty -corner $corner $::env(LANE_VIEWS)/ibc_lane_$corner.lib
}
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(SEARCH_SPEF)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SEARCH_SPEF)
}

# constraints after the parasitics, so that the port budgets count from the register that sign-off
# takes, and the parasitics once more for their output loads
foreach sdc $::env(SEARCH_SDC) {
  read_sdc $sdc
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SEARCH_SPEF)
}
report_corners final
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/6_final_setup.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/6_final_hold_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/6_final_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_clock_skew -digits 1
report_design_area
