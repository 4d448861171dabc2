# Scan shift mode for the hand-off views

# Source the shift constraints without their input drivers and output loads
# The chip's own drivers and loads stand in for them, as in the functional views.
rename ::set_driving_cell ::views_set_driving_cell
rename ::set_load ::views_set_load
proc ::set_driving_cell {args} {}
proc ::set_load {args} {}
source [file join [file dirname [file normalize [info script]]] shift.sdc]
rename ::set_driving_cell {}
rename ::set_load {}
rename ::views_set_driving_cell ::set_driving_cell
rename ::views_set_load ::set_load
