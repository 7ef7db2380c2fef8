# the router gives the clock range to every clock net without a register pin,
# the trunk and the upper levels of the trees; with those 1,400 nets on M6 and
# M7 alone its overflow did not clear in 30 extra iterations, so the clock
# range stays at M4 to M7
set_routing_layers -signal M1-M7 -clock M4-M7

# layer adjustments of the technology set-up, which bring the router's share of
# each layer to the detailed router's (Technology, Parasitics)
set adjustment_file [file join [file dirname [file dirname [file normalize [info script]]]] tech global_route.csv]
set adjustment_handle [open $adjustment_file]
set adjustment_columns {}
while {[gets $adjustment_handle adjustment_line] >= 0} {
  if {[string match {#*} $adjustment_line]} {
    continue
  }
  set adjustment_fields [split $adjustment_line ,]
  if {![llength $adjustment_columns]} {
    set adjustment_columns $adjustment_fields
    continue
  }
  foreach column $adjustment_columns value $adjustment_fields {
    set adjustment_row($column) $value
  }
  set_global_routing_layer_adjustment $adjustment_row(layer) $adjustment_row(adjustment)
}
close $adjustment_handle
