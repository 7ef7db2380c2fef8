set library_corners slow
set database $::env(NET_ODB)
set clock_tree_built 1
set parasitics $::env(NET_PARASITICS)
source [file dirname [info script]]/timing_session.tcl

# worst wire delay of each net from its driver to a load at the slow corner: the
# late arrival at each load less the late arrival at the driver, per edge; a
# driver or load without an arrival (a constant under case analysis, an
# unclocked pin) is left out, and so is a net with fewer than two timed loads;
# the load count is of all its input pins
set output [open $::env(NET_OUT) w]
puts $output "net,loads,wire_delay_ps,load_slew_ps"
set written 0
foreach net [get_nets *] {
  set driver ""
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    switch [get_property $pin direction] {
      output { set driver $pin }
      input { lappend loads $pin }
    }
  }
  if {$driver eq "" || [llength $loads] < 2} {
    continue
  }
  set driver_rise [get_property $driver arrival_max_rise]
  set driver_fall [get_property $driver arrival_max_fall]
  if {[catch {expr {$driver_rise + $driver_fall < 1e6}} timed] || !$timed} {
    continue
  }
  set worst 0.0
  set slew 0.0
  set timed_loads 0
  foreach pin $loads {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {[catch {expr {max($rise - $driver_rise, $fall - $driver_fall)}} delay] || $delay > 1e6} {
      continue
    }
    incr timed_loads
    set worst [expr {max($worst, $delay)}]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  if {$timed_loads < 2} {
    continue
  }
  puts $output "[get_full_name $net],[llength $loads],[format %.2f $worst],[format %.2f $slew]"
  incr written
}
close $output
if {!$written} {
  error "no timed net"
}
puts "nets $written written to $::env(NET_OUT)"
