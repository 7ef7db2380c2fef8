set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 350.0}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 80.0}]
set memory_early_min [expr {[info exists ::env(CLOCK_MEMORY_EARLY_MIN)] ? $::env(CLOCK_MEMORY_EARLY_MIN) : 10.0}]
set memory_early_max [expr {[info exists ::env(CLOCK_MEMORY_EARLY_MAX)] ? $::env(CLOCK_MEMORY_EARLY_MAX) : 20.0}]

set library_corners slow
set database $::env(CLOCK_ODB)
set clock_tree_built 1
set parasitics $::env(CLOCK_PARASITICS)
source [file dirname [info script]]/timing_session.tcl
puts "database $database"
puts "parasitics $parasitics, slow corner, propagated clocks"

set failures {}
proc report {passed name message} {
  global failures
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $message"
  if {!$passed} {
    lappend failures $name
  }
}

proc ps {value} {
  return [format %.1f $value]
}

# ideal clocks would give no skew at all
foreach clock {clk apb_pclk} {
  if {![get_property [get_clocks $clock] is_propagated]} {
    error "$clock is not propagated"
  }
}

# rising-edge clock arrivals, late and early, at the register clock pins of a clock
proc clock_arrivals {clock} {
  set flops {}
  set macros {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    set entry [list $pin $late $early]
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend macros $entry
    } else {
      lappend flops $entry
    }
  }
  if {![llength $flops]} {
    error "no flip-flop is clocked by $clock"
  }
  return [list $flops $macros]
}

proc spread {entries} {
  set sorted [lsort -real -index 1 $entries]
  set earliest [lindex [lsort -real -index 2 $entries] 0]
  return [list [lindex $sorted end] [lindex $sorted 0] $earliest]
}

# clk flip-flops
lassign [clock_arrivals clk] flops memories
lassign [spread $flops] latest first earliest
set insertion [lindex $latest 1]
set skew [expr {$insertion - [lindex $first 1]}]
puts "clk flip-flop clock pins [llength $flops]"
puts "  latest   [ps $insertion] ps at [get_full_name [lindex $latest 0]]"
puts "  first    [ps [lindex $first 1]] ps at [get_full_name [lindex $first 0]]"
puts "  earliest [ps [lindex $earliest 2]] ps (early arrival) at [get_full_name [lindex $earliest 0]]"
report [expr {$insertion <= $insertion_limit}] clock_insertion \
  "latest clk arrival at a flip-flop [ps $insertion] ps, limit $insertion_limit ps"
report [expr {$skew <= $skew_limit}] clock_skew \
  "latest less first clk arrival over the flip-flops, late arrivals, [ps $skew] ps, limit $skew_limit ps"

# memory clock pins, each against the flip-flops of the nearest level of hierarchy
# above it that holds any (the bank slice for a bank)
proc mean {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [expr {$total / [llength $values]}]
}

set all_arrivals [lmap entry $flops {lindex $entry 1}]
set flop_mean [mean $all_arrivals]
set offsets {}
puts "clk memory clock pins [llength $memories], reported apart from the skew"
foreach entry [lsort -index 0 -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $memories] {
  lassign $entry pin late
  set levels [split [get_full_name [get_cells -of_objects $pin]] .]
  set neighbours {}
  for {set depth [expr {[llength $levels] - 1}]} {$depth > 0 && ![llength $neighbours]} {incr depth -1} {
    set prefix "[join [lrange $levels 0 [expr {$depth - 1}]] .]."
    foreach flop $flops {
      if {[string equal -length [string length $prefix] $prefix [get_full_name [lindex $flop 0]]]} {
        lappend neighbours [lindex $flop 1]
      }
    }
  }
  set offset_all [expr {$flop_mean - $late}]
  if {[llength $neighbours]} {
    set offset [expr {[mean $neighbours] - $late}]
    lappend offsets $offset
    puts [format "  %-30s %6s ps, early by %6s ps against %5d flip-flops in %-14s by %6s ps against all" \
      [get_full_name $pin] [ps $late] [ps $offset] [llength $neighbours] [string trimright $prefix .], [ps $offset_all]]
  } else {
    puts [format "  %-30s %6s ps, early by %6s ps against all flip-flops" [get_full_name $pin] [ps $late] [ps $offset_all]]
  }
}
if {![llength $memories]} {
  error "no SRAM clock pin on clk"
}
if {[llength $offsets] != [llength $memories]} {
  report 0 memory_clock_offset "[expr {[llength $memories] - [llength $offsets]}] SRAMs have no flip-flops in their own hierarchy"
} else {
  set low [tcl::mathfunc::min {*}$offsets]
  set high [tcl::mathfunc::max {*}$offsets]
  report [expr {$low >= $memory_early_min && $high <= $memory_early_max}] memory_clock_offset \
    "SRAM clock pins early by [ps $low] to [ps $high] ps against the flip-flops of their own hierarchy, window $memory_early_min to $memory_early_max ps"
}

