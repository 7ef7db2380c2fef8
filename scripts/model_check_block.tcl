set corner $::env(MODEL_CHECK_CORNER)
set variable [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($variable) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
read_sdc $::env(MODEL_CHECK_CONSTRAINTS)
sta::set_recovery_removal_checks_enabled 1
suppress_message STA 1010
if {[info exists ::env(MODEL_CHECK_SDC)]} {
  write_sdc -no_timestamp $::env(MODEL_CHECK_SDC)
}

# the timing model is written without derates
if {!$::env(MODEL_CHECK_DERATES)} {
  unset_timing_derate
}

# worst setup and hold slack of the paths through each port
set table [open $::env(MODEL_CHECK_OUT) w]
puts $table "port\tdirection\tsetup\thold"
set count 0
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  set found {max none min none}
  foreach path [find_timing_paths $through $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
    dict set found [$path min_max] [get_property $path slack]
  }
  puts $table [join [list [get_full_name $port] $direction [dict get $found max] [dict get $found min]] \t]
  incr count
}
close $table
puts "block ports: $count"
