# supply straps, shared by the grid and by the pin placement that keeps clear of them
set m5_strap_width 0.12
set m5_strap_spacing 0.072
# The first routed lane dropped 0.526% at a macro clock buffer between two M5 straps 5.4 um apart,
# most of it along the M1 and M2 rails, so the M5 straps stand twice as close.
set m5_strap_pitch 2.7
set m5_strap_offset 1.0
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.513

# layers: signals up to M6, supply pins on M6 for the top's M7
set top_routing_layer M6
set supply_pin_layer M6
