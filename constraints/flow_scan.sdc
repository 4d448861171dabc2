# Test controls in the flow

# Bound the test controls by the shift period
# The flow leaves scan_en and test_mode free so that shift paths get hold repair. Both sign-off modes hold them by case
# analysis, so their own delays are never timed there. Timed against clk, the scan_en fanout would be repaired as a
# 1.1 ns path. A bound rather than a false path keeps every scan enable pin constrained for check_setup.
set test_control_clock [at_mean_arrival clk]
set_input_delay {*}$test_control_clock 0 [get_ports {scan_en test_mode}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
