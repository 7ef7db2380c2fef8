set clk_period 937
if {[info exists ::env(CLK_PERIOD_PS)]} {
    set clk_period $::env(CLK_PERIOD_PS)
}

proc registers_named {clock args} {
    set found {}
    foreach register [all_registers -cells -clock $clock] {
        set name [get_full_name $register]
        foreach pattern $args {
            if {[string match $pattern $name]} {
                lappend found $register
                break
            }
        }
    }
    if {![llength $found]} {
        error "no register of $clock matches $args"
    }
    return $found
}

proc scan_inputs_clocked_by {clock} {
    set pins {}
    foreach register [all_registers -cells -clock $clock] {
        foreach pin [get_pins -quiet -of_objects $register -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] eq "SI"} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# apb_pclk
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test inputs
# scan_en and test_mode are low in functional operation (Interface, Ports), so the clock gates'
# test enables and the reset synchronizer bypass are held at their functional values
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the fakeram macros have a typical view only, so their delays carry 10% in place of 5% and their
# setup and hold checks grow by 10% (50 ps of hold becomes 55)
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram7_*]

# drive and load at every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_pclk]

# host write stream
set host_inputs [get_ports {host_tdata[*] host_tuser[*] host_tlast host_tvalid}]
set_input_delay {*}$outside -max 420 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 420 [get_ports host_tready]
set_output_delay {*}$outside -min 0 [get_ports host_tready]

# garbage-collection stream
set gc_inputs [get_ports {gc_tdata[*] gc_tuser[*] gc_tlast gc_tvalid}]
set_input_delay {*}$outside -max 470 $gc_inputs
set_input_delay {*}$outside -min 0 $gc_inputs
set_output_delay {*}$outside -max 470 [get_ports gc_tready]
set_output_delay {*}$outside -min 0 [get_ports gc_tready]

# parity stream
set parity_outputs [get_ports {parity_tdata[*] parity_tuser[*] parity_tlast parity_tvalid}]
set_output_delay {*}$outside -max 380 $parity_outputs
set_output_delay {*}$outside -min 0 $parity_outputs
set_input_delay {*}$outside -max 380 [get_ports parity_tready]
set_input_delay {*}$outside -min 0 [get_ports parity_tready]

# command and response
set command_inputs [get_ports {cmd_valid cmd_data[*] cmd_rsp_ready}]
set command_outputs [get_ports {cmd_ready cmd_rsp_valid cmd_rsp_data[*]}]
set_input_delay {*}$outside -max 330 $command_inputs
set_input_delay {*}$outside -min 0 $command_inputs
set_output_delay {*}$outside -max 330 $command_outputs
set_output_delay {*}$outside -min 0 $command_outputs

# apb
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan ports, 40% of the period as in shift
set scan_budget [expr {0.4 * $clk_period}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# resets
set resets [get_ports {rst_n apb_presetn}]
# rst_n and apb_presetn are asserted asynchronously and released through the reset synchronizers
# (Interface, Resets). The assertion clears both flops of each synchronizer through their clear
# arc (RESETN to QN), and the synchronizer's output then gates the domain's ready and valid
# outputs at once. The timer times preset and clear arcs only when they are enabled, so that
# the assertion paths through the synchronizers are timed.
sta::set_preset_clr_arcs_enabled 1
# One clk period bounds every path from the two reset pins: to the synchronizers' data and reset
# pins, through their clear arcs to the registers that take the synchronized reset in each
# domain and to the apb_pclk registers that see the clk domain's reset state, and from rst_n to
# host_tready, gc_tready, cmd_ready, parity_tvalid and cmd_rsp_valid, where the port's output
# delay is counted, so that the path from the pin to the port is held to 937 ps less that
# port's output budget. Hold is not checked, since the release is resynchronized.
set_max_delay -ignore_clock_latency $clk_period -from $resets
set_false_path -hold -from $resets
# apb_presetn's path through the apb_pclk synchronizer to apb_pready is bounded at one apb_pclk
# period with the port's output delay counted, so 6,000 ps from pin to port, as on every other
# apb_pclk output
set_max_delay -ignore_clock_latency 10000 -from [get_ports apb_presetn] -to [get_ports apb_pready]

# apb_pclk to clk
# the request enters the clk domain through the two flops of request_cell. The bound of one clk
# period keeps its delay well inside the time the handshake waits, and hold across unrelated
# clocks has no meaning.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks apb_pclk] -to [registers_named clk registers.request_cell.first_stage*]
set_false_path -hold -from [get_clocks apb_pclk] -to [registers_named clk registers.request_cell.first_stage*]
# the address and write holding registers are loaded an apb_pclk period before the request rises and
# stay stable until it is acknowledged, so the clk side reads them at least two clk edges after any
# change. One clk period bounds them, and hold is not checked.
set_max_delay -ignore_clock_latency $clk_period -from [registers_named apb_pclk apb.request_address* apb.request_write*] -to [get_clocks clk]
set_false_path -hold -from [registers_named apb_pclk apb.request_address* apb.request_write*] -to [get_clocks clk]

# clk to apb_pclk
# the acknowledge and the clk domain's ready state enter apb_pclk through two-flop synchronizers,
# bounded at one clk period, and hold is not checked
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [registers_named apb_pclk apb.acknowledge_cell.first_stage* apb.core_ready_cell.first_stage*]
set_false_path -hold -from [get_clocks clk] -to [registers_named apb_pclk apb.acknowledge_cell.first_stage* apb.core_ready_cell.first_stage*]
# the response registers are loaded before the acknowledge rises and hold until the next request,
# so apb_pclk samples them at least two of its edges after any change. One clk period bounds them,
# and hold is not checked.
set_max_delay -ignore_clock_latency $clk_period -from [registers_named clk registers.response_data* registers.response_error*] -to [get_clocks apb_pclk]
set_false_path -hold -from [registers_named clk registers.response_data* registers.response_error*] -to [get_clocks apb_pclk]

# scan paths between the domains
foreach {launch capture} {clk apb_pclk apb_pclk clk} {
    set crossing [scan_inputs_clocked_by $capture]
    if {![llength $crossing]} {
        continue
    }
    if {![llength [find_timing_paths -from [get_clocks $launch] -to $crossing -group_path_count 1]]} {
        continue
    }
    # a chain that passes between the domains does so through a lockup latch, and scan_en holds the
    # scan input unselected here. The path keeps a bound of one clk period, and hold is not checked.
    set_max_delay -ignore_clock_latency $clk_period -from [get_clocks $launch] -to $crossing
    set_false_path -hold -from [get_clocks $launch] -to $crossing
}

# scan inputs
# the scan flop's Liberty gives SI one hold check without a condition beside the two that need SE
# high, and case analysis leaves that one in place. With scan_en held at 0 the flop takes D, so
# SI hold guards no data in this mode (Technology, Scan flop timing checks). It is signed off
# in the shift mode, where SE is 1; paths from the ports keep their check.
set scan_flop_inputs [concat [scan_inputs_clocked_by clk] [scan_inputs_clocked_by apb_pclk]]
if {[llength $scan_flop_inputs]} {
    set_false_path -hold -from [all_registers] -to $scan_flop_inputs
}