# apb_pclk, under the same limits
lassign [clock_arrivals apb_pclk] apb_flops apb_memories
lassign [spread $apb_flops] latest first earliest
set apb_insertion [lindex $latest 1]
set apb_skew [expr {$apb_insertion - [lindex $first 1]}]
puts "apb_pclk flip-flop clock pins [llength $apb_flops]"
puts "  latest   [ps $apb_insertion] ps at [get_full_name [lindex $latest 0]]"
puts "  first    [ps [lindex $first 1]] ps at [get_full_name [lindex $first 0]]"
report [expr {$apb_insertion <= $insertion_limit}] apb_clock_insertion \
  "latest apb_pclk arrival at a flip-flop [ps $apb_insertion] ps, limit $insertion_limit ps"
report [expr {$apb_skew <= $skew_limit}] apb_clock_skew \
  "latest less first apb_pclk arrival over the flip-flops, late arrivals, [ps $apb_skew] ps, limit $skew_limit ps"

# insertion by segment: pin to the trunk tap's output, tap to the clock gate's
# input, the gate, and gate to flop (tap to flop where no gate lies between)
proc pin_of { cell name } {
  foreach pin [get_pins -of_objects $cell] {
    if { [get_property $pin lib_pin_name] eq $name } {
      return $pin
    }
  }
  error "no pin $name on [get_full_name $cell]"
}

# the clock path of a flop, walked back from its clock pin to the port
proc clock_path { flop_pin } {
  set path {}
  set pin $flop_pin
  while { 1 } {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { $driver eq "" } {
      break
    }
    set cell [get_cells -of_objects $driver]
    set input ""
    foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
      if { [get_property $candidate lib_pin_name] in {A CLK} } {
        set input $candidate
      }
    }
    if { $input eq "" } {
      break
    }
    set path [linsert $path 0 [list $cell $input $driver]]
    set pin $input
  }
  return $path
}

proc segments { flop_pin } {
  set tap ""
  set gate ""
  foreach step [clock_path $flop_pin] {
    lassign $step cell input output
    if { [string match clock_tap_* [get_full_name $cell]] } {
      set tap [get_property $output arrival_max_rise]
    } elseif { [string match ICG* [get_property $cell ref_name]] } {
      set gate [list [get_property $input arrival_max_rise] [get_property $output arrival_max_rise]]
    }
  }
  set flop [get_property $flop_pin arrival_max_rise]
  if { $tap eq "" } {
    return [format "no trunk tap, %s ps in all" [ps $flop]]
  }
  if { $gate eq "" } {
    return [format "pin to tap %s, tap to flop %s ps" [ps $tap] [ps [expr {$flop - $tap}]]]
  }
  lassign $gate gate_in gate_out
  return [format "pin to tap %s, tap to gate %s, gate %s, gate to flop %s ps" [ps $tap] \
    [ps [expr {$gate_in - $tap}]] [ps [expr {$gate_out - $gate_in}]] [ps [expr {$flop - $gate_out}]]]
}

lassign [spread $flops] latest first earliest
puts "clk segments at the latest flip-flop: [segments [lindex $latest 0]]"
puts "clk segments at the first flip-flop: [segments [lindex $first 0]]"

puts [expr {[llength $failures] ? "FAIL clock-check: [join $failures {, }]" : "PASS clock-check"}]
exit [expr {[llength $failures] ? 1 : 0}]
