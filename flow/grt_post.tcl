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
