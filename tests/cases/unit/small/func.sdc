create_clock -name clk -period 800 [get_ports clk]
set_input_delay 160 -clock clk [all_inputs]
set_output_delay 160 -clock clk [all_outputs]
