source [file dirname [info script]]/../common/kit.tcl

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)

read_db $::env(HANDOFF_INPUT)
read_kit_liberty $corner
if {$level eq "ibc_search"} {
  read_liberty $::env(HANDOFF_LANE_VIEWS)/ibc_lane_$corner.lib
}

# constraints without driving cells
# write_timing_model counts an input's driving cell into every arc from that input, the clock's
# included. The top's constraints drive every input, so set_driving_cell does nothing while they
# are read, for both levels alike.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC) {
  read_sdc $sdc
}
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell

# parasitics, read after the constraints, whose output load would otherwise be counted twice
# ASAP7 ships one set of extraction rules, so every corner is extracted with the same rules.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/${level}_$corner.spef
read_spef $out/${level}_$corner.spef

# The model serves both modes, so scan_en is left free and the shift paths keep their arcs.
unset_case_analysis [get_ports scan_en]

write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
