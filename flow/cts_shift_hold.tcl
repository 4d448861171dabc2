# Shift-mode hold repair

set project [file dirname [file dirname [file normalize [info script]]]]
set start [clock seconds]

proc progress {text} {
  puts [format "Shift hold (%4d s): %s" [expr {[clock seconds] - $::start}] $text]
}

# Read the slow and fast libraries and the repaired tree
source $project/flow/libraries.tcl
# with the clock-gate arcs that sign-off's STA reads (flow/clock_gate_arcs.tcl), so that shift-mode hold paths
# through the AHB response gate are repaired here rather than by the closing ECO (run eco-a13: 1,772 hold buffers)
source $project/flow/clock_gate_arcs.tcl
define_corners slow fast
read_libraries SS slow
read_libraries FF fast
read_db $::env(REPAIRED_DB)
set block [ord::get_db_block]
progress "read $::env(REPAIRED_DB)"

# Time shift mode, in which both clock trees take scan_clk
# The functional constraints make every path between clk and hclk a max delay without a hold check, so the repair of
# functional mode leaves them alone. In shift mode they are timed within one clock, and run route-a6 left 668 of them
# up to 81 ps short of hold at FF.
set ::clock_tree_built 1
source $project/constraints/shift.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*]

report_worst_slack -min -digits 1
report_tns -min -digits 1
puts "Shift hold: failing endpoints [sta::endpoint_violation_count min]"

# Repair hold with the same margin as functional mode
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 10
progress "repaired hold, [expr {[llength [$block getInsts]] - $cells_before}] new cells"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts "Shift hold: failing endpoints [sta::endpoint_violation_count min]"

write_db $::env(REPAIRED_DB)
progress "wrote $::env(REPAIRED_DB)"
