# in shift both clock pins take one tester clock, so the paths between the two
# trees (into the request synchronizer, and from the reset pins that test_mode
# passes straight to the flops) are timed against each other; their hold
# delay is added here, since the flow repairs in the functional mode alone
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

puts "shift hold before repair"
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end

if { ![info exists ::env(HOLD_SLACK_MARGIN)] } {
  utl::error FLW 950 "HOLD_SLACK_MARGIN is not set"
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 5
detailed_placement
check_placement
estimate_parasitics -placement

puts "shift hold after repair"
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end
write_db $::env(RESULTS_DIR)/4_1_cts.odb
