# B0 revision of the routed A0 database

set project [file dirname [file dirname [file normalize [info script]]]]
set start [clock seconds]
set step b0
source $project/flow/eco_procs.tcl

# Read the slow and fast libraries and A0's final database
source $project/flow/libraries.tcl
source $project/flow/clock_gate_arcs.tcl
define_corners slow fast
read_libraries SS slow
read_libraries FF fast
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
progress "read $::env(ECO_IN) with [llength [$block getInsts]] instances"

# Remove the filler before timing is read (EST-0104 otherwise)
remove_fillers

# Set up the global router with the database's guides
# The global route settings put the trunk rule on the clock trunk nets, which a database routed before that rule
# lacks. Each net gets its own rule back, so that the ECO leaves the clock nets as A0 has them.
set rules {}
foreach net [$block getNets] {
  dict set rules [$net getName] [$net getNonDefaultRule]
}
source $project/flow/grt_pre.tcl
global_route -allow_congestion
set restored 0
foreach net [$block getNets] {
  set rule [dict get $rules [$net getName]]
  if {[$net getNonDefaultRule] ne $rule} {
    $net setNonDefaultRule $rule
    incr restored
  }
}
progress "set up the global router with the guides of [expr {[grt::have_routes] ? {the routed nets} : {no net}}],\
  kept the rules of $restored nets as they were"

# Read the B0 constraints with the tree built and clocks propagated
set ::clock_tree_built 1
source $project/constraints/b0_func.sdc
set_propagated_clock [all_clocks]

# Write the constraints for the final stage, before the repair adds its own
write_sdc [file rootname $::env(ECO_OUT)].sdc

# Record every instance before the ECO
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [instance_record $inst]
}

# Find the free pin places on the north-facing edge below the notch
# A place is every second track of M5 or M7 whose pin keeps the layer's spacing from every supply shape across it.
# That leaves out the M5 and M7 straps and, over the buffer column, the M7 reinforcement.
lassign $::env(B0_PIN_SPAN) span_left span_right
set pin_length 0.4
set edge_y [expr {round($::env(B0_PIN_EDGE) * $dbu)}]
set pin_bottom [expr {$edge_y - round($pin_length * $dbu)}]
set pin_layers [list [$tech findLayer M5] [$tech findLayer M7]]
set blocked [dict create M5 {} M7 {}]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [set layer [$box getTechLayer]] ni $pin_layers} {
        continue
      }
      set spacing [$layer getSpacing]
      if {[$box yMax] + $spacing <= $pin_bottom || [$box yMin] - $spacing >= $edge_y} {
        continue
      }
      set reach [expr {$spacing + [$layer getWidth] / 2}]
      dict lappend blocked [$layer getName] [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
    }
  }
}
set places {}
foreach layer $pin_layers {
  set width [$layer getWidth]
  lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count pitch
  set first [expr {int(ceil(($span_left * $dbu + $width / 2 - $origin) / double($pitch)))}]
  set last [expr {int(floor(($span_right * $dbu - $width / 2 - $origin) / double($pitch)))}]
  set free 0
  for {set track $first} {$track <= $last} {incr track 2} {
    set x [expr {$origin + $track * $pitch}]
    set clear 1
    foreach range [dict get $blocked [$layer getName]] {
      if {$x > [lindex $range 0] && $x < [lindex $range 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend places [list $x [$layer getName]]
      incr free
    }
  }
  progress "found $free free [$layer getName] places below the notch beside\
    [llength [dict get $blocked [$layer getName]]] supply shapes"
}
set places [lsort -integer -index 0 $places]

# Spread the eastbound outputs over the places in pin order
# The order is A0's along the east edge, so that the pins turn the corner of the notch without crossing.
set names {}
foreach bterm [$block getBTerms] {
  if {[string match gr_eb_out_* [$bterm getName]]} {
    lappend names [$bterm getName]
  }
}
set names [lsort -dictionary $names]
if {[llength $places] < [llength $names]} {
  error "only [llength $places] free places for [llength $names] pins"
}
global_route -start_incremental
set index 0
foreach name $names {
  set place [lindex $places [expr {round($index * ([llength $places] - 1) / double([llength $names] - 1))}]]
  lassign $place x layer_name
  set width [expr {[[$tech findLayer $layer_name] getWidth] / double($dbu)}]
  place_pin -pin_name $name -layer $layer_name -location [list [expr {$x / double($dbu)}] \
    [expr {$::env(B0_PIN_EDGE) - $pin_length / 2}]] -pin_size [list $width $pin_length]
  set net [[$block findBTerm $name] getNet]
  touch_net $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr index
}
global_route -end_incremental
progress "moved [llength $names] pins onto the edge below the notch and routed their nets globally"

# Estimate every net from its global route, then take A0's extracted parasitics over it
# The moved pins' nets have no wires now, so they are left out of the copy that is read and keep their estimates.
# With ECO_SPEF empty every net keeps its estimate, which saves the memory of both SPEF files.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -global_routing
if {$::env(ECO_SPEF) ne ""} {
  foreach {corner name} {slow SS fast FF} {
    set stale [read_parasitics $corner $::env(ECO_SPEF)/$name.spef]
  }
  progress "read A0's parasitics at SS and FF without the $stale nets that lost their wires"
} else {
  progress "estimated every net from its global route, without extracted parasitics"
}

# Report the worst slack of the global port paths
proc port_summary {label} {
  set ports [get_ports gr_*]
  set figures {}
  foreach {corner side} {slow max fast min} {
    set worst 1e30
    set failing 0
    foreach path [find_timing_paths -through $ports -path_delay $side -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30] {
      set slack [sta::time_sta_ui [$path slack]]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        incr failing
      }
    }
    lappend figures [format %.1f $worst] $failing
  }
  puts [format "ECO b0: %s: global ports: setup %s ps at SS (%d failing), hold %s ps at FF (%d failing)" $label \
    {*}$figures]
}
summary "after the pin move"
port_summary "after the pin move"
report_checks -path_delay max -corner slow -through [get_ports gr_*] -group_path_count 10 -endpoint_path_count 1 \
  -format end

# Keep the repair on the global port paths
# A port path runs from a gr_ input pin through its buffers to the first register, or back from a gr_ output pin to
# its register. Every other instance is held, and so is every signal net with a load off the port paths, such as the
# scan input that shares an output flop's inverter with the port. The supply nets stay free, since the resizer
# disconnects a removed buffer's supply pins (ODB-0372 on a held VSS). The held ones are freed again before the
# database is written.
set scope {}
set port_ends {}
proc add_port_cone {net direction depth} {
  if {$depth == 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      dict set ::port_ends [$inst getName]/[[$iterm getMTerm] getName] 1
      continue
    }
    if {[[$inst getMaster] getType] ne "CORE" || [dict exists $::scope [$inst getName]]} {
      continue
    }
    dict set ::scope [$inst getName] $inst
    foreach next [$inst getITerms] {
      if {($direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL"} {
        add_port_cone [$next getNet] $direction [expr {$depth - 1}]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[string match gr_* [$bterm getName]]} {
    add_port_cone [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}] 8
  }
}
set scope_nets {}
dict for {name inst} $scope {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $scope_nets [$net getName]]} {
      continue
    }
    set on_paths 1
    foreach load [$net getITerms] {
      set load_inst [[$load getInst] getName]
      if {[$load isInputSignal] && ![dict exists $scope $load_inst] && \
        ![dict exists $port_ends $load_inst/[[$load getMTerm] getName]]} {
        set on_paths 0
        break
      }
    }
    if {$on_paths} {
      dict set scope_nets [$net getName] 1
    }
  }
}
set held_insts {}
set held_nets {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    dict set held_insts [$inst getName] 1
  } elseif {![dict exists $scope [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    dict set held_nets [$net getName] 1
  } elseif {![dict exists $scope_nets [$net getName]] && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
  }
}
progress "kept the repair on [dict size $scope] instances and [dict size $scope_nets] nets of the global port paths"

# Keep the cells that synthesis may not use, but free the hold buffers
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*]

