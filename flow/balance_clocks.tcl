# apb_pclk tree delayed to the mean arrival of the clk tree
# the APB registers have a small tree of their own, some 300 ps earlier than
# the clk registers; in shift both pins take one tester clock, and the paths
# from the APB registers into the clk registers then need that much hold
# delay, which repair put on pins that carry functional clk paths as well.
# The functional mode times apb_pclk apart from clk and budgets its ports from
# its own mean arrival, so the delay costs it nothing.
set corner slow
set step_cell BUFx4_ASAP7_75t_L
set clk_mean [mean_clock_arrival clk $corner]
set apb_mean [mean_clock_arrival apb_pclk $corner]
puts [format "mean arrival at %s: clk %.1f ps, apb_pclk %.1f ps" $corner $clk_mean $apb_mean]

set port_box [[lindex [[[ord::get_db_block] findBTerm apb_pclk] getBPins] 0] getBBox]
set step_x [ord::dbu_to_microns [$port_box xMin]]
set step_y [ord::dbu_to_microns [expr {[$port_box yMin] + [ord::microns_to_dbu 3.0]}]]
set steps 0
while { $clk_mean - $apb_mean > 15.0 } {
  if { $steps == 40 } {
    utl::error FLW 960 "apb_pclk still [format %.1f [expr {$clk_mean - $apb_mean}]] ps early after 40 buffers"
  }
  insert_buffer -buffer_cell $step_cell -net apb_pclk -location [list $step_x $step_y] \
    -buffer_name apb_clock_delay_$steps -net_name apb_clock_delay_$steps
  incr steps
  estimate_parasitics -placement
  set apb_mean [mean_clock_arrival apb_pclk $corner]
}
puts [format "apb_pclk delayed by %d buffers to a mean arrival of %.1f ps" $steps $apb_mean]
