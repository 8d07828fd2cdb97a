# every instance of a database with its master and place, one a line
read_db $::env(CHECK_DB)
set out [open $::env(CHECK_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $out "[$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]]"
}
close $out
