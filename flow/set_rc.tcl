# wire and via parasitics of the technology set-up, in place of the platform's
# setRC.tcl; tech/rc.csv gives ohm/um and fF/um, the commands take kohm and fF
set rc_file [file join [file dirname [file dirname [file normalize [info script]]]] tech rc.csv]
set rc_handle [open $rc_file]
set rc_columns {}
set rc_layers {}
while {[gets $rc_handle rc_line] >= 0} {
  if {[string match {#*} $rc_line]} {
    continue
  }
  set rc_fields [split $rc_line ,]
  if {![llength $rc_columns]} {
    set rc_columns $rc_fields
    continue
  }
  foreach rc_column $rc_columns rc_value $rc_fields {
    set rc_row($rc_column) $rc_value
  }
  if {$rc_row(estimate_r_ohm_per_um) eq ""} {
    continue
  }
  set rc_resistance [expr {$rc_row(estimate_r_ohm_per_um) / 1000.0}]
  switch $rc_row(use) {
    signal {
      set_layer_rc -layer $rc_row(wire) -resistance $rc_resistance -capacitance $rc_row(estimate_c_ff_per_um)
      lappend rc_layers $rc_row(wire)
    }
    wire {
      set_wire_rc -$rc_row(wire) -resistance $rc_resistance -capacitance $rc_row(estimate_c_ff_per_um)
    }
    via {
      set_layer_rc -via $rc_row(wire) -resistance $rc_resistance
    }
  }
}
close $rc_handle
if {[lsort $rc_layers] ne {M1 M2 M3 M4 M5 M6 M7}} {
  error "$rc_file sets layers [lsort $rc_layers], not M1 to M7"
}
