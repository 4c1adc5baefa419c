# Grants and the other inputs leave top registers 375 ps (30%) after the edge, which leaves
# the grants 70% of the cycle for the bank queue and arbiter.
set_input_delay {*}$clk_arrival -max [expr {0.30 * $clk_period}] [concat $grant_inputs $top_register_inputs]
set_input_delay {*}$clk_arrival -min 0 [concat $grant_inputs $top_register_inputs]

# Outputs leave pin registers within 12% of the cycle, which leaves the top's one-cycle grant
# the rest after the clamp.
set_output_delay {*}$clk_arrival -max [expr {0.88 * $clk_period}] $pin_register_outputs
set_output_delay {*}$clk_arrival -min 0 $pin_register_outputs
