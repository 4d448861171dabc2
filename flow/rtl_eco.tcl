# Functional ECO on A0's routed database: an injection register granted in the cycle counts as free for the read
# No stage of the build runs this script: the layout of the current RTL is a run of the flow from synthesis. It runs
# as 'make rtl-eco' after 'make eco-base' at commit d2846ae, whose flow/flow.mk holds its rules.

set project [file dirname [file dirname [file normalize [info script]]]]
set start [clock seconds]
set step edit
source $project/flow/eco_procs.tcl

source $project/flow/libraries.tcl
source $project/flow/clock_gate_arcs.tcl
define_corners slow fast
read_libraries SS slow
read_libraries FF fast
read_db $::env(ECO_IN)
set block [ord::get_db_block]
progress "read $::env(ECO_IN) with [llength [$block getInsts]] instances"

remove_fillers
source $project/flow/grt_pre.tcl
global_route -allow_congestion

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [instance_record $inst]
}

# Check that a net of the base netlist is driven as expected
# The nets below were found by scripts/eco_find_nets.py, which simulates the base netlist and the RTL it was built
# from with the same random register states and matches the values of named RTL wires.
proc base_net {name driver pin} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "the base netlist has no net $name"
  }
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL" || [[$iterm getInst] getName] ne $driver || [[$iterm getMTerm] getName] ne $pin} {
    error "net $name is not driven by $driver/$pin"
  }
  return $net
}

proc add_cell {name master net_name connections near} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $::block $net_name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm Y] connect $output
  $inst setLocation {*}[[$::block findInst $near] getLocation]
  $inst setPlacementStatus PLACED
  return $output
}

# Add a buffer of a net halfway between two instances, as a repeater on the wire between them
proc add_repeater {name master input net_name from to} {
  set a [[$::block findInst $from] getLocation]
  set b [[$::block findInst $to] getLocation]
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $::block $net_name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {([lindex $a 0] + [lindex $b 0]) / 2}] [expr {([lindex $a 1] + [lindex $b 1]) / 2}]
  $inst setPlacementStatus PLACED
  return $output
}

# Move every load of a net but the listed instances to another net
proc move_loads {from to keep} {
  set moved 0
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] getName] in $keep} {
      continue
    }
    $iterm disconnect
    $iterm connect $to
    incr moved
  }
  return $moved
}

