s/^module ibc_lane_setup$/module ibc_lane_setup_mutant/
s/if (setup_valid \&\& slot_match \&\& int'(slot_pass) == slot) begin/if ((setup_valid \&\& slot_match || slot == 0) \&\& int'(slot_pass) == slot) begin/
