# Debug mode of the reduced configuration: the debug mode of every
# configuration, and one bound that only this configuration needs.
source [file join [file dirname [file normalize [info script]]] core_debug.sdc]

# FUNCTIONAL PATHS INTO THE ARRAYS
# Every array input is selected from the debug unit in this mode. In the
# reduced configuration synthesis merges the data-cache tag array's address
# select into logic that case analysis does not see through, so pipeline
# registers on clk still reach that array's six address pins. They carry
# nothing here, and are bounded by clk's period like the other crossings
# instead of by dbg_clk's. In the full configuration no such path is left,
# from the synthesized netlist on, so the bound is not set there: signoff
# fails an exception that matches no path.
set array_data_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"] \
  -filter "direction == input"]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $array_data_pins
