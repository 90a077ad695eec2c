source [file join $::env(BROTULA_TCL) slacks.tcl]

foreach path [brotula_read_lines $::env(BROTULA_LIBERTY)] {
  read_liberty $path
}
read_verilog $::env(BROTULA_NETLIST)
link_design $::env(BROTULA_TOP)

brotula_read_sdc $::env(BROTULA_SDC)
brotula_write_slacks $::env(BROTULA_PINS) $::env(BROTULA_OUT)
puts "brotula: slacks written"
