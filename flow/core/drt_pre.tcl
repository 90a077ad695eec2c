# DETAILED ROUTE STEP HOOK

# GUIDES FROM ONE FULL GLOBAL ROUTE
# After each repair the global route step routes only the nets that the repair changed, round the
# tracks that every other net already holds, and no repair follows the last of those routes. On the
# stock placement they took repaired nets round the congested data-cache banks and across the die
# (84 nets with guides more than 50 um beyond their pins, and a write-data net with 389 um of wire
# for pins within 42 x 67 um, which signoff saw with a 1.1 ns slew). The repaired netlist is therefore
# routed once more as a whole, with the arguments of the step's first route, before detailed routing
# takes its guides. Overflow is allowed as in the incremental routes, and goes to a report of its own,
# made empty first because the router writes it only when a route ends with overflow.
set route_report $::env(REPORTS_DIR)/congestion_route.rpt
close [open $route_report w]
if { [info exists ::env(GLOBAL_ROUTE_ARGS)] } {
  set route_args $::env(GLOBAL_ROUTE_ARGS)
} else {
  set route_args {-congestion_iterations 30 -congestion_report_iter_step 5 -verbose}
}
log_cmd global_route -congestion_report_file $route_report -allow_congestion {*}$route_args
