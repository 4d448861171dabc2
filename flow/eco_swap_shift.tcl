# Closing ECO, last round in scan shift mode: the threshold-voltage swaps that flow/eco_swap.tcl listed, timed for hold
#
# The swap session times functional mode only. A register swapped to SLVT launches the next bit of its scan chain
# earlier, so this session makes the listed swaps on the routed database, reads sign-off's SS and FF parasitics in
# shift mode, swaps back each listed cell that lies on a hold path failing at either corner, and writes the list
# again without them for flow/eco_swap_apply.py.

set project [file dirname [file dirname [file normalize [info script]]]]
set start [clock seconds]
set step swap-shift
source $project/flow/eco_procs.tcl
source $project/flow/swap_procs.tcl
open_swap_session $project/constraints/shift.sdc
summary "shift mode before the swaps"

# Make the listed swaps
set list_file $::env(ECO_REPORTS)/swapped.txt
set swapped {}
set in [open $list_file]
while {[gets $in line] >= 0} {
  # names keep their backslashes, so the line is split at blanks, not read as a Tcl list
  set fields [regexp -all -inline {\S+} $line]
  if {$fields eq {}} {
    continue
  }
  if {[llength $fields] != 3} {
    error "unreadable line in $list_file: $line"
  }
  lassign $fields name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old || [footprint $old] ne [footprint $new]} {
    error "cannot swap $name from $old to $new"
  }
  replace_cell [get_cells $name] $new
  dict set swapped $name $old
}
close $in
read_signoff_parasitics
summary "shift mode with the [dict size $swapped] swaps"

# Swap back each listed cell with a pin on a failing hold path, until none is left
set kept [swap_back_on_hold $swapped]
set restored [expr {[dict size $swapped] - [dict size $kept]}]
set swapped $kept
summary "shift mode after the swaps, $restored swapped back for hold"

# Write the list again without the cells swapped back
set out [open $list_file w]
dict for {name master} $swapped {
  puts $out "$name $master [[[$block findInst $name] getMaster] getName]"
}
close $out
progress "[dict size $swapped] swaps kept, $restored left off the list in $list_file"
