# PARASITICS AT EACH CORNER
# The stock report reads the SPEF once, which leaves fast-corner hold a few
# ps off when several corners are loaded.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# TIMING BY CORNER
set report [open $::env(REPORTS_DIR)/6_corners.rpt w]
foreach corner $::env(CORNERS) {
  puts $report "$corner setup_tns [format %.1f [total_negative_slack -corner $corner -max]]"
  puts $report "$corner setup_wns [format %.1f [worst_slack -corner $corner -max]]"
  puts $report "$corner hold_wns [format %.1f [worst_slack -corner $corner -min]]"
}
close $report
report_checks -corner slow -path_delay max -group_path_count 5 > $::env(REPORTS_DIR)/6_slow_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 > $::env(REPORTS_DIR)/6_fast_hold.rpt
