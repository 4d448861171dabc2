# Procedures of the threshold-voltage swap rounds (flow/eco_swap.tcl, flow/eco_swap_shift.tcl)

# Open the routed database in ECO_IN with the slow and fast corners, one mode's constraints and sign-off's parasitics
# The resizer needs the global router set up on a routed database (signal 11 in GlobalRouter::addDirtyNet when a
# cell is swapped without it); the guides serve as its routes, as in the repair rounds (flow/eco.tcl). Every net
# keeps its wires in a swap round, so sign-off's parasitics hold for all of them, before and after the swaps.
proc open_swap_session {sdc} {
  foreach file [list $::project/flow/libraries.tcl $::project/flow/clock_gate_arcs.tcl] {
    uplevel #0 [list source $file]
  }
  define_corners slow fast
  read_libraries SS slow
  read_libraries FF fast
  read_db $::env(ECO_IN)
  set ::block [ord::get_db_block]
  progress "read $::env(ECO_IN) with [llength [$::block getInsts]] instances"
  uplevel #0 [list source $::project/flow/grt_pre.tcl]
  global_route -allow_congestion
  set ::clock_tree_built 1
  uplevel #0 [list source $sdc]
  set_propagated_clock [all_clocks]
  uplevel #0 [list source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
  estimate_parasitics -global_routing
  read_signoff_parasitics
}

# Read sign-off's SS and FF parasitics of the routed database into the slow and fast corners
proc read_signoff_parasitics {} {
  foreach {corner name} {slow SS fast FF} {
    read_spef -corner $corner $::env(ECO_SPEF)/$name.spef
  }
}

# Swap each named cell that is LVT to its SLVT twin, which has the same layout, and return how many were swapped
proc swap_to_slvt {names} {
  set count 0
  foreach name $names {
    set master [[[$::block findInst $name] getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin] || [[ord::get_db] findMaster $twin] eq "NULL"} {
      continue
    }
    replace_cell [get_cells $name] $twin
    incr count
  }
  return $count
}

# Return the worst minimum slack of a cell's pins, that of the worst hold path through it
proc hold_slack {name} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Swap back each cell of a swap list (a dict from name to old master) that has a pin on a failing hold path, at either
# corner, until none is left, and return the list without them
# A pin's minimum slack is that of the worst hold path through it, so a cell on a failing hold path has a pin below 0.
proc swap_back_on_hold {swapped} {
  for {set pass 1} {1} {incr pass} {
    set back {}
    dict for {name master} $swapped {
      if {[hold_slack $name] < 0} {
        lappend back $name
      }
    }
    if {$back eq {}} {
      return $swapped
    }
    if {$pass > 10} {
      error "after 10 passes [llength $back] swapped cells still lie on failing hold paths"
    }
    foreach name $back {
      replace_cell [get_cells $name] [dict get $swapped $name]
      dict unset swapped $name
    }
    read_signoff_parasitics
    progress "pass $pass: swapped [llength $back] cells on failing hold paths back"
  }
}
