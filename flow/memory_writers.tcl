# the flops of the nearest level of hierarchy above the memory that holds
# any (its bank slice or the FIFO), which write it
proc writers { memory_name } {
  set levels [split $memory_name .]
  for { set depth [expr {[llength $levels] - 1}] } { $depth > 0 } { incr depth -1 } {
    set prefix "[join [lrange $levels 0 [expr {$depth - 1}]] .]."
    set found {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if { [string equal -length [string length $prefix] $prefix [$inst getName]] &&
           ![[$inst getMaster] isBlock] } {
        lappend found [list $pin $inst]
      }
    }
    if { [llength $found] } {
      return $found
    }
  }
  utl::error FLW 942 "no flops above $memory_name"
}

proc memory_clock_pin { memory } {
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if { [[sta::sta_to_db_pin $pin] getInst] eq $memory } {
      return $pin
    }
  }
  utl::error FLW 943 "no clk pin at [$memory getName]"
}
