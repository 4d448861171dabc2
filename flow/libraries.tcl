# Cell and SRAM libraries

# Read the LVT and SLVT cells of one corner (SS, TT or FF), into a corner of define_corners when one is named
# The SRAMs have only typical views, so those serve every corner.
proc read_libraries {corner {scene ""}} {
  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach file [lsort [glob $library_dir/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_*.lib*]] {
    if {![string match *FAKE* $file]} {
      read_liberty {*}$option $file
    }
  }
  read_liberty {*}$option $library_dir/fakeram7_256x256.lib
  read_liberty {*}$option $library_dir/fakeregfile_64x64.lib
}
