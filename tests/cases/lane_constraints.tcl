# a constraint session on the placed lane, for the deliberately bad constraint files beside it
source [file dirname [info script]]/../../flow/common/kit.tcl
load_stage $::env(CHECK_DB) $::env(CHECK_SDC)
require_constrained $::env(CHECK_REPORT)
