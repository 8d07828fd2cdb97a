set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)

read_db $::env(HANDOFF_INPUT)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "the database holds [$block getName], not $level"
}

write_abstract_lef -bloat_occupied_layers $out/$level.lef

# supply pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
  }
  puts "abstract: [$bterm getName] pins on [lsort -unique $layers]"
}

# netlists
# The plain netlist leaves out taps, fill and decaps, which have no logic. The supply netlist keeps
# every cell with its supply pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out/$level.v
write_verilog -include_pwr_gnd $out/${level}_supply.v
