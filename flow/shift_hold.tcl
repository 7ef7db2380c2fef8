# scan inputs get their hold delay here, in the shift mode, since the
# functional repair leaves them alone; a chain hop inside one clock leaf needs
# only the small margin of the scan row. In shift both clock pins take one
# tester clock, so the paths between the two trees are timed here as well
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layers {M6 M7}
source [file join [file dirname [info script]] clock_nets.tcl]
clock_nets_demote
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

puts "shift hold before repair"
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end

if { ![info exists ::env(SCAN_HOLD_MARGIN)] || $::env(SCAN_HOLD_MARGIN) eq "" } {
  utl::error FLW 950 "SCAN_HOLD_MARGIN is not set"
}
repair_timing -hold -hold_margin $::env(SCAN_HOLD_MARGIN) -max_buffer_percent 5
detailed_placement
check_placement
estimate_parasitics -placement

puts "shift hold after repair"
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end

# shift setup, which no repair here changes, with scan_en timed to the
# clock gates' enables (the scan flops' SE pins are held by case analysis)
puts "shift setup after repair"
report_worst_slack -max
report_checks -path_delay max -group_path_count 3 -format end
clock_nets_restore
write_db $::env(RESULTS_DIR)/4_1_cts.odb
