# SRAM clock offsets on the extraction, for the functional ECO round. The
# clock tree stage cuts the chains on placement estimates, which left the FIFO
# SRAMs of run 5d4b8d0 32.1 to 33.5 ps early at sign-off.

# sign-off read the FIFO SRAMs 0.8 to 1.9 ps earlier than this round's
# extraction on two runs (banks within 0.3 ps), so a chain is trimmed outside
# 11 to 18 ps and aimed at 14.5 ps, inside the specification's 10 to 20 ps
set memory_window_low 11.0
set memory_window_high 18.0
set memory_target 14.5
# slack that a trim must leave on the paths launched by the SRAM and on its
# inputs, or the slack they had, if less
set memory_slack_guard 5.0
set memory_stage_master BUFx4_ASAP7_75t_SL
set memory_sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set memory_most_stages 3
# an added stage's nets, the cut one into it and the new one out of it, are
# timed without wire until the route round routes them. On the run of 31cddd0
# the six chains with one added stage read 2.0 to 4.2 ps less early after that
# round than as timed, and the chains only resized within 0.3 ps, so each such
# net is counted 1.5 ps later, and an option with added stages is taken as
# inside only from 12.2 to 17.0 ps, to hold the spread of those six
set memory_net_delay 1.5
set memory_added_window_low 12.2
set memory_added_window_high 17.0

source [file join [file dirname [info script]] memory_writers.tcl]

# late arrivals over both corners, which the slow corner sets
proc memory_trim_offset { entry } {
  lassign $entry memory pin writers
  set arrivals [lmap writer $writers { get_property $writer arrival_max_rise }]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [expr {$mean - [get_property $pin arrival_max_rise]}]
}

# worst slack of the paths that the SRAM launches (setup) and of those that
# it captures (setup and hold)
proc memory_trim_slacks { entry } {
  set memory [lindex $entry 0]
  set inputs [get_pins -of_objects [get_cells [$memory getName]] -filter "direction == input"]
  set slacks {}
  foreach {name from to delay} [list launch [lindex $entry 1] {} max input_setup {} $inputs max \
                                  input_hold {} $inputs min] {
    set arguments [expr {$from ne "" ? [list -from $from] : [list -to $to]}]
    set paths [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1]
    if { ![llength $paths] } {
      utl::error FLW 962 "memory trim: no $name path at [$memory getName]"
    }
    dict set slacks $name [get_property [lindex $paths 0] slack]
  }
  return $slacks
}

proc memory_trim_guarded { slacks before } {
  dict for {name slack} $slacks {
    if { $slack < min($::memory_slack_guard, [dict get $before $name]) } {
      return 0
    }
  }
  return 1
}

proc memory_trim_driver { entry } {
  set net [get_nets -of_objects [lindex $entry 1]]
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if { [llength $drivers] != 1 } {
    utl::error FLW 963 "memory trim: clock net of [[lindex $entry 0] getName] has [llength $drivers] drivers"
  }
  return [get_cells -of_objects $drivers]
}

# each SRAM with its clock pin and its writers
proc memory_trim_memories {} {
  set memories {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set pin [memory_clock_pin $inst]
      set writers [lmap entry [writers [$inst getName]] { lindex $entry 0 }]
      dict set memories [$inst getName] [list $inst $pin $writers]
    }
  }
  if { ![dict size $memories] } {
    utl::error FLW 964 "memory trim: no SRAM found"
  }
  return $memories
}

# the SRAMs outside the window, with their offsets; a chain with added
# stages is judged by its correction until the route round
proc memory_trim_outside { memories {corrections {}} } {
  set outside {}
  dict for {name entry} $memories {
    set timed [memory_trim_offset $entry]
    set correction [expr {[dict exists $corrections $name] ? [dict get $corrections $name] : 0.0}]
    set offset [expr {$timed - $correction}]
    set state [expr {$offset < $::memory_window_low || $offset > $::memory_window_high ? "outside" : "inside"}]
    if { $correction != 0.0 } {
      set state "$state as judged, [format %.1f $timed] ps as timed,"
    }
    puts [format "memory trim: %s clock %.1f ps before its writers, %s %.0f to %.0f ps" $name $offset $state \
      $::memory_window_low $::memory_window_high]
    if { $state eq "outside" } {
      dict set outside $name $offset
    }
  }
  return $outside
}

proc memory_trim_correction { stages } {
  return [expr {$stages > 0 ? $::memory_net_delay * ($stages + 1) : 0.0}]
}

