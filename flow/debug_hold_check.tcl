# Usage: openroad -exit -no_init flow/debug_hold_check.tcl
#   env ODB (a database after the tree), SDC, LIBS (fast-corner Liberty), CASE (empty, 0 or 1)
# Passes when fast-corner hold is timed on at least one path from a dbg_clk
# register to an array input, and prints the worst of them.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  set_case_analysis $::env(CASE) [get_ports debug_mode]
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set arrays [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"]
set array_inputs {}
foreach pin [get_pins -of_objects $arrays -filter "direction == input"] {
  if {![string match */clk [get_full_name $pin]]} { lappend array_inputs $pin }
}

# ARRAY TO ARRAY
# With ARRAYS set, the check passes when no path at all runs from one array
# to another, which is what the flow SDC's false path on dbg_clk assumes.
if {[info exists ::env(ARRAYS)] && $::env(ARRAYS) ne ""} {
  set ends [find_timing_paths -path_delay max -from $arrays -to $array_inputs -group_path_count 1]
  puts "paths from an array to an array: [llength $ends]"
  if {[llength $ends] > 0} {
    report_checks -path_delay max -from $arrays -to $array_inputs
    puts "FAIL: a path runs from an array to an array"
    exit 1
  }
  puts "PASS"
  exit 0
}

# DEBUG REGISTERS TO ARRAY INPUTS
set debug_registers {}
foreach cell [all_registers -clock dbg_clk] {
  if {![string match fakeram7_* [get_property $cell ref_name]]} { lappend debug_registers $cell }
}
puts "arrays [llength $arrays], array data inputs [llength $array_inputs], dbg_clk registers [llength $debug_registers]"

set ends [find_timing_paths -path_delay min -from $debug_registers -to $array_inputs \
  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
puts "hold paths from dbg_clk registers to array inputs: [llength $ends]"
if {[llength $ends] == 0} {
  puts "FAIL: no hold check from a dbg_clk register to an array input is timed"
  exit 1
}

# The path ends are read before the report, which runs a new search.
set worst [lindex $ends 0]
puts "worst hold slack [format %.1f [get_property $worst slack]] ps at [get_full_name [get_property $worst endpoint]],\
 captured by [get_name [get_property $worst endpoint_clock]]"
report_checks -path_delay min -from $debug_registers -to $array_inputs -format full_clock_expanded
puts "PASS"
