# Debug mode: the clock mux passes dbg_clk to every array.
set_case_analysis 1 [get_ports debug_mode]

source [file join [file dirname [file normalize [info script]]] core_common.sdc]
