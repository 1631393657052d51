# Constraints of the clock tree cases

create_clock -name clk -period 851 [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_input_delay -clock clk -max 400 [get_ports data_in]
set_input_delay -clock clk -min 0 [get_ports data_in]
set_output_delay -clock clk -max 400 [get_ports data_out]
set_output_delay -clock clk -min 0 [get_ports data_out]
