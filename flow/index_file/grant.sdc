set_units -time ps -capacitance fF
create_clock -name clk -period 1250 [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_input_delay -clock clk 0 [get_ports -filter "direction == input && name != clk"]
set_output_delay -clock clk 0 [all_outputs]
set_load 4 [all_outputs]

# The grant has 700 ps from the request inputs to the registers loaded at the next edge, after
# uncertainty, derates and the clamp are taken off the cycle, so none of them appear here.
set_input_delay -clock clk 550 [get_ports ix_req_*]
