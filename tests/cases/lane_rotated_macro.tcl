# deliberately bad input: bank 1 turned to R0 in a copy of the placed lane, so its pins face the west edge
read_db $::env(CHECK_SOURCE)
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {g_group\\?\[0\\?\]\.g_bank\\?\[1\\?\]} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(CHECK_DB)
