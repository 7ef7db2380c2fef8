set shift_period 10000
set port_budget [expr {0.4 * $shift_period}]

# clk and apb_pclk
# the tester drives both clock pins from one 100 MHz source while shifting, so the two clocks are
# timed together here and the lockup latches cover the skew between their trees
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name apb_pclk -period $shift_period [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test inputs
# shift holds test_mode high, so the reset synchronizers pass the reset pins straight through
set_case_analysis 1 [get_ports test_mode]

# scan flop inputs
set data_inputs {}
set shift_enables {}
foreach register [all_registers -cells] {
    if {[string match SDFH* [get_property $register ref_name]]} {
        foreach pin [get_pins -of_objects $register -filter "direction == input"] {
            switch [get_property $pin lib_pin_name] {
                D { lappend data_inputs $pin }
                SE { lappend shift_enables $pin }
            }
        }
    }
}

# scan_en is held high at each scan flop's SE pin, not at the port, so every scan flop takes
# its scan input. Held at the port it would also hold the clock gates' test enables, and the
# kit's clock gate then passes no rising edge in the timer, which leaves every flop behind a
# gate unclocked (Technology, Constraints). Free at the port, scan_en is timed to the gates'
# enables within the port budget.
set_case_analysis 1 $shift_enables

# the Liberty gives D one hold check without a condition beside the two that need SE low, and
# case analysis leaves that one in place. With SE held at 1 every scan flop takes SI, so D
# hold guards no data while shifting (Technology, Scan flop timing checks). It is signed off
# in the func mode, where SE is 0; paths from the ports keep their check.
if {[llength $data_inputs]} {
    set_false_path -hold -from [all_registers] -to $data_inputs
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the fakeram macros have a typical view only, so their delays carry 10% in place of 5% and their
# setup and hold checks grow by 10%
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

# apb_pclk domain ports
set apb_inputs [get_ports {apb_presetn apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max $port_budget $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $port_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# clk domain ports, scan and rst_n among them
set clk_inputs [get_ports {rst_n host_tdata[*] host_tuser[*] host_tlast host_tvalid
    gc_tdata[*] gc_tuser[*] gc_tlast gc_tvalid parity_tready cmd_valid cmd_data[*] cmd_rsp_ready
    scan_en scan_in[*] test_mode}]
set clk_outputs [get_ports {host_tready gc_tready parity_tdata[*] parity_tuser[*] parity_tlast
    parity_tvalid cmd_ready cmd_rsp_valid cmd_rsp_data[*] scan_out[*]}]
set_input_delay {*}$outside -max $port_budget $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max $port_budget $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# reset synchronizers
# test_mode at 1 selects the reset pin in each reset synchronizer, so the synchronizer flops'
# state is read by nothing while shifting: no timing path starts at a second synchronizer flop,
# which is confirmed here on every reading. A release of rst_n or apb_presetn near a clock edge
# can then upset only those flops, and the functional reset that follows a scan test clears them
# again. Their removal check is therefore not judged in this mode: a hold delay added for it
# would lengthen the functional assertion path from the reset pins through these flops to the
# ready and valid outputs (Specification, Constraints).
set synchronizer_flops [get_cells -quiet {*_reset.first_stage* *_reset.second_stage*}]
set synchronizer_outputs [get_cells -quiet {*_reset.second_stage*}]
if {![llength $synchronizer_outputs]} {
    error "no reset synchronizer flop matches *_reset.second_stage*"
}
if {[llength [find_timing_paths -from $synchronizer_outputs -path_delay min_max -group_path_count 1]]} {
    error "a timing path starts at a reset synchronizer's second flop with test_mode at 1"
}
set_false_path -hold -to [get_pins -of_objects $synchronizer_flops -filter "lib_pin_name == RESETN"]
