set block [ord::get_db_block]
set chain_count 16
set band_height [ord::microns_to_dbu 10.0]

# scan pins stand on the south edge of the west strip
source $::env(FLOORPLAN_DATA)
foreach group $floorplan_pins {
  if { [lindex $group 0] eq "scan_*" } {
    set pin_x [ord::microns_to_dbu [expr {([lindex $group 2] + [lindex $group 3]) / 2.0}]]
  }
}
set pin_y [[$block getDieArea] yMin]

proc scan_flops { clock } {
  set flops {}
  foreach cell [all_registers -cells -clock $clock] {
    set inst [sta::sta_to_db_inst $cell]
    if { [string match SDF* [[$inst getMaster] getName]] } {
      lappend flops $inst
    }
  }
  return $flops
}

proc by_distance { flops x y } {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] inst_x inst_y
    lappend keyed [list [expr {abs($inst_x - $x) + abs($inst_y - $y)}] $inst]
  }
  return [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
}

# bands of the given height, taken west to east and east to west in turn
proc serpentine { flops band_height } {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $keyed { lindex $item 2 }]
}

proc is_first_stage { inst } {
  return [string match *first_stage* [$inst getName]]
}

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 931 "no port $name"
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block ${name}_net]
    $bterm connect $net
  }
  return $net
}

set clk_flops [scan_flops clk]
set apb_flops [scan_flops apb_pclk]
set domain {}
foreach inst $clk_flops {
  dict set domain $inst clk
}
foreach inst $apb_flops {
  dict set domain $inst apb_pclk
}

# each chain starts and ends on clk flops beside the scan pins, since the ports
# carry clk budgets in functional mode; no chain may end on a synchronizer's first stage
set candidates {}
foreach inst $clk_flops {
  if { ![is_first_stage $inst] } {
    lappend candidates $inst
  }
}
set near [by_distance $candidates $pin_x $pin_y]
set heads [lrange $near 0 [expr {$chain_count - 1}]]
set tails [lrange $near $chain_count [expr {2 * $chain_count - 1}]]
set anchors [concat $heads $tails]
set rest {}
foreach inst $clk_flops {
  if { $inst ni $anchors } {
    lappend rest $inst
  }
}
set rest [serpentine $rest $band_height]

# the apb_pclk flops go into the last chain right after its head
set total [expr {[llength $rest] + [llength $apb_flops]}]
set length [expr {($total + $chain_count - 1) / $chain_count}]
set chains {}
for { set index 0 } { $index < $chain_count } { incr index } {
  set body [lrange $rest [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
  if { $index == $chain_count - 1 } {
    set body [concat [serpentine $apb_flops $band_height] [lrange $rest [expr {$index * $length}] end]]
  }
  lappend chains [concat [list [lindex $heads $index]] $body [list [lindex $tails $index]]]
}

set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set latches 0
set index 0
foreach chain $chains {
  set previous [port_net $block "scan_in\[$index\]"]
  set last ""
  foreach inst $chain {
    # a chain passes between the clocks through a latch that is open while the
    # launching clock is low
    if { $last ne "" && [dict get $domain $inst] ne [dict get $domain $last] } {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$latches]
      set latch_output [odb::dbNet_create $block scan_lockup_${latches}_q]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_output
      lassign [$inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set previous $latch_output
      incr latches
    }
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [[$inst findITerm QN] getNet]
    set last $inst
  }

  # the port was tied low in the RTL; the tie cell goes with its net, since a
  # netlist written later would give that net the port's name and two drivers
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if { $tied ne "NULL" } {
    set loads 0
    foreach iterm [$tied getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads == 0 } {
      foreach iterm [$tied getITerms] {
        set inst [$iterm getInst]
        if { ![string match TIE* [[$inst getMaster] getName]] } {
          utl::error FLW 932 "scan_out\[$index\] was driven by [$inst getName], not a tie cell"
        }
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $tied
    }
  }

  # port buffer beside the pin, since the last flop's output also has its own loads
  set buffer [odb::dbInst_create $block $port_buffer_master scan_out_buffer_$index]
  set port_net [odb::dbNet_create $block scan_out_buffered_$index]
  $scan_out disconnect
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] + [ord::microns_to_dbu 2.0]}]
  $buffer setPlacementStatus PLACED
  puts "scan chain $index: [llength $chain] flops"
  incr index
}
puts "lockup latches: $latches"

# scan_en gets its own buffer tree in place of the buffers of placement
source [file join [file dirname [info script]] scan_enable_tree.tcl]

eliminate_dead_logic
global_connect
