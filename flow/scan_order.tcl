# Scan chain order by clock leaf

# Return the pin that a chain net reaches next, an SI pin or the scan output buffer, through repair buffers
proc chain_next {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" || [[$iterm getInst] getName] eq $::chain_out} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set found [chain_next [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Return the flops of a chain in shift order, from the buffered scan input to the scan output buffer
proc chain_flops {index} {
  set block [ord::get_db_block]
  set ::chain_out scan_out_buffer_$index
  set net [$block findNet scan_in_buffered_$index]
  set flops {}
  while {1} {
    set next [chain_next $net]
    if {$next eq ""} {
      error "chain $index breaks after [llength $flops] flops"
    }
    if {[[$next getInst] getName] eq $::chain_out} {
      return $flops
    }
    lappend flops [$next getInst]
    set net [[[$next getInst] findITerm QN] getNet]
  }
}

# Remove buffers that drive nothing, as restitching leaves the ones that repair put on chain nets
proc remove_idle_buffers {} {
  set removed 0
  while {1} {
    set idle {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
          lappend idle $inst
        }
      }
    }
    if {$idle eq {}} {
      return $removed
    }
    foreach inst $idle {
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}

# Order flops along a snake of horizontal bands, west to east and back
proc snake_keys {points band} {
  set keyed {}
  foreach point $points {
    lassign $point x y item
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 == 0 ? $x : -$x}] $item]
  }
  set sorted [lsort -real -index 1 $keyed]
  return [lmap entry [lsort -integer -index 0 $sorted] {lindex $entry 2}]
}

# Restitch each chain so that flops on one clock leaf follow each other
# Stitched by place alone, 8,903 of the 14,027 hold buffers of run cts-a4 sat on scan paths between flops on
# different leaves. Grouped by leaf, a chain changes leaf only between groups.
proc order_scan_chains {chains band} {
  set block [ord::get_db_block]
  set crossings_before 0
  set crossings_after 0
  for {set index 0} {$index < $chains} {incr index} {
    set flops [chain_flops $index]

    # Group the flops by the net at their clock pin
    array unset group
    set previous ""
    foreach flop $flops {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      lappend group($leaf) $flop
      if {$previous ne "" && $leaf ne $previous} {
        incr crossings_before
      }
      set previous $leaf
    }

    # Order the groups by their centres, and the flops of each group by place
    set centres {}
    foreach leaf [array names group] {
      set x 0.0
      set y 0.0
      foreach flop $group($leaf) {
        lassign [$flop getLocation] flop_x flop_y
        set x [expr {$x + $flop_x}]
        set y [expr {$y + $flop_y}]
      }
      set count [llength $group($leaf)]
      lappend centres [list [expr {$x / $count}] [expr {$y / $count}] $leaf]
    }
    set order {}
    foreach leaf [snake_keys $centres $band] {
      set points [lmap flop $group($leaf) {concat [$flop getLocation] [list $flop]}]
      lappend order {*}[snake_keys $points $band]
      incr crossings_after
    }
    incr crossings_after -1

    # Restitch from the buffered scan input to the output buffer
    foreach flop $flops {
      [$flop findITerm SI] disconnect
    }
    set out [[$block findInst scan_out_buffer_$index] findITerm A]
    $out disconnect
    set net [$block findNet scan_in_buffered_$index]
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
    }
    $out connect $net
    lassign [[lindex $order end] getLocation] x y
    [$out getInst] setLocation $x $y
  }
  set removed [remove_idle_buffers]
  puts "Scan order: removed $removed buffers left without loads"
  puts "Scan order: $crossings_before changes of clock leaf along the chains before, $crossings_after after"
}
