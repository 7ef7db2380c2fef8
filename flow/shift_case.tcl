# with SE held at 1 the kit's ICG passes no rising edge in the timer, which
# leaves every gated flop unclocked in shift; in the flow's shift sessions the
# case analysis therefore moves from the scan_en port to the scan flops' SE
# pins, where it selects SI just the same
unset_case_analysis [get_ports scan_en]
set shift_enables {}
foreach register [all_registers -cells] {
  if { [string match SDFH* [get_property $register ref_name]] } {
    foreach pin [get_pins -of_objects $register -filter "direction == input"] {
      if { [get_property $pin lib_pin_name] eq "SE" } {
        lappend shift_enables $pin
      }
    }
  }
}
set_case_analysis 1 $shift_enables
puts "shift case analysis on [llength $shift_enables] scan flop enables"
