# Sequential libraries with unconditional clock-gate arcs, for timing in both modes as sign-off times them
#
# The kit's ICG cells give their CLK-to-GCLK arc the condition when "(ENA) + (!ENA * SE)". Read with that
# condition, OpenSTA timed no hold path from u_config_regs.access_read_data[19] to u_ahb_slave.ahb_hrdata[19] in shift
# mode on the routed database of route-a13 with sign-off's SS parasitics, and read +5.5 ps of worst hold at SS; with
# the condition left out of the same libraries, as in the copies that sign-off's own STA reads, it read -41.0 ps on that
# path, which is what sign-off's slack check read (run pre-a13). The closing ECO's shift round therefore saw none of
# the 30 shift-mode hold misses at SS (run eco-a13).
#
# Sourced after flow/libraries.tcl, this file replaces read_libraries with one that reads, for each sequential
# library, a copy under the build folder without that condition, and every other library as it is.

# Only the condition of the delay arc goes; the minimum pulse width check and the internal power keep theirs
set clock_gate_condition {(timing_type : combinational_(?:rise|fall);)\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";}

# Write the copy of one sequential library once, and return its path
proc clock_gate_library {file} {
  set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$::clock_gate_project/build/flow"}]
  set copy $build/liberty/[file tail $file]
  if {[file exists $copy]} {
    return $copy
  }
  file mkdir [file dirname $copy]
  set in [open $file]
  set text [read $in]
  close $in
  set removed [regsub -all $::clock_gate_condition $text {\1} text]
  # Every sequential library of the kit holds ten ICG cells, each with one such arc
  if {$removed == 0} {
    error "no clock-gate arc condition found in $file"
  }
  set out [open $copy.[pid] w]
  puts -nonewline $out $text
  close $out
  file rename -force $copy.[pid] $copy
  puts "Clock-gate arcs: $removed conditions left out of [file tail $file]"
  return $copy
}

set clock_gate_project [file dirname [file dirname [file normalize [info script]]]]

proc read_libraries {corner {scene ""}} {
  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach file [lsort [glob $library_dir/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_*.lib*]] {
    if {[string match *FAKE* $file]} {
      continue
    }
    if {[string match *_SEQ_* [file tail $file]]} {
      set file [clock_gate_library $file]
    }
    read_liberty {*}$option $file
  }
  read_liberty {*}$option $library_dir/fakeram7_256x256.lib
  read_liberty {*}$option $library_dir/fakeregfile_64x64.lib
}
