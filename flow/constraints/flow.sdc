source $::env(FUNC_SDC_FILE)

# test inputs
# the flow leaves scan_en free, so that repair buffers the scan enable net, which reaches every scan
# flop and clock gate; in functional operation scan_en is static and its paths are timed in the
# shift mode at the shift period, so they carry no functional timing here. test_mode stays at 0,
# since with it free the reset pins reach the outputs through the reset synchronizer bypass
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# fanout limit for repair, a flow constraint that sign-off does not read: on the run of 0e2bdc3,
# the global-route estimate of a net's worst wire delay to its loads was 0.5 to 0.7 ps short of
# the sign-off extraction on average for nets of up to 16 loads, and 5.1 to 36.9 ps short above
# that (Technology, Fanout limit)
set_max_fanout 16 [current_design]
