# Procedures of the ECO sessions

# Report progress with the time taken so far
proc progress {text} {
  puts [format "ECO %s (%5d s): %s" $::step [expr {[clock seconds] - $::start}] $text]
}

# Read a SPEF file into a corner without the nets that have lost their wires, and return how many were left out
# Nets edited in an earlier round have lost their wires, and their extracted parasitics no longer match their pins,
# so they keep the estimates from their global routes.
proc read_parasitics {corner file} {
  set stale {}
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && \
      [$net getITermCount] + [$net getBTermCount] > 1} {
      dict set stale [$net getName] 1
    }
  }
  if {$stale eq {}} {
    read_spef -corner $corner $file
    return 0
  }

  # copy the file without the stale nets' sections
  set copy [file dirname $::env(ECO_OUT)]/[file rootname [file tail $file]]_$::step.spef
  set in [open $file]
  set out [open $copy w]
  set skipped {}
  set skipping 0
  while {[gets $in line] >= 0} {
    if {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
      if {[dict exists $stale [string map {\\ {}} $name]]} {
        dict set skipped $index 1
      }
    } elseif {[regexp {^\*D_NET (\S+)} $line -> index]} {
      set skipping [dict exists $skipped $index]
    }
    if {!$skipping} {
      puts $out $line
    }
    if {$skipping && $line eq "*END"} {
      set skipping 0
    }
  }
  close $in
  close $out
  read_spef -corner $corner $copy
  file delete $copy
  return [dict size $skipped]
}

# Report the worst slack of each corner, the failing endpoints and the electrical misses
proc summary {label} {
  set figures {}
  foreach corner {slow fast} {
    foreach side {max min} {
      lappend figures [format %.1f [sta::worst_slack -corner $corner -$side]]
    }
  }
  lassign $figures setup_slow hold_slow setup_fast hold_fast
  puts [format "ECO %s: %s: setup %s ps at SS, %s at FF; hold %s ps at SS, %s at FF; failing endpoints %d setup,\
    %d hold; pins over slew %d, over capacitance %d; %d instances" $::step $label $setup_slow $setup_fast $hold_slow \
    $hold_fast [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [llength [$::block getInsts]]]
}

# Record each instance's master, place and nets, to find afterwards what the repair changed
proc instance_record {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus] $nets]
}

# Run a repair command, keeping out each net whose global route the resizer cannot follow
# The resizer stops with RSZ-0074 on a net whose guides reach fewer pins than the net has. Such a net is set
# dont_touch in ::kept_out, and the command runs again. The caller frees the nets before the database is written.
proc repair {args} {
  while {1} {
    utl::teeStringBegin
    set failed [catch {{*}$args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {RSZ-0074\][^\n]* net '([^']+)'} $output -> name] || [llength $::kept_out] >= 50} {
      error $message
    }
    set_dont_touch [get_nets $name]
    lappend ::kept_out $name
    progress "kept net $name out of $args (RSZ-0074)"
  }
}

# Repair slew and capacitance with the test controls free
# Sign-off judges the scan enable and test mode nets too, although both modes hold them constant, and the resizer
# skips a constant net.
proc repair_rules {} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair repair_design -slew_margin 20 -cap_margin 30
  set_case_analysis [expr {$::step eq "shift"}] [get_ports {test_mode scan_en}]
}

# Return the slack of the worst path to a pin
proc pin_slack {pin side} {
  set ends [find_timing_paths -to $pin -path_delay $side -group_path_count 1]
  if {$ends eq {}} {
    return 1e30
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# Legalize with every cell that the repair left alone locked
# If a repaired cell finds no room among the locked ones, the legalizer runs again with every cell free.
proc legalize {} {
  set unlock {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name] && [$inst getPlacementStatus] eq "PLACED" && \
      [lrange [dict get $::before $name] 0 2] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend unlock $inst
    }
  }
  set failed [catch {detailed_placement} message]
  foreach inst $unlock {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    progress "legalization with [llength $unlock] cells locked failed ($message), legalizing with every cell free"
    detailed_placement
  } else {
    progress "legalized with [llength $unlock] cells locked"
  }
}

# Put a hold buffer in front of each endpoint that repair_timing left failing (RSZ-0064)
# The buffer goes only where setup has room for it at SS. insert_buffer needs the legalizer's grid, which only a
# detailed placement builds in this session (signal 8 in Opendp::legalCellPos otherwise).
proc mend_hold {} {
  set ends [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max 0]
  if {$ends ne {}} {
    legalize
  }
  foreach end $ends {
    set pin [$end pin]
    if {[pin_slack $pin max] < 60 || [pin_slack $pin min] >= 0} {
      continue
    }
    set name eco_${::step}_hold_[incr ::mended]
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $pin -buffer_name $name -net_name ${name}_net
  }
}

# Find the nets whose pins changed or moved since ::before, mark each for the global router, and free their wires
# A cell that changed only its threshold voltage keeps its pin shapes, so its nets keep their wires. A net is marked
# by detaching one pin and joining it again, because the incremental global route writes guides only for the nets
# that changed after it started.
proc footprint {master} {
  return [regsub {_ASAP7_75t_(L|SL|R)$} $master {}]
}

proc touch_net {net} {
  set iterms [$net getITerms]
  if {$iterms eq {}} {
    return
  }
  set iterm [lindex $iterms end]
  foreach candidate $iterms {
    if {[$candidate isInputSignal]} {
      set iterm $candidate
      break
    }
  }
  $iterm disconnect
  $iterm connect $net
}

proc free_changed_nets {} {
  set counts [dict create added 0 resized 0 swapped 0 moved 0 removed 0 changed 0 freed 0]
  set before $::before
  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set now [instance_record $inst]
    if {![dict exists $before $name]} {
      dict incr counts added
    } else {
      set old [dict get $before $name]
      dict unset before $name
      if {[lindex $now 0] ne [lindex $old 0] && [footprint [lindex $now 0]] ne [footprint [lindex $old 0]]} {
        dict incr counts resized
      } elseif {[lrange $now 1 2] ne [lrange $old 1 2] || [lindex $now 4] ne [lindex $old 4]} {
        dict incr counts moved
      } else {
        if {[lindex $now 0] ne [lindex $old 0]} {
          dict incr counts swapped
        }
        continue
      }
    }
    foreach net [lindex $now 4] {
      dict set changed $net 1
    }
  }
  dict set counts removed [dict size $before]
  dict for {name record} $before {
    foreach net [lindex $record 4] {
      dict set changed $net 1
    }
  }
  dict set counts changed [dict size $changed]
  foreach name [dict keys $changed] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    touch_net $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict incr counts freed
    }
  }
  return $counts
}

# Legalize the repaired cells, free the wires of the nets whose pins changed or moved, route those globally, and
# write the database
proc finish_round {} {
  global_route -start_incremental
  legalize
  check_placement -verbose
  if {[catch {free_changed_nets} counts]} {
    puts $::errorInfo
    error "freeing the changed nets failed: $counts"
  }
  dict with counts {
    progress "$added cells added, $resized resized, $swapped swapped to another threshold voltage, $moved moved or\
      reconnected, $removed removed; freed the wires of $freed of $changed changed nets"
  }

  # keep the guides of the changed nets for the detailed router
  global_route -end_incremental
  progress "routed the changed nets globally"
  write_db $::env(ECO_OUT)
  progress "wrote $::env(ECO_OUT)"
}
