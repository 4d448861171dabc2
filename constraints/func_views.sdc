# Functional mode for the hand-off views

# Source the functional constraints without their input drivers and output loads
# write_timing_model counts the driving cell of the clock port into every arc, and builds each output's table on top
# of the load that the session gives the port, so both would be counted again at the chip. The chip's own drivers
# and loads stand in for them.
rename ::set_driving_cell ::views_set_driving_cell
rename ::set_load ::views_set_load
proc ::set_driving_cell {args} {}
proc ::set_load {args} {}
source [file join [file dirname [file normalize [info script]]] func.sdc]
rename ::set_driving_cell {}
rename ::set_load {}
rename ::views_set_driving_cell ::set_driving_cell
rename ::views_set_load ::set_load
