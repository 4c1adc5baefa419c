# The top's 500 ps budget plus its own share: 55 ps port buffer and 10 ps channel wire in,
# and 45 ps clamp on top of those out.
set_input_delay {*}$clk_arrival -max 565 $lane_inputs
set_input_delay {*}$clk_arrival -min 0 $lane_inputs
set_output_delay {*}$clk_arrival -max 610 $lane_outputs
set_output_delay {*}$clk_arrival -min 0 $lane_outputs
