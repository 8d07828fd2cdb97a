s/assign cost_full = carry_double \&\& high_double\[11\];/assign cost_full = 1'b0;/
