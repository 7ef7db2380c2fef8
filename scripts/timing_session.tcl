# set before sourcing: library_corners, database, clock_tree_built, parasitics
# (a SPEF file, placement or global_route)
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set library_tags {slow SS fast FF}

# libraries by corner
define_corners {*}$library_corners
foreach corner $library_corners {
  set tag [dict get $library_tags $corner]
  set files {}
  foreach vt {LVT SLVT} {
    lappend files asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
      asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  }
  # the macros have a typical view only, which the flow reads into both corners
  lappend files fakeram7_256x256.lib fakeram7_64x256.lib
  foreach file $files {
    if {![file exists $library_dir/$file]} {
      error "missing library $library_dir/$file"
    }
    read_liberty -corner $corner $library_dir/$file
  }
}

# design and constraints
if {![file exists $database]} {
  error "missing database $database"
}
read_db $database
set ::clock_tree_built $clock_tree_built
read_sdc $::env(FUNC_SDC_FILE)

# parasitics, after the constraints, which tell the estimate the clock nets
source [file join [file dirname [file dirname [file normalize [info script]]]] flow set_rc.tcl]
switch $parasitics {
  placement {
    # clock wires as the flow estimates them once its tree is built
    if {$clock_tree_built} {
      set_wire_rc -clock -layers {M6 M7}
      source [file join [file dirname [file dirname [file normalize [info script]]]] flow clock_nets.tcl]
      clock_nets_demote
    }
    estimate_parasitics -placement
  }
  global_route {
    estimate_parasitics -global_routing
  }
  default {
    if {![file exists $parasitics]} {
      error "missing parasitics $parasitics"
    }
    # the SPEF is read with its own hierarchy divider, as sign-off reads it
    set handle [open $parasitics]
    set divider /
    while {[gets $handle line] >= 0} {
      if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line]} {
        break
      }
    }
    close $handle
    sta::set_path_divider $divider
    read_spef $parasitics
    sta::set_path_divider /
    with_output_to_variable annotation {
      report_parasitic_annotation -report_unannotated
    }
    if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
      error "$parasitics does not cover the design: [string trim $annotation]"
    }

    # a driver without parasitics is accepted only where its net has no load,
    # as at an unread input or a clock tree's dummy load
    if {![regexp {Found (\d+) unannotated drivers\.(.*)Found \d+ partially} $annotation -> count listed]} {
      error "unparsed annotation report of $parasitics: [string trim $annotation]"
    }
    if {[llength $listed] != $count} {
      error "annotation report of $parasitics lists [llength $listed] of $count unannotated drivers"
    }
    set loaded {}
    foreach name $listed {
      if {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
      } elseif {[llength [get_pins -quiet $name]]} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
      } else {
        error "unannotated driver $name is neither a port nor a pin"
      }
      if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
      }
    }
    if {[llength $loaded]} {
      error "$parasitics leaves [llength $loaded] loaded drivers unannotated, among them [lrange $loaded 0 4]"
    }
    puts "unannotated drivers, none with a load: $count"
  }
}

# the constraints again: the port budgets refer to the register nearest the
# mean clock arrival, chosen when the constraints are read, and sign-off
# chooses it on its extraction; read once without parasitics, the choice
# moved the worst clock-tree setup slack of run 0e2bdc3 by 8.6 ps
array unset ::clock_arrival::chosen
read_sdc $::env(FUNC_SDC_FILE)

