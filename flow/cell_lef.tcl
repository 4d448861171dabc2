# Cell LEF with a V1 keep-out around the clock gate's own cuts
#
# The DRC deck wants 23 nm between the corners of two V1 cuts with M2 end-caps (V1.S.2); the kit's technology LEF gives
# V1 only 'SPACING 0.018', so the router keeps 18 nm. On the final database of run final-a13 the deck's sample found
# five V1.S.2 markers, each between a router VIA12 on the CLK pin of an ICGx8DC_ASAP7_75t_SL clock gate and one of the
# cell's own V1 cuts, about 20.6 nm apart corner to corner. In a copy of the cell LEF under the build folder, each V1
# cut of that cell (pins and obstructions) gets an obstruction grown by 5 nm on every side, so that the router's 18 nm
# from the grown box is at least 23 nm from the cut. The cell's layout is unchanged; only the router's view of it is.
#
# Sourced by flow/floorplan.tcl, which reads the copy in place of the kit's file.

set cell_lef_masters {ICGx8DC_ASAP7_75t_SL}
set cell_lef_grow 0.005

# Write the copy of one cell LEF once, with the keep-out in each listed macro, and return its path
# A LEF that holds none of the listed macros is returned as it is.
proc cell_lef {file} {
  set in [open $file]
  set lines [split [read $in] "\n"]
  close $in
  set out_lines {}
  set macro ""
  set layer ""
  set cuts {}
  set grown 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO {
        set macro [lindex $words 1]
        set cuts {}
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$macro in $::cell_lef_masters && $layer eq "V1"} {
          lappend cuts [lrange $words 1 4]
        }
      }
      END {
        # the macro's last OBS closes with a bare END before END <macro>: put the grown cuts ahead of it
        if {[llength $words] == 2 && [lindex $words 1] eq $macro && [llength $cuts] > 0} {
          set last [lindex $out_lines end]
          if {[string trim $last] ne "END"} {
            error "cell_lef: $macro in $file does not end its obstructions where expected"
          }
          set out_lines [lrange $out_lines 0 end-1]
          lappend out_lines "    LAYER V1 ;"
          foreach cut $cuts {
            lassign $cut x1 y1 x2 y2
            set g $::cell_lef_grow
            lappend out_lines [format "      RECT %.3f %.3f %.3f %.3f ;" \
              [expr {$x1 - $g}] [expr {$y1 - $g}] [expr {$x2 + $g}] [expr {$y2 + $g}]]
          }
          lappend out_lines $last
          incr grown
          set macro ""
        }
      }
    }
    lappend out_lines $line
  }
  if {$grown == 0} {
    return $file
  }
  if {$grown != [llength $::cell_lef_masters]} {
    error "cell_lef: $grown of [llength $::cell_lef_masters] macros found in $file"
  }
  set copy $::env(FLOW_BUILD)/lef/[file tail $file]
  file mkdir [file dirname $copy]
  set out [open $copy w]
  puts -nonewline $out [join $out_lines "\n"]
  close $out
  puts "Cell LEF: V1 keep-out of [format %.0f [expr {$::cell_lef_grow * 1000}]] nm around the cuts of $grown macro(s)\
    in [file tail $file]"
  return $copy
}
