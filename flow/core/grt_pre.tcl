# GLOBAL ROUTE STEP HOOK
# The step's detailed_placement calls get the reach of the whole core (see dpl_reach.tcl).
source [file join [file dirname [info script]] dpl_reach.tcl]

# CONGESTION REPORTS
# The router writes a congestion report only when a route ends with overflow, to the file that the
# last -congestion_report_file named: the installed global_route sets that file before it starts or
# ends an incremental route, and keeps it for later calls. The installed step's script names
# congestion.rpt for the step's first route and a file of its own for each incremental route after a
# repair (congestion_post_repair_design.rpt, congestion_post_repair_timing.rpt and
# congestion_post_recover_power.rpt; the antenna repair's routes that follow name no file, so any
# report of theirs goes to the last). Each is made empty here, before the step's first route, so that after the step every one
# exists, is this step's, and is empty only if its route kept no overflow. The detailed-route
# step's full route writes congestion_route.rpt (drt_pre.tcl). brotula check's overflow rule and
# tools/figures.py read all five.
foreach report {congestion.rpt congestion_post_repair_design.rpt congestion_post_repair_timing.rpt
  congestion_post_recover_power.rpt} {
  close [open [file join $::env(REPORTS_DIR) $report] w]
}

# INCREMENTAL ROUTES MAY END WITH OVERFLOW
# After each repair the step routes the changed nets again with global_route -end_incremental,
# which stops the step with GRT-0232 on any overflow, and the flow's script passes that call no
# -allow_congestion. On the stock placement (the replay of the placer at a 1.5 um halo) the route
# after timing repair kept one track of overflow in 30 tiles over one data-cache bank, where the
# step's first route had none. Those incremental calls therefore allow congestion: each writes its
# overflow to its own congestion report (above), detailed routing gets the guides, and the routed DRC
# check judges the result. The step's first route is left as it is, so a placement whose first
# route overflows still stops here. The same hook serves every variant.
# The antenna repair that follows sets the router's allowance again from its own flags, and with
# it off estimate_parasitics finds no usable routes (EST-0005), so it gets the same allowance.
if { [info commands stock_global_route] eq "" } {
  rename global_route stock_global_route
  proc global_route { args } {
    if { [lsearch -exact $args -end_incremental] >= 0 && [lsearch -exact $args -allow_congestion] < 0 } {
      lappend args -allow_congestion
    }
    stock_global_route {*}$args
  }

  rename repair_antennas stock_repair_antennas
  proc repair_antennas { args } {
    if { [lsearch -exact $args -allow_congestion] < 0 } {
      lappend args -allow_congestion
    }
    stock_repair_antennas {*}$args
  }
}

# QUIET TIMING REPAIR (see repair_quiet.tcl)
source [file join [file dirname [info script]] repair_quiet.tcl]

# SLEW AFTER TIMING REPAIR
# The step repairs slew and capacitance with their margins first and setup and hold after, and
# the timing repair's resizing and buffering may load a net past the margin again: on the replay
# at 1300 ps (runs/21) a placement buffer's 37-sink multiplier net read 308 ps at the slow corner
# in the step's own estimate at its end, over the 256 ps that the margin asks, and 366 ps in
# signoff's extraction. Design repair therefore runs once more after the timing repair, with the
# same margins; the step's detailed placement and incremental route that follow the timing repair
# take up its changes. The same hook serves every variant.
if { [info commands stock_repair_timing] eq "" } {
  rename repair_timing stock_repair_timing
  proc repair_timing { args } {
    stock_repair_timing {*}$args
    repair_design_helper
  }
}
