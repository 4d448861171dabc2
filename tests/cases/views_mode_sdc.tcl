# Timing model from the functional SDC as it stands

set project [file dirname [file dirname [file dirname [file normalize [info script]]]]]
read_db $::env(DB)
source $project/flow/libraries.tcl
read_libraries SS
read_spef $::env(SPEF)
puts "Read $::env(DB) with the SS libraries and $::env(SPEF)"

# Read the functional constraints as sign-off does, with BUFx2 driving every input, the clock pins too, and 10 fF on
# every output
set ::clock_tree_built 1
source $project/constraints/func.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name bluebell_rb_ss -cell_name bluebell_rb $::env(TEST_LIB)
puts "Wrote $::env(TEST_LIB) from constraints/func.sdc"
