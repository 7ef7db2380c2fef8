source $::env(FUNC_SDC_FILE)

# test inputs
# the flow leaves scan_en free, so that repair buffers the scan enable and fixes hold on the scan
# paths with the enable switching; the sign-off modes hold it by case analysis. test_mode stays at
# 0, since with it free the reset pins reach the outputs through the reset synchronizer bypass
unset_case_analysis [get_ports scan_en]
