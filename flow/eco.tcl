# hold repair on the routed block, in the mode whose constraints ECO_SDC_FILE
# gives, with extracted parasitics at both corners
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] final_setup.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc extract_and_report { label } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  puts "$label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay min -group_path_count 5 -format end
}
extract_and_report "before the change"

# the cells in place, so that only new and resized cells move
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}
remove_fillers
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] global_route_setup.tcl]
global_route -start_incremental

if { ![info exists ::env(HOLD_SLACK_MARGIN)] } {
  utl::error FLW 951 "HOLD_SLACK_MARGIN is not set"
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 2

foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]] } {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# new, resized or moved cells take their nets' wires with them
set changed_nets {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] &&
       [dict get $before $name] eq [list [$inst getMaster] {*}[$inst getLocation]] } {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells new, resized or moved, [dict size $changed_nets] nets to route again"

global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if { ![design_is_routed] } {
  utl::error FLW 952 "the change left nets unrouted"
}

extract_and_report "after the change"
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
