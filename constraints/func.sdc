# Functional mode

# Ring clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AHB-Lite clock
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 33 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Hold the test controls at their functional values
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Global ring ports
set ring_clock [at_mean_arrival clk]
set_input_delay {*}$ring_clock -max 500 [get_ports -filter "direction == input" gr_*]
set_input_delay {*}$ring_clock -min 0 [get_ports -filter "direction == input" gr_*]
set_output_delay {*}$ring_clock -max 500 [get_ports -filter "direction == output" gr_*]
set_output_delay {*}$ring_clock -min 0 [get_ports -filter "direction == output" gr_*]

# Cluster ring ports
set_input_delay {*}$ring_clock -max 400 [get_ports -filter "direction == input" cr_*]
set_input_delay {*}$ring_clock -min 0 [get_ports -filter "direction == input" cr_*]
set_output_delay {*}$ring_clock -max 400 [get_ports -filter "direction == output" cr_*]
set_output_delay {*}$ring_clock -min 0 [get_ports -filter "direction == output" cr_*]

# AHB-Lite ports
set ahb_clock [at_mean_arrival hclk]
set_input_delay {*}$ahb_clock -max 2000 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$ahb_clock -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$ahb_clock -max 2000 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$ahb_clock -min 0 [get_ports -filter "direction == output" ahb_*]

# Scan chain ends
# scan_en holds every scan flop on its functional input here, so scan_in reaches no flop. The last flop of each chain
# still drives its scan_out. The chain ends have no functional budget, so each gets half a period of its chain's clock.
set ring_chain_inputs {}
set ring_chain_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend ring_chain_inputs "scan_in\[$chain\]"
  lappend ring_chain_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$ring_clock -max 555 [get_ports $ring_chain_inputs]
set_input_delay {*}$ring_clock -min 0 [get_ports $ring_chain_inputs]
set_output_delay {*}$ring_clock -max 555 [get_ports $ring_chain_outputs]
set_output_delay {*}$ring_clock -min 0 [get_ports $ring_chain_outputs]
set_input_delay {*}$ahb_clock -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}$ahb_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ahb_clock -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$ahb_clock -min 0 [get_ports {scan_out[15]}]

# AHB request into the ring domain
# The request is a level that reaches the ring domain through a two-flop synchronizer, and the offset and write data
# are held steady while it is high, so these paths to the flops and clock gate enables of the ring side are bounded
# to one ring period instead of timed against hclk.
set ahb_to_ring [get_pins -hierarchical {u_config_regs.*/D u_config_regs.*/ENA}]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to $ahb_to_ring
# Hold is not checked across the crossing, since the captured bits are either synchronized or held.
set_false_path -hold -from [get_clocks hclk] -to $ahb_to_ring

# Ring answer into the AHB domain
# The acknowledge and the ring-ready status reach the AHB domain through two-flop synchronizers, and the read data is
# held steady until the request falls, so these paths to the flops and clock gate enables of the AHB side are bounded
# to one ring period instead of timed against clk.
set ring_to_ahb [get_pins -hierarchical {u_ahb_slave.*/D u_ahb_slave.*/ENA}]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to $ring_to_ahb
# Hold is not checked across the crossing, since the captured bits are either synchronized or held.
set_false_path -hold -from [get_clocks clk] -to $ring_to_ahb

# Asynchronous resets
# rst_n and hresetn assert the reset synchronizers at once and are released through them, so each is bounded to one
# period of its own clock.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports hresetn]
# The release is synchronized, so the resets have no hold check.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Stop number strap
# strap_stop_id is static and settles before rst_n rises, and the ring domain leaves reset two clk edges later, so it is
# bounded to two ring periods.
set_max_delay 2222 -ignore_clock_latency -from [get_ports strap_stop_id*]
# The strap does not change while the ring runs, so it has no hold check.
set_false_path -hold -from [get_ports strap_stop_id*]
