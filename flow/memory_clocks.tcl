set block [ord::get_db_block]
set chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set memory_offset 15.0

source [file join [file dirname [info script]] memory_writers.tcl]

# mean late arrival at SS of the flops that write a memory
proc writer_arrival { memory_name } {
  set arrivals [lmap entry [writers $memory_name] { get_property [lindex $entry 0] arrival_max_rise }]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# each memory is clocked from the trunk tap nearest the flops that write it,
# the one of the channel that it faces, through a chain of buffers beside its
# clock pin, cut to
# arrive a set time before the flops that write it; the chains are sized
# together, one estimate a round
set taps {}
foreach inst [$block getInsts] {
  if { [string match clock_tap_* [$inst getName]] } {
    lappend taps $inst
  }
}
set memories {}
foreach memory [$block getInsts] {
  if { ![[$memory getMaster] isBlock] } {
    continue
  }
  set pin [$memory findITerm clk]
  if { [$pin getNet] ne "NULL" } {
    utl::error FLW 944 "[$memory getName] is clocked already"
  }
  set sum_x 0.0
  set sum_y 0.0
  set flops [writers [$memory getName]]
  foreach entry $flops {
    lassign [[lindex $entry 1] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $flops]}]
  set centre_y [expr {$sum_y / [llength $flops]}]
  set tap ""
  foreach candidate $taps {
    lassign [$candidate getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if { $tap eq "" || $distance < $tap_distance } {
      set tap $candidate
      set tap_distance $distance
    }
  }
  if { $tap eq "" } {
    utl::error FLW 941 "no clock tap for [$memory getName]"
  }
  dict set memories [$memory getName] [list $memory $tap]
}

proc set_chain { memory tap length } {
  set block [ord::get_db_block]
  set pin [$memory findITerm clk]
  set prefix [string map {. _ \\ {} [ _ ] _} [$memory getName]]_clock
  for { set stage 0 } { [set old [$block findInst ${prefix}_$stage]] ne "NULL" } { incr stage } {
    set net [[$old findITerm Y] getNet]
    odb::dbInst_destroy $old
    odb::dbNet_destroy $net
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set driver_net [[$tap findITerm Y] getNet]
  for { set stage 0 } { $stage < $length } { incr stage } {
    set buffer [odb::dbInst_create $block $::chain_master ${prefix}_$stage]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${prefix}_$stage]
    clock_net_created $net
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $net
    set driver_net $net
  }
  $pin connect $driver_net
}

# the timer missed cells made or moved through odb in this session (a new
# leaf buffer showed no delay) until told that the netlist changed
sta::network_changed_non_sdc
estimate_parasitics -placement
set targets {}
dict for {name entry} $memories {
  dict set targets $name [expr {[writer_arrival $name] - $memory_offset}]
}
set chain_step 22.0
set lengths {}
dict for {name entry} $memories {
  dict set lengths $name 1
  set_chain {*}$entry 1
}
for { set round 0 } { $round < 4 } { incr round } {
  sta::network_changed_non_sdc
  estimate_parasitics -placement
  set changed 0
  dict for {name entry} $memories {
    set arrival [get_property [memory_clock_pin [lindex $entry 0]] arrival_max_rise]
    set steps [expr {int(round(([dict get $targets $name] - $arrival) / $chain_step))}]
    set length [expr {max(1, [dict get $lengths $name] + $steps)}]
    if { $length != [dict get $lengths $name] } {
      dict set lengths $name $length
      set_chain {*}$entry $length
      incr changed
    }
  }
  if { !$changed } {
    break
  }
}
# the last buffer of a chain outside the window is sized for a finer step
proc offset_of { name } {
  set memory [lindex [dict get $::memories $name] 0]
  return [expr {[dict get $::targets $name] + $::memory_offset -
    [get_property [memory_clock_pin $memory] arrival_max_rise]}]
}
sta::network_changed_non_sdc
estimate_parasitics -placement
foreach size {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL} {
  set trials {}
  dict for {name entry} $memories {
    set offset [offset_of $name]
    if { abs($offset - $memory_offset) > 5.0 } {
      set prefix [string map {. _ \\ {} [ _ ] _} $name]_clock
      set last [$block findInst ${prefix}_[expr {[dict get $lengths $name] - 1}]]
      dict set trials $name [list $last [$last getMaster] $offset]
      $last swapMaster [[ord::get_db] findMaster $size]
    }
  }
  if { ![dict size $trials] } {
    break
  }
  sta::network_changed_non_sdc
  estimate_parasitics -placement
  dict for {name trial} $trials {
    lassign $trial last master offset
    if { abs([offset_of $name] - $memory_offset) > abs($offset - $memory_offset) } {
      $last swapMaster $master
    }
  }
}
sta::network_changed_non_sdc
estimate_parasitics -placement
dict for {name entry} $memories {
  lassign $entry memory tap
  set arrival [get_property [memory_clock_pin $memory] arrival_max_rise]
  puts [format "memory %s clock from %s through %d buffers: %.1f ps, %.1f ps before its writers" \
    $name [$tap getName] [dict get $lengths $name] $arrival [expr {[dict get $targets $name] + $memory_offset - $arrival}]]
}
