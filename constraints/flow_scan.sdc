# Scan ports and test controls in the flow

# Time the chain ends against the clock of their flops
# The flow leaves scan_en and test_mode free so that shift paths get hold repair, which times the chains against clk
# and the AHB chain against hclk. The scan ports get the zero budgets that the shift mode gives them against scan_clk.
set ring_chain_clock [at_mean_arrival clk]
set ring_chain_inputs {}
set ring_chain_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend ring_chain_inputs "scan_in\[$chain\]"
  lappend ring_chain_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$ring_chain_clock 0 [get_ports $ring_chain_inputs]
set_output_delay {*}$ring_chain_clock 0 [get_ports $ring_chain_outputs]
set ahb_chain_clock [at_mean_arrival hclk]
set_input_delay {*}$ahb_chain_clock 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ahb_chain_clock 0 [get_ports {scan_out[15]}]

# Bound the test controls by the shift period
# Both sign-off modes hold scan_en and test_mode by case analysis, so their own delays are never timed there. Timed
# against clk, the scan_en fanout would be repaired as a 1.1 ns path. A bound rather than a false path keeps every
# scan enable pin constrained for check_setup.
set_input_delay {*}$ring_chain_clock 0 [get_ports {scan_en test_mode}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
