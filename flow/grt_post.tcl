# Global route report

# Report timing on the global route's parasitics
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
puts "Global route: failing endpoints, setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 3 -format end

# Report the clk tree's arrivals at the register clock pins, midway between early and late, as make check-clock-tree
# judges them with sign-off's parasitics (clock gates left out)
set arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {![string match ICG* [[[$pin instance] cell] name]]} {
    lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
}
set arrivals [lsort -real $arrivals]
puts [format "Global route: clk at %d register clock pins from %.1f to %.1f ps, spread %.1f ps" [llength $arrivals] \
  [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
