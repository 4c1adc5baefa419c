set_input_delay {*}$clk_arrival -max 560 $south_inputs
set_input_delay {*}$clk_arrival -min 0 $south_inputs
set_output_delay {*}$clk_arrival -max 560 $south_outputs
set_output_delay {*}$clk_arrival -min 0 $south_outputs
