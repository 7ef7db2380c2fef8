set corner $::env(MODEL_CHECK_CORNER)
set work $::env(MODEL_CHECK_WORK)
set cell parity_delta_engine

# the block as a macro
read_lef $::env(TECH_LEF)
read_lef $::env(MODEL_CHECK_LEF)
read_liberty $::env(MODEL_CHECK_LIB)

# pins of the abstract, which must match the model's
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
  error "$::env(MODEL_CHECK_LEF) has no $cell"
}
set model [get_lib_cells */$cell]
set buses {}
set pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies $name
    continue
  }
  lappend pins $name
  set direction [string tolower [$mterm getIoType]]
  if {![llength [get_lib_pins -quiet [get_full_name $model]/$name]]} {
    error "pin $name of the abstract is not in the timing model"
  }
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
    set high [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $index) : $index}]
    dict set buses $base [list $direction $high]
  } else {
    dict set buses $name [list $direction -1]
  }
}
foreach lib_pin [get_lib_pins [get_full_name $model]/*] {
  set name [get_property $lib_pin name]
  if {$name ni $pins && $name ni $supplies && ![dict exists $buses $name]} {
    error "pin $name of the timing model is not in the abstract"
  }
}

# a parent with one instance, its ports named as the block's
set netlist [open $work/parent_$corner.v w]
puts $netlist "module parent ([join [dict keys $buses] {, }]);"
dict for {name bus} $buses {
  lassign $bus direction high
  puts $netlist "  $direction [expr {$high >= 0 ? "\[$high:0\] " : ""}]$name;"
}
puts $netlist "  $cell block ([join [lmap name [dict keys $buses] {format ".%s(%s)" $name $name}] {, }]);"
puts $netlist "endmodule"
close $netlist
read_verilog $work/parent_$corner.v
link_design parent

# clocks and loads of the block's constraints; the inputs take an ideal edge,
# as the model was written
set constraints [open $::env(MODEL_CHECK_SDC)]
set taken {clocks 0 loads 0}
while {[gets $constraints line] >= 0} {
  if {[regexp {^(create_clock|set_clock_uncertainty) } $line]} {
    dict incr taken clocks
  } elseif {[regexp {^set_load } $line]} {
    dict incr taken loads
  } else {
    continue
  }
  eval $line
}
close $constraints
dict for {kind count} $taken {
  if {!$count} {
    error "no $kind in $::env(MODEL_CHECK_SDC)"
  }
}
set_propagated_clock [all_clocks]

# port delays from the clock pins, since each budget of the block counts from
# the clock arrival at a register near the mean (late for setup, early for
# hold), which lies inside the model
set delays [open $::env(MODEL_CHECK_DELAYS)]
gets $delays
while {[gets $delays line] >= 0} {
  lassign [split $line \t] port direction clock period min max early late
  if {$direction eq "input"} {
    set_input_delay -clock $clock -max [expr {$max + $late}] [get_ports $port]
    set_input_delay -clock $clock -min [expr {$min + $early}] [get_ports $port] -add_delay
  } else {
    set_output_delay -clock $clock -max [expr {$max - $late}] [get_ports $port]
    set_output_delay -clock $clock -min [expr {$min - $early}] [get_ports $port] -add_delay
  }
}
close $delays
suppress_message STA 1010

# worst setup and hold slack of the paths through each port
set table [open $::env(MODEL_CHECK_OUT) w]
puts $table "port\tdirection\tsetup\thold"
foreach port [get_ports *] {
  set direction [get_property $port direction]
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  set found {max none min none}
  foreach path [find_timing_paths $through $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
    dict set found [$path min_max] [get_property $path slack]
  }
  puts $table [join [list [get_full_name $port] $direction [dict get $found max] [dict get $found min]] \t]
}
close $table
puts "parent ports: [llength [get_ports *]]"
