source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] final_setup.tcl]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set mode [file rootname [file tail $::env(ECO_SDC_FILE)]]
set margin $::env(HOLD_SLACK_MARGIN)
set stem [file rootname $::env(ECO_INPUT)]

# extraction for both corners
# with two corners loaded, extract_parasitics alone gave a hold slack of
# -55.5 ps where sign-off had -2.9 ps; written out and read back for each
# corner, as the final report does, it gave -2.9 ps
proc extract_for_corners {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/$::stem.$::mode.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc worst_slack { corner delay } {
  set worst 1e30
  foreach path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc hold_misses {} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 \
                  -endpoint_path_count 1] {
    dict set ends [get_full_name [get_property $path endpoint]] 1
  }
  return [dict size $ends]
}

proc report_mode { label } {
  set figures {}
  foreach delay {max min} name {setup hold} {
    set corners {}
    foreach corner $::env(CORNERS) {
      lappend corners [format "%s %.1f ps" $corner [worst_slack $corner $delay]]
    }
    lappend figures "$name [join $corners {, }]"
  }
  puts "eco $::mode $label: [join $figures {; }]; [hold_misses] hold misses"
  report_tns -max
  report_tns -min
  report_checks -path_delay min -group_path_count 5 -format end
}

proc hold_slack {} {
  set worst 1e30
  foreach corner $::env(CORNERS) {
    set worst [expr {min($worst, [worst_slack $corner min])}]
  }
  return $worst
}

# the functional round repairs slew to 10% under the limit
set slew_margin 10
proc slew_short {} {
  set ratio [sta::max_slew_check_slack_limit]
  puts [format "eco %s: worst slew slack %.1f%% of its limit" $::mode [expr {100.0 * $ratio}]]
  return [expr {$::mode eq "func" && $ratio < $::slew_margin / 100.0}]
}

extract_for_corners
report_mode $::env(ECO_INPUT)
set repair_slew [slew_short]

# SRAM clock offsets against the specification's window, in the functional mode
set memory_outside {}
if { $mode eq "func" } {
  source [file join [file dirname [info script]] memory_trim.tcl]
  set memories [memory_trim_memories]
  set memory_outside [memory_trim_outside $memories]
}

if { [info exists ::env(ECO_OUTPUT)] && ([hold_slack] < $margin || $repair_slew || [dict size $memory_outside]) } {
  # nets that an earlier round found short of setup slack in its own mode
  # keep their delay; a hold buffer that mends a miss at FF delays about twice
  # as much at SS (1.8 from the Liberty, and the derates), so a net is held
  # when its slack is under twice the deficit of this round
  set held {}
  if { [info exists ::env(ECO_SLACKS_IN)] } {
    set reserve [expr {2.0 * ($margin - [hold_slack])}]
    set slacks [open $::env(OBJECTS_DIR)/$::env(ECO_SLACKS_IN)]
    while { [gets $slacks line] >= 0 } {
      lassign $line name slack
      set net [$block findNet $name]
      if { $slack < $reserve && $net ne "NULL" && ![$net isDoNotTouch] } {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
    close $slacks
    puts [format "eco %s: %d nets held, with less than %.1f ps of setup slack in %s" \
      $mode [llength $held] $reserve $::env(ECO_SLACKS_IN)]
  }

  # cells as they stand, so that only new and resized cells move
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  remove_fillers
  source $::env(FASTROUTE_TCL)
  source [file join [file dirname [info script]] global_route_setup.tcl]
  global_route -start_incremental

  # SRAM clock chains first, since they move the hold at the SRAM inputs
  if { [dict size $memory_outside] } {
    memory_trim $memories $memory_outside
  }

  # a detailed route can take a detour that the global route's slew repair
  # never saw, so slew is repaired again on the extraction
  if { $repair_slew } {
    repair_design -slew_margin $slew_margin -verbose
  }
  if { [hold_slack] < $margin } {
    repair_timing -hold -hold_margin $margin -max_buffer_percent 2 -verbose
  }

  foreach net $held {
    $net setDoNotTouch 0
  }

  # legalization
  set status {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name]
         && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
         && [$inst getPlacementStatus] ni {FIXED LOCKED COVER} } {
      dict set status $name [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
  }
  check_placement

  # new, resized or moved cells take their nets' wires with them
  set changed_nets {}
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] &&
         [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
      continue
    }
    lappend changed $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  set largest 0
  dict for {name net} $changed_nets {
    set largest [expr {max($largest, [llength [$net getITerms]])}]
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco $mode: [llength $changed] cells new, resized or moved, [dict size $changed_nets] nets to route again, the largest with $largest pins"
  foreach inst $changed {
    set name [$inst getName]
    if { [dict exists $before $name] } {
      puts "eco $mode: [lindex [dict get $before $name] 0] to [[$inst getMaster] getName] at $name"
    }
  }

  global_route -end_incremental -allow_congestion

  # the changed nets are routed by the route round (eco_route.tcl), after the
  # last repair round; until then they carry no parasitics, so the figures
  # below and the next round's own timing read them at their pins' load only
  report_mode "after the change, changed nets not yet routed"
  report_check_types -max_slew -violators
}

# setup slack of each net in this mode, for the rounds after this one
if { [info exists ::env(ECO_SLACKS_OUT)] } {
  set slacks [open $::env(OBJECTS_DIR)/$::env(ECO_SLACKS_OUT) w]
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" || $net eq "NULL" || [catch {get_property $pin slack_max} slack] || $slack eq "" } {
      continue
    }
    puts $slacks "[[sta::sta_to_db_net $net] getName] $slack"
  }
  # nets driven by an input port, such as rst_n, whose paths are bounded from the port
  foreach port [all_inputs] {
    set bterm [$block findBTerm [get_full_name $port]]
    if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" || [catch {get_property $port slack_max} slack] || $slack eq "" } {
      continue
    }
    puts $slacks "[[$bterm getNet] getName] $slack"
  }
  close $slacks
}

if { [info exists ::env(ECO_OUTPUT)] } {
  if { [info exists ::clock_nets_demoted] } {
    clock_nets_restore
  }
  write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
}
