read_db $::env(SEARCH_INPUT)
set reports $::env(SEARCH_REPORTS)
set_routing_layers -signal M2-M7 -clock M4-M7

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
detailed_route -output_drc $reports/8_route_drc.rpt -droute_end_iter $::env(SEARCH_ROUTE_ITERATIONS) -verbose 1
check_antennas -report_file $reports/8_route_antennas.rpt
report_design_area

# The database is written before the checks below, so that a dirty route can still be inspected.
write_db $::env(SEARCH_DB)

set markers 0
if {[file exists $reports/8_route_drc.rpt]} {
  set stream [open $reports/8_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
puts "route: $markers router markers"
if {![design_is_routed]} {
  error "route: nets are left unrouted"
}
