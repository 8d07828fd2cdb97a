source [file dirname [info script]]/../common/kit.tcl

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)
set corners {slow fast typical}

read_db $::env(HANDOFF_INPUT)
read_kit_liberty $corners
foreach corner $corners {
  if {$level eq "ibc_search"} {
    read_liberty -corner $corner $::env(HANDOFF_LANE_VIEWS)/ibc_lane_$corner.lib
  }
  read_spef -corner $corner $out/${level}_$corner.spef
}

# The constraints are read as sign-off reads them, with the mode set both ways and the tree built.
# Each port budget then counts from the register nearest the mean clock arrival at all three
# corners, where sign-off picks that register for each corner on its own.
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC) {
  read_sdc $sdc
}
write_sdc -no_timestamp $out/${level}_$mode.sdc
