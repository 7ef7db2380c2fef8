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

# flops by clock domain and by the net on their clock pins
set domain {}
set groups {}
foreach clock {clk apb_pclk} {
  foreach cell [all_registers -cells -clock $clock] {
    set inst [sta::sta_to_db_inst $cell]
    if { [string match SDF* [[$inst getMaster] getName]] } {
      dict set domain $inst $clock
      dict lappend groups [[$inst findITerm CLK] getNet] $inst
    }
  }
}

set centroids {}
dict for {net flops} $groups {
  set sum_x 0
  set sum_y 0
  foreach inst $flops {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  dict set centroids $net [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
}

# bands of the given height, taken west to east and east to west in turn
proc serpentine { nets centroids band_height } {
  set keyed {}
  foreach net $nets {
    lassign [dict get $centroids $net] x y
    set band [expr {$y / $band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $net]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $keyed { lindex $item 2 }]
}

# a net left without loads goes, together with the buffers that drove only it
proc remove_unloaded { net } {
  set removed 0
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        return $removed
      }
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      odb::dbNet_destroy $net
      return $removed
    }
    if { ![regexp {^(BUF|INV)} [[$driver getMaster] getName]] } {
      return $removed
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# take the first stitch apart, keeping the nets by name, since clearing one net
# can remove another
set loose {}
foreach inst [$block getInsts] {
  if { [string match scan_lockup_* [$inst getName]] } {
    foreach pin {D CLK Q} {
      lappend loose [[[$inst findITerm $pin] getNet] getName]
    }
    odb::dbInst_destroy $inst
  }
}
dict for {inst clock} $domain {
  set shift_in [$inst findITerm SI]
  lappend loose [[$shift_in getNet] getName]
  $shift_in disconnect
}
for { set index 0 } { $index < $chain_count } { incr index } {
  set buffer [$block findInst scan_out_buffer_$index]
  if { $buffer eq "NULL" } {
    utl::error FLW 961 "no scan_out_buffer_$index"
  }
  set buffer_input [$buffer findITerm A]
  lappend loose [[$buffer_input getNet] getName]
  $buffer_input disconnect
}
set removed 0
foreach name [lsort -unique $loose] {
  incr removed [remove_unloaded [$block findNet $name]]
}
puts "buffers of the first stitch removed: $removed"

# heads and tails are the clk groups nearest the scan pins, and no chain may
# end on a synchronizer's first stage
set candidates {}
dict for {net flops} $groups {
  if { [dict get $domain [lindex $flops 0]] ne "clk" } {
    continue
  }
  foreach inst $flops {
    if { ![string match *first_stage* [$inst getName]] } {
      lassign [dict get $centroids $net] x y
      lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
      break
    }
  }
}
set near [lmap item [lsort -integer -index 0 $candidates] { lindex $item 1 }]
set heads [lrange $near 0 [expr {$chain_count - 1}]]
set tails [lrange $near $chain_count [expr {2 * $chain_count - 1}]]
set anchors [concat $heads $tails]

set apb_nets {}
set body {}
dict for {net flops} $groups {
  if { [dict get $domain [lindex $flops 0]] eq "apb_pclk" } {
    lappend apb_nets $net
  } elseif { $net ni $anchors } {
    lappend body $net
  }
}
set apb_nets [serpentine $apb_nets $centroids $band_height]
set body [serpentine $body $centroids $band_height]

# the body is cut between groups, each chain near an equal share of the flops,
# and chain 15 takes the southern end, next to the apb_pclk flops
set share [expr {double([dict size $domain]) / $chain_count}]
set position 0
set filled 0
set target 0.0
for { set index [expr {$chain_count - 1}] } { $index >= 0 } { incr index -1 } {
  set target [expr {$target + $share - [llength [dict get $groups [lindex $heads $index]]] \
    - [llength [dict get $groups [lindex $tails $index]]]}]
  if { $index == $chain_count - 1 } {
    foreach net $apb_nets {
      set target [expr {$target - [llength [dict get $groups $net]]}]
    }
  }
  set segment {}
  while { $position < [llength $body] } {
    set net [lindex $body $position]
    set size [llength [dict get $groups $net]]
    if { $index > 0 && abs($filled + $size - $target) > abs($filled - $target) } {
      break
    }
    lappend segment $net
    incr filled $size
    incr position
  }
  set chain_nets($index) [concat [list [lindex $heads $index]] $segment [list [lindex $tails $index]]]
}

# the apb_pclk groups go into chain 15 between the two clk groups nearest them,
# so that both lockup latches and their clock pins stay beside them
if { [llength $apb_nets] } {
  set stops $chain_nets([expr {$chain_count - 1}])
  lassign [dict get $centroids [lindex $apb_nets 0]] first_x first_y
  lassign [dict get $centroids [lindex $apb_nets end]] last_x last_y
  set best_cost ""
  for { set item 1 } { $item < [llength $stops] } { incr item } {
    lassign [dict get $centroids [lindex $stops [expr {$item - 1}]]] before_x before_y
    lassign [dict get $centroids [lindex $stops $item]] after_x after_y
    set cost [expr {abs($before_x - $first_x) + abs($before_y - $first_y) + abs($after_x - $last_x) \
      + abs($after_y - $last_y)}]
    if { $best_cost eq "" || $cost < $best_cost } {
      set best_cost $cost
      set best $item
    }
  }
  set chain_nets([expr {$chain_count - 1}]) [linsert $stops $best {*}$apb_nets]
}

# stitch group by group, each group walked from the flop nearest the last one
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set latches 0
for { set index 0 } { $index < $chain_count } { incr index } {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
  set here [list [$pin_box xMin] [$pin_box yMin]]
  set last ""
  set flops 0
  set changes 0
  set chain_latches 0
  foreach net $chain_nets($index) {
    set left [dict get $groups $net]
    set order {}
    while { [llength $left] } {
      lassign $here here_x here_y
      set best 0
      set best_distance ""
      for { set item 0 } { $item < [llength $left] } { incr item } {
        lassign [[lindex $left $item] getLocation] x y
        set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
        if { $best_distance eq "" || $distance < $best_distance } {
          set best $item
          set best_distance $distance
        }
      }
      lappend order [lindex $left $best]
      set here [[lindex $left $best] getLocation]
      set left [lreplace $left $best $best]
    }
    if { $net eq [lindex $chain_nets($index) end] } {
      for { set item [expr {[llength $order] - 1}] } { $item >= 0 } { incr item -1 } {
        if { ![string match *first_stage* [[lindex $order $item] getName]] } {
          set order [concat [lreplace $order $item $item] [list [lindex $order $item]]]
          break
        }
      }
    }

    foreach inst $order {
      if { $last ne "" && [[$inst findITerm CLK] getNet] ne [[$last findITerm CLK] getNet] } {
        incr changes
      }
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
        incr chain_latches
      }
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      set last $inst
      incr flops
    }
  }
  [[$block findInst scan_out_buffer_$index] findITerm A] connect $previous
  puts "scan chain $index: $flops flops, [llength $chain_nets($index)] groups, $changes leaf changes,\
    $chain_latches lockup latches"
}
puts "lockup latches: $latches"

# the hops between the scan pins and the body of each chain are long, and get
# their buffers again as they did at placement
estimate_parasitics -placement
repair_design_helper