proc memory_trim_window { stages } {
  if { $stages > 0 } {
    return [list $::memory_added_window_low $::memory_added_window_high]
  }
  return [list $::memory_window_low $::memory_window_high]
}

# the options of a chain, stages added and the last buffer's cell, are timed
# one by one. The one nearest the target inside the window wins, or the one
# nearest the target where none is inside, among those that keep the guard.
# A stage is added only while no option is inside the window.
proc memory_trim_one { name entry } {
  set memory [lindex $entry 0]
  set before [memory_trim_slacks $entry]
  lassign [[$memory findITerm clk] getAvgXY] found x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set prefix [string map {. _ \\ {} [ _ ] _} $name]_clock_trim
  set added {}
  set best {}
  for { set stages 0 } { $stages <= $::memory_most_stages } { incr stages } {
    if { $stages > 0 } {
      set buffer ${prefix}_[expr {$stages - 1}]
      insert_buffer -buffer_cell $::memory_stage_master -net [get_nets -of_objects [lindex $entry 1]] \
        -load_pins [lindex $entry 1] -location $location -buffer_name $buffer -net_name ${buffer}_net
      # the command appends a number to the names, so the new buffer is found
      # as the driver of the SRAM's clock pin
      set made [memory_trim_driver $entry]
      if { ![string match ${buffer}* [get_full_name $made]] } {
        utl::error FLW 967 "memory trim: [$memory getName] is driven by [get_full_name $made], not by the new $buffer"
      }
      clock_net_created [sta::sta_to_db_net [get_nets -of_objects [lindex $entry 1]]]
      lappend added [get_full_name $made]
    }
    set driver [memory_trim_driver $entry]
    set original [get_property [get_lib_cells -of_objects $driver] name]
    set later_than_window 1
    set inside 0
    foreach size $::memory_sizes {
      replace_cell $driver $size
      # a later SRAM clock costs its launch and input hold, and gives input setup
      set correction [memory_trim_correction $stages]
      set timed [memory_trim_offset $entry]
      set offset [expr {$timed - $correction}]
      set slacks [memory_trim_slacks $entry]
      dict set slacks launch [expr {[dict get $slacks launch] - $correction}]
      dict set slacks input_setup [expr {[dict get $slacks input_setup] + $correction}]
      dict set slacks input_hold [expr {[dict get $slacks input_hold] - $correction}]
      puts [format "memory trim:   %s with %d buffers added and %s last: %.1f ps before its writers as timed, %.1f ps as judged, launch %.1f ps, input setup %.1f ps, input hold %.1f ps" \
        $name $stages $size $timed $offset {*}[dict values $slacks]]
      if { $offset >= $::memory_window_low } {
        set later_than_window 0
      }
      if { ![memory_trim_guarded $slacks $before] } {
        continue
      }
      lassign [memory_trim_window $stages] low high
      set in_window [expr {$offset >= $low && $offset <= $high}]
      set inside [expr {$inside || $in_window}]
      set distance [expr {abs($offset - $::memory_target) - ($in_window ? 1000.0 : 0.0)}]
      if { $best eq "" || $distance < [lindex $best 3] } {
        set best [list $stages $size $offset $distance]
      }
    }
    replace_cell $driver $original
    # further stages only make the SRAM later
    if { $inside || $later_than_window } {
      break
    }
  }
  if { $best eq "" } {
    utl::error FLW 965 "memory trim: no option for $name keeps the slack of its paths"
  }
  lassign $best stages size offset
  set extra [lrange $added $stages end]
  if { [llength $extra] } {
    foreach buffer $extra {
      if { [[ord::get_db_block] findInst $buffer] eq "NULL" } {
        utl::error FLW 966 "memory trim: buffer $buffer not found"
      }
    }
    remove_buffers {*}$extra
  }
  replace_cell [memory_trim_driver $entry] $size
  puts [format "memory trim: %s gets %d buffers and %s last, %.1f ps before its writers as judged" \
    $name $stages $size $offset]
  return [memory_trim_correction $stages]
}

# every SRAM read again once all are trimmed; a buffer taken out again leaves
# its nets without their extracted wires, so these figures can differ from the
# options' by a few ps until the route round routes them
proc memory_trim { memories outside } {
  set corrections {}
  dict for {name offset} $outside {
    dict set corrections $name [memory_trim_one $name [dict get $memories $name]]
  }
  memory_trim_outside $memories $corrections
}
