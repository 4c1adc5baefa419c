set_units -time ps -capacitance fF

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
