source [file dirname [info script]]/../common/kit.tcl
source [file dirname [info script]]/grid.tcl

read_db $::env(LANE_INPUT)
set reports $::env(LANE_REPORTS)
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# fill
# Decaps and fillers go in ahead of the router, which then keeps its wires clear of their shapes.
set fill {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill
check_placement -verbose
global_connect

# detailed route
detailed_route -output_drc $reports/8_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/8_route_antennas.rpt
if {![design_is_routed]} {
  error "route: nets are left unrouted"
}
report_design_area

write_db $::env(LANE_DB)
