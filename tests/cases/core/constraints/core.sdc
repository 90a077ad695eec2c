# ORFS reads a copy of this file from its results folder, so the folder of the
# shared constraints comes from the flow when it is set.
if {[info exists ::env(CORE_CONSTRAINTS)]} {
  set constraints_dir $::env(CORE_CONSTRAINTS)
} else {
  set constraints_dir [file dirname [file normalize [info script]]]
}
source [file join $constraints_dir core_common.sdc]

# DEBUG MODE SELECT
# debug_mode is a strap that changes only while both clocks are stopped.
set_false_path -from [get_ports debug_mode]

# ARRAY CLOCK MUX
set mux_output [get_pins u_clock_mux/u_mux/Y]

set arrays [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"]
set array_inputs [get_pins -of_objects $arrays -filter "direction == input"]
set array_outputs [get_pins -of_objects $arrays -filter "direction == output"]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  # The flow reads this file again after the tree, on top of the constraints
  # from before it. The grouping of the port clocks must go, or the timer
  # keeps timing the two array clocks against each other.
  catch {unset_clock_groups -asynchronous -name port_clocks}

  # Created only once the tree is built, because the tree builder stops on two
  # clocks at one pin (CTS-0114).
  create_generated_clock -name clk_array -master_clock clk -source [get_pins u_clock_mux/u_mux/A1] \
    -combinational $mux_output
  create_generated_clock -name dbg_array -master_clock dbg_clk -source [get_pins u_clock_mux/u_mux/B1] \
    -combinational -add $mux_output
  set_clock_uncertainty -setup 25 [get_clocks {clk_array dbg_array}]
  set_clock_uncertainty -hold 10 [get_clocks {clk_array dbg_array}]

  # Only one of the two clocks is on the array clock net at any time.
  set_clock_groups -name array_clock_mux -physically_exclusive -group clk_array -group dbg_array

  # The array inputs and outputs are switched by debug_mode together with the
  # array clock, so an array on one clock never exchanges data with logic on the other.
  set_false_path -from [get_clocks clk] -to [get_clocks dbg_array]
  set_false_path -from [get_clocks dbg_array] -to [get_clocks clk]
  set_false_path -from [get_clocks dbg_clk] -to [get_clocks clk_array]
  set_false_path -from [get_clocks clk_array] -to [get_clocks dbg_clk]

  # With debug_mode at 1 every array input comes from the debug unit, so no
  # path runs from one array to another on dbg_clk. The debug-mode SDC shows
  # it by case analysis (make core-hold-check).
  set_false_path -from [get_clocks dbg_array] -through $array_outputs -to [get_clocks dbg_array]
} else {
  # Before the tree both port clocks reach the arrays through the mux. They
  # are kept apart until the tree is built, which also lifts the two
  # synchronizer bounds until then.
  set_clock_groups -name port_clocks -asynchronous -group clk -group dbg_clk

  # As after the tree, no path runs from one array to another on dbg_clk.
  set_false_path -from [get_clocks dbg_clk] -through $array_outputs -to $array_inputs
}
