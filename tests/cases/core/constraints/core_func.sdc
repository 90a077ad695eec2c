# Functional mode: the clock mux passes clk to every array.
set_case_analysis 0 [get_ports debug_mode]

source [file join [file dirname [file normalize [info script]]] core_common.sdc]
