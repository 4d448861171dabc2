# Functional mode for the hand-off views

# Source the functional constraints without their input drivers
# write_timing_model counts the driving cell of the clock port into every arc, and the chip's own drivers stand in
# for the others, so every port of the views is driven ideally.
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {}
source [file join [file dirname [file normalize [info script]]] func.sdc]
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell
