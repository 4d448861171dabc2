# Timing views of one mode at one corner

set project [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set start [clock seconds]

# Report progress with the time taken so far
proc progress {text} {
  puts [format "(%4d s) %s" [expr {[clock seconds] - $::start}] $text]
}

# Read the database and the libraries of the corner
read_db $::env(VIEWS_DB)
source $project/flow/libraries.tcl
source $project/flow/clock_gate_arcs.tcl
read_libraries ${corner}
progress "read $::env(VIEWS_DB) and the $corner libraries"

# Stop on a master with signal pins but no timing view
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set signals [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set mterm
  }]
  if {[llength $signals] > 0 && [llength [get_lib_cells -quiet */$name]] == 0} {
    error "$name has signal pins but no cell in the $corner libraries"
  }
}

# Read sign-off's parasitics of the corner
read_spef $::env(VIEWS_SPEF)
progress "read $::env(VIEWS_SPEF)"

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
source $project/constraints/${mode}_views.sdc
set_propagated_clock [all_clocks]
progress "read constraints/${mode}_views.sdc"

# Give each clock's mean arrival at its registers, which the chip's tree must allow for
foreach clock [get_clocks *] {
  set name [get_name $clock]
  puts [format "Clock %s: mean arrival %.1f ps at %s" $name [mean_clock_arrival $name] $corner]
}

# Write the constraints as read, port delays resolved
if {[info exists ::env(VIEWS_SDC)]} {
  write_sdc -no_timestamp $::env(VIEWS_SDC)
  progress "wrote $::env(VIEWS_SDC)"
}

# Write the timing model
if {[info exists ::env(VIEWS_LIB)]} {
  set library bluebell_rb_[string tolower $corner]
  write_timing_model -library_name $library -cell_name bluebell_rb $::env(VIEWS_LIB)
  progress "wrote $::env(VIEWS_LIB) as library $library"
}
