source [file join $::env(BROTULA_TCL) slacks.tcl]

foreach path [brotula_read_lines $::env(BROTULA_LIBERTY)] {
  read_liberty $path
}
read_db $::env(BROTULA_PLACED)
source $::env(BROTULA_RC)

brotula_read_sdc $::env(BROTULA_SDC)
estimate_parasitics -placement
brotula_write_slacks $::env(BROTULA_PINS) $::env(BROTULA_OUT)
puts "brotula: slacks written"
