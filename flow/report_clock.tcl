source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
read_db $::env(RESULTS_DIR)/$::env(PICTURE_ODB)

# the clock nets alone over the macros, without cells, signals or supplies
set picture_options {}
foreach control {{Nets/Signal} {Nets/Power} {Nets/Ground} {Nets/Reset} {Nets/Tie off} {Nets/Scan}
                 {Misc/Instances/Names} {Misc/Instances/Pins} {Instances/StdCells/Combinational}
                 {Instances/StdCells/Sequential} {Instances/Physical/Fill cell}
                 {Instances/Physical/Welltap}} {
  lappend picture_options -display_option [list $control false]
}
save_image -width 500 {*}$picture_options $::env(FLOW_BUILD)/clock.png