# Widen the read room of each cluster direction
# read_open_to takes an extra term: the direction's data grant into a slot whose message the bridge takes, with
# exactly two entries reserved and no queue head pressing. Exactly two of the three (entry 0, entry 1, read in
# flight) hold when the read room without the grant is closed and not all three hold. The grant is split at the
# stop's late ready: the early part (taken) joins the room terms, and a copy of the gate that makes the ready
# selects at the last gate, so that the staging's ready reaches the read decision through two gates.
# The ready and taken inputs come from the cluster stop's logic, about 100 um from the read room's gates. The gates
# that take them (the ready copy, and the taken NAND or a buffer of the single taken net) sit beside the driver of
# their first input, so that each base net gains only a short branch, and an SLVT buffer halfway along each long
# wire splits it in two; the gates on the ready path are SLVT. Placed beside the read room, the INVx1 that drives
# the counterclockwise ready took 152.8 ps on 24.6 fF of routed load at SS (run rtl-eco2-a18); beside its inputs and
# without the repeater, the clockwise ready NAND2x2 drove 19.7 fF with a 120.8 ps transition, and the wire and the
# AO21 after it took 108.3 ps from the ready's input (run rtl-eco3-a18).
foreach {x valid_0 valid_1 no_inflight pressed room_held open closed taken_inputs ready_inputs ready_master} {
  0 {_000478_ u_inbound_buffer.inject_valid\\[0\\]$_SDFFE_PN0P_ QN} {_000479_ u_inbound_buffer.inject_valid\\[1\\]$_SDFFE_PN0P_ QN}
    {_090444_ _136604_ Y} {_090482_ _136642_ Y} {_090445_ _136605_ Y} {_090484_ _136644_ Y} {_090483_ _136643_ Y}
    {{_055942_ _213155_ Y} {_055944_ _213157_ Y}} {{_096957_ _143686_ Y} {net33450 place33451 Y}} NAND2x2_ASAP7_75t_SL
  1 {_000676_ u_inbound_buffer.inject_valid\\[2\\]$_SDFFE_PN0P_ QN} {_000677_ u_inbound_buffer.inject_valid\\[3\\]$_SDFFE_PN0P_ QN}
    {_090520_ _136680_ Y} {_090488_ _136648_ Y} {_090521_ _136681_ Y} {_090525_ _136685_ Y} {_090524_ _136684_ Y}
    {{_054807_ _211642_ Y}} {{_054592_ _211374_ Y} {_054595_ _211377_ Y}} OR2x4_ASAP7_75t_SL
} {
  foreach role {valid_0 valid_1 no_inflight pressed room_held open closed} {
    set $role [base_net {*}[set $role]]
  }
  set taken_nets {}
  foreach net $taken_inputs {
    lappend taken_nets [base_net {*}$net]
  }
  set ready_nets {}
  foreach net $ready_inputs {
    lappend ready_nets [base_net {*}$net]
  }
  set open_driver [[[$open getFirstOutput] getInst] getName]
  set taken_driver [[[[lindex $taken_nets 0] getFirstOutput] getInst] getName]
  set ready_driver [[[[lindex $ready_nets 0] getFirstOutput] getInst] getName]

  # the grant into a taken slot, without the ready: the cell's own net (buffered) for the counterclockwise stop, and
  # the OR of the grant with the slot held and the taken term for the clockwise one (both inverted in the base)
  if {[llength $taken_nets] == 1} {
    set taken [add_cell eco_rtl_${x}_taken BUFx4f_ASAP7_75t_SL eco_rtl_${x}_taken_near \
      [list A [lindex $taken_nets 0]] $taken_driver]
  } else {
    set taken [add_cell eco_rtl_${x}_taken NAND2x2_ASAP7_75t_SL eco_rtl_${x}_taken_near \
      [list A [lindex $taken_nets 0] B [lindex $taken_nets 1]] $taken_driver]
  }
  set ready [add_cell eco_rtl_${x}_ready $ready_master eco_rtl_${x}_ready_near \
    [list A [lindex $ready_nets 0] B [lindex $ready_nets 1]] $ready_driver]
  # a repeater halfway along each of the two long wires
  set taken [add_repeater eco_rtl_${x}_taken_repeater BUFx4f_ASAP7_75t_SL $taken eco_rtl_${x}_taken_net \
    eco_rtl_${x}_taken $open_driver]
  set ready [add_repeater eco_rtl_${x}_ready_repeater BUFx6f_ASAP7_75t_SL $ready eco_rtl_${x}_ready_net \
    eco_rtl_${x}_ready $open_driver]
  set not_three [add_cell eco_rtl_${x}_not_three OR3x1_ASAP7_75t_L eco_rtl_${x}_not_three_net \
    [list A $valid_0 B $valid_1 C $no_inflight] $open_driver]
  set room_closed [add_cell eco_rtl_${x}_room_closed NOR2x1_ASAP7_75t_L eco_rtl_${x}_room_closed_net \
    [list A $pressed B $room_held] $open_driver]
  set extra [add_cell eco_rtl_${x}_extra AND3x1_ASAP7_75t_L eco_rtl_${x}_extra_net \
    [list A $taken B $room_closed C $not_three] $open_driver]
  set widened [add_cell eco_rtl_${x}_open AO21x1_ASAP7_75t_SL eco_rtl_${x}_open_net \
    [list A1 $extra A2 $ready B $open] $open_driver]
  set narrowed [add_cell eco_rtl_${x}_closed AOI21x1_ASAP7_75t_SL eco_rtl_${x}_closed_net \
    [list A1 $extra A2 $ready B $open] $open_driver]

  # the inverter that makes the old net keeps it; every other load takes the new one
  set moved [move_loads $open $widened [list eco_rtl_${x}_open eco_rtl_${x}_closed]]
  incr moved [move_loads $closed $narrowed [list $open_driver]]
  progress "direction $x: [expr {[llength [$block getInsts]] - [dict size $before]}] cells in the ECO so far,\
    $moved loads moved to the widened read room"
}

# A repeater halfway along the base wire from place33455 to the cluster stop's ready logic
# The buffer sits about 90 um from its five loads, and the ready of both read rooms passes through it: with the
# routed wire it took 67.3 ps from its output to the input of _143286_, and that NAND2x2 took 47.9 ps on a 1.4 fF
# load with the slow transition at SS (run rtl-eco3-a18).
set far_driver [$block findInst place33455]
if {$far_driver eq "NULL"} {
  error "the base netlist has no instance place33455"
}
set far [[$far_driver findITerm Y] getNet]
set near_load [$block findInst _143286_]
if {[$far getITermCount] != 6 || $near_load eq "NULL" || [[$near_load findITerm A] getNet] ne $far} {
  error "place33455 does not drive _143286_ and four other loads"
}
set repeated [add_repeater eco_rtl_wire_repeater BUFx6f_ASAP7_75t_SL $far eco_rtl_wire_repeater_net place33455 _143286_]
progress "[move_loads $far $repeated {eco_rtl_wire_repeater}] loads of place33455 moved behind a repeater"

finish_round
