set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

# MEMORY BUS
# The region starts 4 um right of the refill array in the bottom-left corner.
set refill_right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_refill/* [$inst getName]]} {
    set refill_right [expr {double([[$inst getBBox] xMax]) / $dbu}]
  }
}
set bus_left [expr {$refill_right + 4.0}]
set bus_ports {mem_req_* mem_resp_*}
set_io_pin_constraint -pin_names $bus_ports -region bottom:$bus_left-[expr {$bus_left + 0.40 * $die_width}]

# DEBUG PORT
set debug_ports {dbg_req_* dbg_resp_*}
set_io_pin_constraint -pin_names $debug_ports \
  -region right:[expr {0.30 * $die_height}]-[expr {0.70 * $die_height}]

# CLOCKS, RESETS AND STRAPS
# Centred at 60% of the left edge, clear of the refill array below them and of
# the spare cell area above.
set edge_ports {clk rst_n debug_mode halted dbg_rst_n dbg_clk}
set step 2.0
set y [expr {0.6 * $die_height - 0.5 * $step * ([llength $edge_ports] - 1)}]
foreach port $edge_ports {
  place_pin -pin_name $port -layer M4 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $step}]
}

# UNPLACED PORTS
# A port that is neither placed nor in a region would be left to the placer's
# default location, so it stops the floorplan.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    set regioned 0
    foreach pattern [concat $bus_ports $debug_ports] {
      if {[string match $pattern $name]} { set regioned 1 }
    }
    if {!$regioned} { error "port $name is neither placed nor in a pin region" }
  }
}

place_pins -hor_layers M4 -ver_layers M5