# Repair the port paths
set kept_out {}
set mended 0
set cells_before [llength [$block getInsts]]
repair_rules
progress "repaired slew and capacitance, [expr {[llength [$block getInsts]] - $cells_before}] new cells"

# Hide the failing endpoints off the port paths from the timing repair
# repair_timing gives up once the worst endpoint stops improving, and an endpoint that the scope holds never does.
# Failing paths that B0 did not change therefore get a false path of the session's own, which is removed after the
# repair and is never written out.
proc other_failures {side margin} {
  set pins {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin] {
    set pin [$end pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm in {NULL {}}} {
      set name [get_full_name $pin]
    } else {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    if {![dict exists $::port_ends $name] && ![string match gr_* $name]} {
      lappend pins $pin
    }
  }
  return $pins
}
set hidden_setup [other_failures max 10]
if {$hidden_setup ne {}} {
  set_false_path -setup -to $hidden_setup
}
repair repair_timing -setup -setup_margin 10
if {$hidden_setup ne {}} {
  unset_path_exceptions -setup -to $hidden_setup
}
port_summary "after setup repair, with [llength $hidden_setup] failing endpoints off the port paths hidden"
set hidden_hold [other_failures min 10]
if {$hidden_hold ne {}} {
  set_false_path -hold -to $hidden_hold
}
repair repair_timing -hold -hold_margin 10
if {$hidden_hold ne {}} {
  unset_path_exceptions -hold -to $hidden_hold
}
progress "repaired hold with [llength $hidden_hold] failing endpoints off the port paths hidden,\
  [expr {[llength [$block getInsts]] - $cells_before}] new cells"
summary "after repair"
port_summary "after repair"

# Free what the repair was kept off
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && ![dict exists $held_insts [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && ![dict exists $held_nets [$net getName]]} {
    $net setDoNotTouch 0
  }
}
if {$kept_out ne {}} {
  progress "[llength $kept_out] nets were kept out of repair: $kept_out"
}

# Legalize, free and route the changed nets globally, and write the database
finish_round
