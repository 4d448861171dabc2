# Flat port timing for the view check

set project [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(CORNER)
set start [clock seconds]

# Report progress with the time taken so far
proc progress {text} {
  puts [format "(%4d s) %s" [expr {[clock seconds] - $::start}] $text]
}

# Read the database and the libraries of the corner
read_db $::env(DB)
source $project/flow/libraries.tcl
source $project/flow/clock_gate_arcs.tcl
read_libraries ${corner}
progress "read $::env(DB) and the $corner libraries"

# Source the functional constraints as sign-off reads them, without input drivers, keeping only the clock of each
# port delay
rename ::set_driving_cell ::check_set_driving_cell
rename ::set_input_delay ::check_set_input_delay
rename ::set_output_delay ::check_set_output_delay
set port_clocks {}
proc record_port_clock {args} {
  set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
  foreach port [lindex $args end] {
    dict set ::port_clocks [get_name $port] $clock
  }
}
proc ::set_driving_cell {args} {}
proc ::set_input_delay {args} {
  record_port_clock {*}$args
}
proc ::set_output_delay {args} {
  record_port_clock {*}$args
}
set ::clock_tree_built 1
source $project/constraints/func.sdc
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename ::$command {}
  rename ::check_$command ::$command
}
set_propagated_clock [all_clocks]
progress "read constraints/func.sdc, [dict size $port_clocks] ports with a clock"

# Read the parasitics after the constraints, since a load set once parasitics are in use is not timed until they are
# read again
read_spef $::env(SPEF)
progress "read $::env(SPEF)"

# Time every port from its clock's edge at the clock pin, without uncertainty, as a timing model counts
set_clock_uncertainty 0 [all_clocks]
dict for {name clock} $port_clocks {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

# Collect each port's slacks in ps, with and without the derates
# write_timing_model leaves the derates out, so the check judges the model against the slacks without them and
# reports the derates' share apart.
# A port that reaches no cell reads as 0 ps of slack, so it is written as none.
proc port_slacks {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    return {none none none none}
  }
  set port [get_ports $name]
  return [lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    get_property $port $property
  }]
}
set ports [lsort -dictionary [lmap port [get_ports *] {get_name $port}]]
set derated {}
foreach name $ports {
  dict set derated $name [port_slacks $name]
}
progress "timed [llength $ports] ports with the derates"
unset_timing_derate
set nominal {}
foreach name $ports {
  dict set nominal $name [port_slacks $name]
}
progress "timed [llength $ports] ports without the derates"

# Keep each output's external load
set loads {}
foreach port [all_outputs] {
  dict set loads [get_name $port] [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
}

# Time the outputs again without their external load, which is where a model's clock-to-output table is exact
set_load 0 [all_outputs]
read_spef $::env(SPEF)
set unloaded {}
foreach port [all_outputs] {
  dict set unloaded [get_name $port] [port_slacks [get_name $port]]
}
progress "timed [dict size $unloaded] outputs without the derates and without their load"

# Write the slacks, each port's clock and period, and its external load in fF
set stream [open $::env(FLAT_TIMING) w]
puts $stream [join {port direction clock period load setup_rise setup_fall hold_rise hold_fall derated_setup_rise
  derated_setup_fall derated_hold_rise derated_hold_fall unloaded_setup_rise unloaded_setup_fall} "\t"]
foreach name $ports {
  set port [get_ports $name]
  set direction [get_property $port direction]
  set clock [expr {[dict exists $port_clocks $name] ? [dict get $port_clocks $name] : "none"}]
  set period [expr {$clock eq "none" ? 0 : [get_property [get_clocks $clock] period]}]
  set load [expr {[dict exists $loads $name] ? [dict get $loads $name] : 0}]
  set outputs [expr {[dict exists $unloaded $name] ? [lrange [dict get $unloaded $name] 0 1] : {none none}}]
  puts $stream [join [list $name $direction $clock $period $load {*}[dict get $nominal $name] {*}[dict get $derated $name] \
    {*}$outputs] "\t"]
}
close $stream
progress "wrote the slacks of [llength $ports] ports to $::env(FLAT_TIMING)"
