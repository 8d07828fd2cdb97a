# ECO revision, read after the top's constraints

# lane cost bits
# The ECO lane adds a flipped orientation's rate of (lambda + 1) >> 1, which is odd for an odd
# lambda, and saturates its cost at all ones, so it drives bits 0 and 21 of both cost fields from
# registers. The base revision's case analysis on them is removed, so that their return paths are
# timed.
unset_case_analysis [get_pins {g_lane*/ret_cost[0] g_lane*/ret_cost[21] g_lane*/ret_cost[23] g_lane*/ret_cost[44]}]
