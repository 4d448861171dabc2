# Abstract and netlists

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# Write the abstract with the supply pins, and stop if they are missing
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
set stream [open $::env(VIEWS_LEF)]
set abstract [read $stream]
close $stream
foreach {net use} {VDD POWER VSS GROUND} {
  if {![regexp "PIN $net\\s+DIRECTION INOUT ;\\s+USE $use ;\\s+PORT\\s+LAYER M7" $abstract]} {
    error "the abstract has no $use pin $net on M7"
  }
}

# Find the notch, the obstruction at the northeast corner of the die on every routing layer
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notch {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    dict lappend notch [lmap value [list [$box xMin] [$box yMin]] {expr {$value / double($dbu)}}] [[$box getTechLayer] getName]
  }
}
if {[dict size $notch] != 1 || [llength [lindex $notch 1]] != 7} {
  error "no single notch obstruction on M1 to M7 at the northeast corner: $notch"
}
lassign [lindex $notch 0] notch_left notch_bottom
puts "Views: notch from ($notch_left, $notch_bottom) to the northeast corner"

# Cut the notch out of the abstract's obstructions, and stop on any other shape in it
# write_abstract_lef covers the whole outline on every occupied layer, which would keep the chip's wires out of the
# notch. Each whole-die rectangle becomes the part below the notch and the part west of it.
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set clipped {}
set count 0
foreach line [split $abstract "\n"] {
  if {[regexp {^(\s+)RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> indent left bottom right top] && $top > $notch_bottom && $right > $notch_left} {
    if {$left != 0 || $bottom != 0 || $right != $die_right || $top != $die_top} {
      error "a shape of the abstract reaches into the notch: $line"
    }
    lappend clipped "${indent}RECT  0 0 $die_right $notch_bottom ;"
    lappend clipped "${indent}RECT  0 $notch_bottom $notch_left $die_top ;"
    incr count
    continue
  }
  lappend clipped $line
}
set stream [open $::env(VIEWS_LEF) w]
puts -nonewline $stream [join $clipped "\n"]
close $stream
puts "Views: wrote $::env(VIEWS_LEF) with VDD and VSS on M7 and $count obstructions cut at the notch"

# Leave filler, taps and decaps out of the netlists
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
  }
  if {$signals == 0 && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}

# Write the netlist, and a copy with the supply connections for the chip's LVS
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical [file rootname $::env(VIEWS_NETLIST)].pg.v
puts "Views: wrote $::env(VIEWS_NETLIST) and its supply copy, without [join [lsort $physical] {, }]"
