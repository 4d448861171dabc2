# Functional mode of B0

# Source the functional constraints of A0
source [file join [file dirname [file normalize [info script]]] func.sdc]

# Global ring ports of B0
# The longer global hops of the B0 floorplan take 610 ps outside the block. These commands replace the A0 delays on
# the same ports.
set_input_delay {*}$ring_clock -max 610 [get_ports -filter "direction == input" gr_*]
set_input_delay {*}$ring_clock -min 0 [get_ports -filter "direction == input" gr_*]
set_output_delay {*}$ring_clock -max 610 [get_ports -filter "direction == output" gr_*]
set_output_delay {*}$ring_clock -min 0 [get_ports -filter "direction == output" gr_*]
