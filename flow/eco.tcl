# Closing ECO on the routed database

set project [file dirname [file dirname [file normalize [info script]]]]
set start [clock seconds]
set step $::env(ECO_STEP)
if {$step ni {func shift}} {
  error "ECO_STEP is '$step', not func or shift; the route is flow/eco_route.tcl"
}
source $project/flow/eco_procs.tcl

# Read the slow and fast libraries, as the clock tree repair does
source $project/flow/libraries.tcl
source $project/flow/clock_gate_arcs.tcl
define_corners slow fast
read_libraries SS slow
read_libraries FF fast
read_db $::env(ECO_IN)
set block [ord::get_db_block]
progress "read $::env(ECO_IN) with [llength [$block getInsts]] instances"

# Remove the filler before timing is read, since removing it later leaves the parasitics inconsistent (EST-0104)
remove_fillers

# Set up the global router with the database's guides
# On a routed database the resizer builds its trees from global routes, and with the router not set up it crashes
# (signal 11 in GlobalRouter::addDirtyNet or getPinGridPositions). Here global_route routes no net, since every net
# has its wires, and takes the guides as routes.
source $project/flow/grt_pre.tcl
global_route -allow_congestion
progress "set up the global router with the guides of [expr {[grt::have_routes] ? {the routed nets} : {no net}}]"

# Read the mode's constraints as sign-off does, with the tree built and clocks propagated
set ::clock_tree_built 1
source $project/constraints/$step.sdc
set_propagated_clock [all_clocks]

# Estimate every net from its global route, then take sign-off's extracted parasitics over it
# Every net that the resizer changes or tries is estimated again from its global route. Nets edited in an earlier
# round have lost their wires, and their extracted parasitics no longer match their pins, so they are left out of the
# copy that is read and keep their estimates. Editing a net outside the resizer after the extracted parasitics are
# read stops the next repair with EST-0104.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -global_routing
foreach {corner name} {slow SS fast FF} {
  set stale [read_parasitics $corner $::env(ECO_SPEF)/$name.spef]
}
progress "read sign-off's parasitics at SS and FF without $stale nets that an earlier round edited"

# Keep the cells that synthesis may not use, but free the hold buffers
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*]

# Record every instance before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [instance_record $inst]
}
summary "before"

# Run a repair command, keeping out each net whose global route the resizer cannot follow
# The resizer stops with RSZ-0074 on a net whose guides reach fewer pins than the net has. Such a net is set
# dont_touch, and the command runs again. The nets are freed before the database is written.
set kept_out {}
set held {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    dict set held [$net getName] 1
  }
}
set mended 0

# Repair the mode
set cells_before [llength [$block getInsts]]
if {$step eq "func"} {
  repair_rules
  progress "repaired slew and capacitance, [expr {[llength [$block getInsts]] - $cells_before}] new cells"
  repair repair_timing -setup -setup_margin 10 -repair_tns $::env(ECO_TNS_END_PERCENT)
  summary "after setup repair"
}
repair repair_timing -hold -hold_margin 10
progress "repaired hold, [expr {[llength [$block getInsts]] - $cells_before}] new cells"
mend_hold
progress "mended $mended endpoints that hold repair left"

# Repair slew and capacitance again in functional mode only
# The shift round adds only hold buffers, each in front of one load. On route-a6 a repair_design pass after them met
# RSZ-0074 on 33 nets in turn, each costing a whole pass, before the session was stopped (run eco-a6).
if {$step eq "func"} {
  repair_rules
}
summary "after repair"

# Free the nets that a repair kept out
if {$kept_out ne {}} {
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] && ![dict exists $held [$net getName]]} {
      $net setDoNotTouch 0
    }
  }
  progress "[llength $kept_out] nets were kept out of repair: $kept_out"
}

# Legalize, free and route the changed nets globally, and write the database
finish_round
