# Global route on M2 to M7, repair on the routes, and the guides for the router
source flow/libraries.tcl
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
read_db $flow_dir/7_cts.odb
source flow/timing_setup.tcl

# layers
# Nothing may run above M7, the stack's top. M1 holds the cells' pins and
# rails only.
set_routing_layers -signal M2-M7 -clock M2-M7
source flow/route_layers.tcl

# route
global_route -congestion_iterations 100 -congestion_report_file $reports/groute_congestion.rpt -verbose

# repair on the routes
# Setup at the slow corner, hold at the fast one with the margin kept for
# extraction. The whole design is routed again afterwards, which takes
# seconds and gives guides that an incremental pass would leave crowded.
estimate_parasitics -global_routing
report_worst_slack -max > $reports/groute_slack_before.txt
report_tns -max >> $reports/groute_slack_before.txt
report_worst_slack -min >> $reports/groute_slack_before.txt
report_tns -min >> $reports/groute_slack_before.txt

repair_design
repair_timing -setup -setup_margin $::setup_margin
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
global_route -congestion_iterations 100 -congestion_report_file $reports/groute_congestion_final.rpt -verbose

# reports
estimate_parasitics -global_routing
report_worst_slack -max > $reports/groute_slack.txt
report_wns -max >> $reports/groute_slack.txt
report_tns -max >> $reports/groute_slack.txt
report_worst_slack -min >> $reports/groute_slack.txt
report_tns -min >> $reports/groute_slack.txt
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/groute_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/groute_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_limits.txt
report_design_area > $reports/groute_area.txt

write_guides $flow_dir/route.guide
write_db $flow_dir/8_groute.odb
