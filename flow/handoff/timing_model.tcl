set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)

# libraries of this corner alone
# with several corners loaded, write_timing_model gives every view the slow
# corner's clock-to-output, so each view has a session of its own
set lists {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
set variable [dict get $lists $corner]
if {![info exists ::env($variable)] || ![llength $::env($variable)]} {
  error "the platform gives no $variable for the $corner corner"
}
# the macros have a typical view only, which every corner reads
foreach library [concat $::env($variable) $::env(ADDITIONAL_LIBS)] {
  if {![file exists $library]} {
    error "missing library $library"
  }
  read_liberty $library
}

read_db $::env(RESULTS_DIR)/6_final.odb

# the platform's extraction rules have one corner, which every view reads
set spef $::env(RESULTS_DIR)/6_final.spef
read_spef $spef
with_output_to_variable annotation {
  report_parasitic_annotation
}
if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
  error "$spef does not cover the design: [string trim $annotation]"
}

# functional constraints, without the port drive and load
set ::clock_tree_built 1
read_sdc $work/func_view.sdc
sta::set_recovery_removal_checks_enabled 1
suppress_message STA 1010

# write_timing_model drops the derates, so the figures below leave them out too
unset_timing_derate

# clock arrival at the flip-flops, midway between early and late, which
# differ by the extraction's coupling even without derates
proc arrivals {clock} {
  set flops {}
  set macros {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      error "no $clock arrival at [get_full_name $pin]"
    }
    set time [expr {($late + $early) / 2.0}]
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend macros $time
    } else {
      lappend flops $time
    }
  }
  if {![llength $flops]} {
    error "no flip-flop is clocked by $clock"
  }
  return [list $flops $macros]
}

set report [open $out/clocks_$corner.txt w]
puts $report "corner $corner, functional mode, clocks propagated from an ideal edge at each clock pin, without derates, ps"
puts $report [format "%-9s %-6s %6s %9s %8s %8s %8s" clock sinks count earliest mean latest spread]
foreach clock {clk apb_pclk} {
  lassign [arrivals $clock] flops macros
  foreach sinks {flops srams} times [list $flops $macros] {
    if {![llength $times]} {
      continue
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    puts $report [format "%-9s %-6s %6d %9.1f %8.1f %8.1f %8.1f" $clock $sinks [llength $times] $earliest \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $latest [expr {$latest - $earliest}]]
  }
}
puts $report [format "port budgets count from the mean register arrival: clk %.1f ps, apb_pclk %.1f ps" \
  [mean_clock_arrival clk] [mean_clock_arrival apb_pclk]]
close $report

# port delays and the clock arrival at the register that they count from
write_sdc -no_timestamp $work/func_view_$corner.sdc
set handle [open $work/func_view_$corner.sdc]
set delays {}
while {[gets $handle line] >= 0} {
  if {![string match {set_*put_delay *} $line]} {
    continue
  }
  if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(\S+)\}\]$} \
    $line -> kind value clock side reference port]} {
    error "unparsed port delay: $line"
  }
  dict set delays $port $side [list $kind $clock $value $reference]
}
close $handle
if {![dict size $delays]} {
  error "no port delay in the constraints"
}
set table [open $out/ports_$corner.tsv w]
puts $table "port\tdirection\tclock\tperiod\tmin\tmax\treference_early\treference_late"
dict for {port sides} $delays {
  if {![dict exists $sides min] || ![dict exists $sides max]} {
    error "$port lacks a -min or a -max delay"
  }
  lassign [dict get $sides max] kind clock max reference
  lassign [dict get $sides min] kind clock min reference
  set pin [get_pins $reference]
  puts $table [join [list $port $kind $clock [get_property [get_clocks $clock] period] $min $max \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
}
close $table

write_timing_model -library_name parity_delta_engine_$corner $out/parity_delta_engine_$corner.lib
puts "view $corner written"
