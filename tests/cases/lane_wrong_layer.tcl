# deliberately bad settings: the lane's grid settings with signals allowed up to M7
source [file dirname [info script]]/../../flow/ibc_lane/grid.tcl
set top_routing_layer M7
