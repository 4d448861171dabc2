# Clock tree repair

set project [file dirname [file dirname [file normalize [info script]]]]
set start [clock seconds]

# Report progress with the time taken so far
proc progress {text} {
  puts [format "Repair (%4d s): %s" [expr {[clock seconds] - $::start}] $text]
}

# Read the slow and fast libraries and the built tree
source $project/flow/libraries.tcl
# with the clock-gate arcs that sign-off's STA reads (flow/clock_gate_arcs.tcl), so that shift-mode hold paths
# through the AHB response gate are repaired here rather than by the closing ECO (run eco-a13: 1,772 hold buffers)
source $project/flow/clock_gate_arcs.tcl
define_corners slow fast
read_libraries SS slow
read_libraries FF fast
read_db $::env(TREE_DB)
set block [ord::get_db_block]
progress "read $::env(TREE_DB)"

# Restitch the scan chains by clock leaf
source $project/flow/scan_order.tcl
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
order_scan_chains $chains [expr {10 * [$block getDbUnitsPerMicron]}]
progress "restitched $chains scan chains"

# Count each port budget from the mean clock arrival of the built tree
# The scan enable stays free, so that shift paths get hold repair.
set ::clock_tree_built 1
source $project/constraints/func.sdc
unset_case_analysis [get_ports scan_en]
source $project/constraints/flow_scan.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Keep the cells that synthesis may not use, but free the hold buffers
# The HB cells add the most delay for their area, and hold repair on the study trees needed thousands of buffers.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*]

# Report the worst slack over both corners and the failing endpoints
proc summary {label} {
  puts "Repair: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -max -digits 1
  report_tns -min -digits 1
  puts "Repair: failing endpoints, setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
}
set cells_before [llength [$block getInsts]]
summary "on the built tree"

# Repair slew, capacitance and fanout with the test mode free, the scan enable among them
# Repair skips a constant net, and the test mode net to both clock multiplexers at the clk pin reached 891 ps of slew
# at SS at sign-off (run a3). Sign-off's extracted loads on hold buffers came out up to 26% above these estimates.
proc repair_rules {} {
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 20 -cap_margin 30
  set_case_analysis 0 [get_ports test_mode]
}
repair_rules
progress "repaired the design with [expr {[llength [$block getInsts]] - $cells_before}] new cells"

# Repair setup on the worst twentieth of the failing endpoints, then hold with a margin
# A margin of 20 ps found 21,950 endpoints to repair on the tree of the current netlist, of which 2,493 missed hold
# outright, so the margin stays at 10 ps and the rest is left to the closing ECO with sign-off's parasitics.
repair_timing -setup -setup_margin 0 -repair_tns 5
progress "repaired setup, [expr {[llength [$block getInsts]] - $cells_before}] new cells"
repair_timing -hold -hold_margin 10
progress "repaired hold, [expr {[llength [$block getInsts]] - $cells_before}] new cells"
repair_rules
progress "repaired the design again, [expr {[llength [$block getInsts]] - $cells_before}] new cells"

# Legalize the repaired placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement
summary "after repair"
report_clock_skew -digits 1

write_db $::env(RESULTS_DIR)/4_cts.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
progress "wrote $::env(RESULTS_DIR)/4_cts.odb"
