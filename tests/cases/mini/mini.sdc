current_design mini

# CLOCK
create_clock -name clk -period 900 [get_ports clk]

# INPUTS AND OUTPUTS
set_input_delay 180 -clock clk [all_inputs -no_clocks]
set_output_delay 180 -clock clk [all_outputs]
