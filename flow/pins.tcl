source $::env(FLOORPLAN_DATA)

proc port_names { pattern } {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

set assigned {}
foreach group $floorplan_pins {
  lassign $group pattern side low high part
  set names [port_names $pattern]
  if { $part ne "" } {
    set parts [llength [lsearch -all -index 0 $floorplan_pins $pattern]]
    set size [expr {int(ceil([llength $names] / double($parts)))}]
    set names [lrange $names [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
  }
  set_io_pin_constraint -pin_names $names -region $side:$low-$high
  lappend assigned {*}$names
}

# clock at the south-west corner
# one track wide, because the kit forbids an M5 width that is an even multiple
# of the 24 nm minimum
lassign $floorplan_clock_pin clock_port clock_x clock_y
place_pin -pin_name $clock_port -layer M5 -location [list $clock_x $clock_y] \
  -pin_size {0.024 0.192} -force_to_die_boundary
lappend assigned $clock_port

foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [lsearch -exact $assigned [$bterm getName]] < 0 } {
    utl::error FLW 911 "port [$bterm getName] has no side in the floorplan"
  }
}
