# the platform leaves M8 and M9 without resistance, which stops the drop
# analysis; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.1162
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.1182

# nets named like an instance
# the clock scripts give a buffer and its output net one name, which a Verilog
# module cannot hold, so the net takes a suffix before the netlist is written
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] eq "NULL" } {
    continue
  }
  set new_name ${name}_net
  while { [$block findNet $new_name] ne "NULL" } {
    append new_name _
  }
  $net rename $new_name
  incr renamed
}
puts "nets renamed apart from their instances: $renamed"
