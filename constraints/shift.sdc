# Scan shift mode

# Shift clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 33 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Select the shift clock at both roots and shift every chain
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs twice as much, since their views are typical only
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Drive inputs and load outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Scan ports
set shift_clock [at_mean_arrival scan_clk]
set_input_delay {*}$shift_clock -max 5000 [get_ports scan_in*]
set_input_delay {*}$shift_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$shift_clock -max 5000 [get_ports scan_out*]
set_output_delay {*}$shift_clock -min 0 [get_ports scan_out*]

# Ring and AHB-Lite ports
# Every flop shifts on scan_clk, so the port flops are timed against it with half of the shift period outside.
set data_inputs [get_ports -filter "direction == input" {gr_* cr_* ahb_*}]
set data_outputs [get_ports -filter "direction == output" {gr_* cr_* ahb_*}]
set_input_delay {*}$shift_clock -max 5000 $data_inputs
set_input_delay {*}$shift_clock -min 0 $data_inputs
set_output_delay {*}$shift_clock -max 5000 $data_outputs
set_output_delay {*}$shift_clock -min 0 $data_outputs

# Asynchronous resets
# rst_n and hresetn assert the reset synchronizers at once and are released through them, so each is bounded to one
# shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# The release is synchronized, so the resets have no hold check.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Stop number strap
# strap_stop_id is static while the chains shift, so it is bounded to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports strap_stop_id*]
# The strap does not change while the chains shift, so it has no hold check.
set_false_path -hold -from [get_ports strap_stop_id*]
