# MACRO PLACEMENT
# The stock placer fits the core at 65% only with halos of 1.5 um or less
# (MPL-0065 at 5 and 10, no annealing solution at 2 and 2.5).
export MACRO_PLACE_HALO ?= 1.5 1.5

# TAPS AND POWER GRID
export POST_TAPCELL_TCL = $(CORE_FLOW)/tapcell_post.tcl
export POST_PDN_TCL = $(CORE_FLOW)/pdn_check.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60

# REPAIR MARGINS
# Repair works on estimated parasitics and took the Liberty limits with no
# margin, and signoff then read slews of up to 0.39 ns against 0.32 on the
# routed layouts. Slew and capacitance are repaired to 80% of their limits.
# On the replay at 1300 ps signoff's extraction read 1.19 to 1.26 times the
# slew that the global route step's own estimate gave on the same nets
# (runs/21), so a 20% margin (estimate at most 0.8 of the limit) let nets
# through; slew is repaired to 75% of its limit, which holds up to a ratio
# of 1.33.
export SLEW_MARGIN = 25
export CAP_MARGIN = 20

# CLOCK TREE AND REPAIR
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(CORE_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(CORE_FLOW)/cts_post.tcl
export SDC_FILE_FLOW = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 20
export SKIP_REPORT_METRICS = 1

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(CORE_FLOW)/grt_pre.tcl

# DETAILED ROUTE
export PRE_DETAIL_ROUTE_TCL = $(CORE_FLOW)/drt_pre.tcl

# FINAL REPORT
export POST_FINAL_REPORT_TCL = $(CORE_FLOW)/final_post.tcl
