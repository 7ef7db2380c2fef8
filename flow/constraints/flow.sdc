source $::env(FUNC_SDC_FILE)

# test inputs
# the flow leaves scan_en free, so that repair buffers the scan enable net, which reaches every scan
# flop and clock gate; in functional operation scan_en is static and its paths are timed in the
# shift mode at the shift period, so they carry no functional timing here. test_mode stays at 0,
# since with it free the reset pins reach the outputs through the reset synchronizer bypass
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
