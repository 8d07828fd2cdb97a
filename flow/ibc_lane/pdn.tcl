source [file dirname [info script]]/../common/kit.tcl
source [file dirname [info script]]/grid.tcl

load_stage $::env(LANE_INPUT) $::env(LANE_SDC)

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid: rails on M1 and M2, straps on M5 and M6, supply pins on M6 for the top's M7
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macros: their M4 supply stripes join the core's M5 straps above them
define_pdn_grid -name banks -macro -cells fakeram7_128x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

write_db $::env(LANE_DB)
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(LANE_DB)
