source [file dirname [info script]]/../common/kit.tcl

load_stage $::env(LANE_INPUT) $::env(LANE_SDC)
set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net
set enable_port [$block findBTerm scan_en]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}

# flops and their scan twins
# DFFHQNx1 to x3 keep their drive and flavour: SDFHx1 to x3 store D while SE is low and have the
# same inverted output. Any other register has no twin here and stops the stage.
set swapped [dict create]
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
    lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$flavour]
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    error "scan: [$inst getName] is a $master, which has no scan twin here"
  }
}

foreach flop $flops {
  lassign $flop inst twin
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${name}_swapped
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $enable
  odb::dbInst_destroy $inst
  dict incr swapped $twin
}
global_connect

set total 0
dict for {twin count} $swapped {
  puts "scan: $count flops became $twin"
  incr total $count
}
puts "scan: $total scan flops, enable on [$enable getName], chains stitched after global placement"
if {$total == 0} {
  error "scan: no flop to swap"
}

write_db $::env(LANE_DB)
