# the constraints as written, so that their exceptions on the stitched scan
# inputs apply, which the flow's copy from synthesis cannot name
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(FLOW_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set report_dir $::env(FLOW_BUILD)/place
file mkdir $report_dir

# cells, area and threshold mix
set cells 0
set slvt 0
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" && [$master getType] ne "BLOCK" } {
    continue
  }
  incr cells
  set name [$master getName]
  if { [string match *_ASAP7_75t_SL $name] } {
    incr slvt
  }
  if { [string match DFF* $name] || [string match SDF* $name] } {
    incr flops
  }
  if { [string match SDF* $name] } {
    incr scan_flops
  }
}
puts "placed cells $cells, without taps and endcaps"
puts "flops $flops, of which scan $scan_flops"
puts [format "slvt cells %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
report_design_area
report_cell_usage

# timing with ideal clocks, setup at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -format end > $report_dir/worst_endpoints.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} \
  -format full_clock_expanded > $report_dir/worst_paths.rpt
puts "worst paths, slow corner"
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format summary

# judged against the placement setup margin of tech/margins.csv, as the stage margin check judges it
set margin $::env(PLACE_SETUP_MARGIN)
if {![string is double -strict $margin]} {
  error "placement setup margin '$margin' is not a number"
}
set worst [sta::worst_slack -max]
puts [format "placed worst slack %.1f ps against the placement setup margin of %+.1f ps: %s" \
  $worst $margin [expr {$worst >= $margin ? "met" : "missed"}]]

# pictures of the placement and of routing congestion, without the supply grid
set picture_options {}
foreach control {{Nets/Power} {Nets/Ground} {Misc/Instances/Names} {Misc/Instances/Pins}} {
  lappend picture_options -display_option [list $control false]
}

# cells are below a pixel at this width, so they are drawn as a density map
save_image -width 800 {*}$picture_options -display_option {{Heat Maps/Placement Density} true} \
  $::env(FLOW_BUILD)/place.png

# congestion from a trial global route, which is not saved
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 30 -verbose \
  -congestion_report_file $report_dir/congestion.rpt
save_image -width 800 {*}$picture_options -display_option {{Heat Maps/Routing Congestion} true} \
  $::env(FLOW_BUILD)/place_congestion.png
