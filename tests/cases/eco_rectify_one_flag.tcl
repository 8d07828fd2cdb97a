# a top patch with one record flag among its targets, which the rewrite must refuse
set eco_nets {
  eco_next
  eco_reject_qn
}
set eco_leaves {
  {eco_old register {u_candidate.record_slot_valid\[0\]\[0\]$_DFFE_PP_} QN}
}
set eco_cells {
  {eco_1_ INVx1_ASAP7_75t_R {A eco_old Y eco_next}}
}
set eco_registers {
  {{u_candidate.reject_current$_DFF_P_} DFFHQNx1_ASAP7_75t_L eco_next eco_reject_qn}
}
set eco_targets {
  {register {u_candidate.record_slot_valid\[0\]\[0\]$_DFFE_PP_} eco_next}
}
