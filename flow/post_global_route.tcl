# clock leaves brought back into their window on the global routes, each
# round of pads routed before the next is timed
set ::clock_parasitics -global_routing
set ::pad_prefix clock_route_pad
uplevel #0 [list source [file join [file dirname [info script]] balance_clocks.tcl]]

# slew repair against the routing margin
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -verbose

# the pads move clock arrivals by a few ps, so timing is repaired once more
repair_timing_helper
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
global_connect
write_guides $::env(RESULTS_DIR)/route.guide

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
