# Clock tree completion and repair

# Return whether a clock net lies below another, walking up through buffers only, so that no gated leaf qualifies
proc below_net {net root_name} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[$net getName] eq $root_name} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] eq "A"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return 0
    }
    set net $input
  }
  return 0
}

# Hang each SRAM clock pin on the nearest leaf of the tree built from its old net
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves $inst
  }
}
foreach entry $::sram_clock_pins {
  lassign $entry iterm root_name
  lassign [[$iterm getInst] getLocation] pin_x pin_y
  set box [[$iterm getInst] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    set output [[$leaf findITerm Y] getNet]
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    if {[below_net $output $root_name]} {
      set best $output
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of $root_name for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  puts [format "Clock tree: %s/%s on %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Keep the tree before repair
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# Count each port budget from the mean clock arrival of the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
source [file join [file dirname $::env(FLOW_SDC)] flow_scan.sdc]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_skew

# Repair setup and hold against the tree
if {$::env(TREE_REPAIR)} {
  repair_timing_helper
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}
