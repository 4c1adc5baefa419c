set_input_delay {*}$clk_arrival -max 680 $axi_inputs
set_input_delay {*}$clk_arrival -min 0 $axi_inputs
set_output_delay {*}$clk_arrival -max 680 $axi_outputs
set_output_delay {*}$clk_arrival -min 0 $axi_outputs
