# Scan ports in the flow

# Time the scan ports against the ring clock
# The flow leaves scan_en and test_mode free so that shift paths get hold repair, which times the chains against clk.
# The scan ports get the zero budgets that the shift mode gives them against scan_clk.
set scan_clock [at_mean_arrival clk]
set_input_delay {*}$scan_clock 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$scan_clock 0 [get_ports scan_out*]
