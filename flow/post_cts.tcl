set block [ord::get_db_block]

# the port that a clock net comes from, through the tree's buffers
proc clock_source { net } {
  while { 1 } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

# each memory is clocked from the input of the nearest clock gate on clk, so it
# sees the clock a gate's delay before the gated flops that write it do; that
# covers part of the memory's 55 ps of hold, and hold repair adds the rest
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set gate_clock [[$inst findITerm CLK] getNet]
    if { $gate_clock ne "NULL" && [clock_source $gate_clock] eq "clk" } {
      lappend gates $inst
    }
  }
}
puts "clock gates on clk: [llength $gates]"
foreach entry $::memory_clock_pins {
  lassign $entry pin root_name
  set memory [$pin getInst]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach gate $gates {
    set gate_clock [[$gate findITerm CLK] getNet]
    if { $gate_clock eq "NULL" } {
      continue
    }
    lassign [$gate getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if { $best eq "" || $distance < $best_distance } {
      set best $gate
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 941 "no clock gate to clock [$memory getName] from"
  }
  set net [[$best findITerm CLK] getNet]
  $pin connect $net
  puts [format "memory %s clock from %s, the clock of %s (%.1f um away)" [$memory getName] \
    [$net getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# with the tree built the constraints are read again, for propagated clocks and
# port budgets from the real arrivals; the flow clears SDC_FILE after synthesis
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
source [file join [file dirname [info script]] balance_clocks.tcl]

# the APB port budgets follow their tree's new mean arrival
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
report_clock_min_period
write_db $::env(RESULTS_DIR)/4_1_cts_pre_repair.odb

# every scan input needs some hold delay, more than the resizer's default
# share of added buffers allows
repair_timing_helper -max_buffer_percent 40
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
