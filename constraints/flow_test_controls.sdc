# Test ports in the flow, from the clock tree on

# Leave the test controls untimed
# Both sign-off modes hold scan_en and test_mode by case analysis, so their own delays are never timed there. The flow
# leaves them free only so that the scan input paths are timed for hold, and would otherwise repair the scan_en
# fanout against the ring clock.
set_false_path -from [get_ports {scan_en test_mode}]

# Time the AHB chain's ends against hclk, the clock of its flops
set ahb_chain_clock [at_mean_arrival hclk]
set_input_delay {*}$ahb_chain_clock 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ahb_chain_clock 0 [get_ports {scan_out[15]}]
