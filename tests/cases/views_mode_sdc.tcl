# Timing model from the functional SDC as it stands

read_db $::env(DB)
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [lsort [glob $library_dir/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_*.lib*]] {
  if {![string match *FAKE* $file]} {
    read_liberty $file
  }
}
read_liberty $library_dir/fakeram7_256x256.lib
read_liberty $library_dir/fakeregfile_64x64.lib
read_spef $::env(SPEF)
puts "Read $::env(DB) with the SS libraries and $::env(SPEF)"

# Read the functional constraints as sign-off does, with BUFx2 driving every input, the clock pins too, and 10 fF on
# every output
set project [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set ::clock_tree_built 1
source $project/constraints/func.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name bluebell_rb_ss -cell_name bluebell_rb $::env(TEST_LIB)
puts "Wrote $::env(TEST_LIB) from constraints/func.sdc"
