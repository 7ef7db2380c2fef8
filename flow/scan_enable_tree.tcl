# scan_en gets a buffer tree of its own after global placement. The flow
# constraints leave it free behind a false path, so no timing repair sees it,
# and the fanout repair of timing-driven placement strings its 17,112 loads
# along buffers in series (80 deep on the run of 31cddd0, about 6 ns at SS
# against the 6 ns that the shift port budget leaves). The placement's buffers
# are removed, and the pins are grouped by halving along the longer side until
# each group has at most 16, each group driven from its centre; the buffers
# are grouped the same way, level by level, up to a root by the input buffer.
# Design repair later adds repeaters where a net of the tree is too long.

# the flow sources its hooks inside a procedure, so the settings are global
set ::scan_enable_fanout 16
set ::scan_enable_leaf_cell BUFx4_ASAP7_75t_L
set ::scan_enable_branch_cell BUFx8_ASAP7_75t_L
set ::scan_enable_root_cell BUFx12f_ASAP7_75t_L

proc scan_enable_is_buffer { inst } {
  set master [$inst getMaster]
  if { ![regexp {^(BUF|HB)} [$master getName]] } {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc scan_enable_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  utl::error FLW 960 "buffer [$inst getName] has no output pin"
}

# the centre of an instance, in database units
proc scan_enable_centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# items {x y payload} cut into the given number of groups by halving along
# the longer side of their bounding box, each half taking its share of groups
proc scan_enable_split { items groups } {
  if { $groups <= 1 } {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set first_groups [expr {$groups / 2}]
  set cut [expr {int(round(double([llength $items]) * $first_groups / $groups))}]
  return [concat \
    [scan_enable_split [lrange $sorted 0 [expr {$cut - 1}]] $first_groups] \
    [scan_enable_split [lrange $sorted $cut end] [expr {$groups - $first_groups}]]]
}

# groups of at most the fanout limit; rounding at a cut can leave one over,
# so the count grows until none is
proc scan_enable_groups { items } {
  set groups [expr {([llength $items] + $::scan_enable_fanout - 1) / $::scan_enable_fanout}]
  while { 1 } {
    set split [scan_enable_split $items $groups]
    set largest [tcl::mathfunc::max {*}[lmap group $split {llength $group}]]
    if { $largest <= $::scan_enable_fanout } {
      return $split
    }
    incr groups
  }
}

# a buffer placed at the centre of the items it drives, with a new net to them
proc scan_enable_buffer { block master name group } {
  set x 0
  set y 0
  foreach item $group {
    incr x [lindex $item 0]
    incr y [lindex $item 1]
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group]}]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  [scan_enable_output $inst] connect $net
  foreach item $group {
    [lindex $item 2] connect $net
  }
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set input ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      set input $iterm
    }
  }
  return [list $x $y $input]
}

proc scan_enable_tree {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  foreach kind {leaf branch root} {
    set cell [set ::scan_enable_${kind}_cell]
    set master($kind) [$db findMaster $cell]
    if { $master($kind) eq "NULL" } {
      utl::error FLW 961 "no master $cell for the scan enable tree"
    }
  }

  # the port's input buffer stays as the root's driver
  set port [$block findBTerm scan_en]
  if { $port eq "NULL" } {
    utl::error FLW 962 "no scan_en port"
  }
  set port_net [$port getNet]
  set port_loads {}
  foreach iterm [$port_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend port_loads $iterm
    }
  }
  if { [llength $port_loads] != 1 || ![scan_enable_is_buffer [[lindex $port_loads 0] getInst]] } {
    utl::error FLW 963 "scan_en drives [llength $port_loads] pins, not one input buffer"
  }
  set input_buffer [[lindex $port_loads 0] getInst]
  set root_net [[scan_enable_output $input_buffer] getNet]

  # the buffers below the input buffer, and the pins that they reach
  set removed {}
  set sinks {}
  set nets [list $root_net]
  while { [llength $nets] } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [scan_enable_is_buffer $inst] } {
          lappend removed $inst
          lappend next [[scan_enable_output $inst] getNet]
        } else {
          lappend sinks $iterm
        }
      }
    }
    set nets $next
  }
  set pins {}
  foreach iterm $sinks {
    set name [[$iterm getMTerm] getName]
    dict incr pins $name
  }
  if { [dict keys $pins] ne {SE} } {
    utl::error FLW 964 "scan_en reaches pins other than SE: $pins"
  }

  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach inst $removed {
    set net [[scan_enable_output $inst] getNet]
    odb::dbInst_destroy $inst
    if { $net ne "NULL" && $net ne $root_net } {
      odb::dbNet_destroy $net
    }
  }

  # levels from the pins up
  set items {}
  foreach iterm $sinks {
    lappend items [list {*}[scan_enable_centre [$iterm getInst]] $iterm]
  }
  set level 1
  set counts {}
  while { [llength $items] > $::scan_enable_fanout } {
    set kind [expr {$level == 1 ? "leaf" : "branch"}]
    set next {}
    set index 0
    foreach group [scan_enable_groups $items] {
      lappend next [scan_enable_buffer $block $master($kind) scan_enable_${level}_$index $group]
      incr index
    }
    lappend counts $index
    set items $next
    incr level
  }
  set root [scan_enable_buffer $block $master(root) scan_enable_root $items]
  [lindex $root 2] connect $root_net
  # the root stands beside the input buffer, at the south edge near the port
  lassign [$input_buffer getLocation] x y
  set root_inst [$block findInst scan_enable_root]
  $root_inst setLocation $x [expr {$y + [$master(root) getHeight]}]
  puts "scan enable tree: [llength $removed] placement buffers removed, [llength $sinks] SE pins,\
    buffers by level from the pins [join $counts {, }], 1 root"
}

scan_enable_tree
