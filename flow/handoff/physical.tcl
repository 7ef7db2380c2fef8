set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

# netlist with taps, fill and decaps, and their supply pins
write_verilog -include_pwr_gnd $out/parity_delta_engine_physical.v

proc microns {box} {
  global scale
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
    [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
}

# outline, pins, supply straps and macros for the abstract check
set shapes [open $work/shapes.txt w]
puts $shapes "die [microns [$block getDieArea]]"
puts $shapes "core [microns [$block getCoreArea]]"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $shapes "pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] [[$box getTechLayer] getName] [microns $box]"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      puts $shapes "strap [$net getName] [[$wire getTechLayer] getName] [microns $wire]"
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $shapes "macro [$inst getName] [$master getName] [$inst getOrient] [microns [$inst getBBox]]"
  }
}
close $shapes
puts "shapes written"
