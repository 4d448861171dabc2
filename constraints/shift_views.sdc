# Scan shift mode for the hand-off views

# Source the shift constraints without their input drivers
# The chip's own drivers stand in for them, as in the functional views.
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {}
source [file join [file dirname [file normalize [info script]]] shift.sdc]
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell
