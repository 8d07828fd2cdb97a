read_db $::env(SEARCH_BUILD)/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan flops in place of plain ones
# SDFHx* has the pins of DFFHQNx* plus SE and SI, so each flop is rebuilt under its own name, in its
# own fence group, with SE on scan_en. SI stays open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    puts "scan: [$inst getName] ([$master getName]) has no scan twin"
    incr plain
  }
}
if {$plain} {
  error "scan: $plain flops left without scan"
}
puts "scan: $swapped flops swapped to SDFH"

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $::env(SEARCH_BUILD)/4_scan.odb
