switch $::env(MEASURE) {
  endpoints {
    set library_corners {slow fast}
    set database $::env(STAGE_ODB)
    set clock_tree_built $::env(STAGE_CLOCK_TREE)
    set parasitics $::env(STAGE_PARASITICS)
    source [file dirname [info script]]/timing_session.tcl

    # worst setup and hold slack of each endpoint over both corners
    set output [open $::env(MEASURE_OUT) w]
    puts $output "endpoint,setup_ps,hold_ps"
    set written 0
    foreach pin [sta::endpoints] {
      set slacks {}
      foreach side {slack_max slack_min} {
        set slack [get_property $pin $side]
        if {![string is double -strict $slack]} {
          error "unreadable $side $slack at [get_full_name $pin]"
        }
        lappend slacks [expr {abs($slack) < 1e6 ? [format %.2f $slack] : ""}]
      }
      if {[join $slacks ""] ne ""} {
        puts $output "[get_full_name $pin],[join $slacks ,]"
        incr written
      }
    }
    close $output
    if {!$written} {
      error "no constrained endpoint"
    }
    puts "endpoints $written written to $::env(MEASURE_OUT)"
  }
  vias {
    # vias of each routed net by their lower metal layer
    read_db $::env(STAGE_ODB)
    set output [open $::env(MEASURE_OUT) w]
    puts $output "net,layer,vias"
    set decoder [odb::dbWireDecoder]
    set nets 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} {
        continue
      }
      incr nets
      set vias {}
      $decoder begin $wire
      while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$step == $odb::dbWireDecoder_TECH_VIA} {
          dict incr vias [[[$decoder getTechVia] getBottomLayer] getName]
        } elseif {$step == $odb::dbWireDecoder_VIA} {
          dict incr vias [[[$decoder getVia] getBottomLayer] getName]
        }
      }
      set name [$net getName]
      if {[string match {*[,"]*} $name]} {
        set name "\"[string map {\" \"\"} $name]\""
      }
      dict for {layer count} $vias {
        puts $output "$name,$layer,$count"
      }
    }
    close $output
    if {!$nets} {
      error "no routed net in $::env(STAGE_ODB)"
    }
    puts "vias of $nets nets written to $::env(MEASURE_OUT)"
  }
  global_route {
    # a global route of the stage's database with other layer adjustments, to see
    # how the router's use of each layer follows them
    read_db $::env(STAGE_ODB)
    set_routing_layers {*}$::env(ROUTING_LAYERS)
    set handle [open $::env(ADJUSTMENTS)]
    gets $handle
    while {[gets $handle line] >= 0} {
      lassign [split $line ,] layer adjustment
      set_global_routing_layer_adjustment $layer $adjustment
    }
    close $handle
    global_route -congestion_iterations 30

    set report $::env(MEASURE_OUT).report
    report_wire_length -net * -global_route -verbose -file $report
    set handle [open $report]
    set header [split [string trim [gets $handle]]]
    if {[lrange $header 0 4] ne {tool net total_wl #pins #vias}} {
      error "unexpected wire length report header: $header"
    }
    set layers [lmap column [lrange $header 5 end] {regsub {_wl$} $column {}}]
    set output [open $::env(MEASURE_OUT) w]
    puts $output "net,layer,length_um"
    while {[gets $handle line] >= 0} {
      set fields [split [string trim $line]]
      if {[lindex $fields 0] ne "grt:" || [llength $fields] != [llength $header]} {
        error "unparsed wire length line: $line"
      }
      set name [lindex $fields 1]
      if {[string match {*[,"]*} $name]} {
        set name "\"[string map {\" \"\"} $name]\""
      }
      foreach layer $layers length [lrange $fields 5 end] {
        if {$length != 0} {
          puts $output "$name,$layer,$length"
        }
      }
    }
    close $handle
    close $output
    puts "global route lengths written to $::env(MEASURE_OUT)"
  }
  default {
    error "unknown measurement $::env(MEASURE)"
  }
}
