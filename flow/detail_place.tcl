# Repair and detailed placement at the slow corner
source flow/libraries.tcl
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
read_db $flow_dir/5_stitched.odb
read_sdc constraints/kohuhu_sd.sdc

# port buffers and electrical repair, then legal places
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

# timing
# Setup only. Hold is left to the tree stage, since under ideal clocks the
# repair pads links that the tree's skew and common path later decide.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::setup_margin
detailed_placement
improve_placement
check_placement -verbose

# spare clusters
# Releases after 1.3 place their spares here, before the tree and the
# routes, so that a later metal-only fix finds them on the clock tree and
# the grid.
if {$::spares} {
  source flow/spares.tcl
}

# reports
estimate_parasitics -placement
report_worst_slack -max > $reports/place_slack.txt
report_wns -max >> $reports/place_slack.txt
report_tns -max >> $reports/place_slack.txt
report_worst_slack -min >> $reports/place_slack.txt
report_tns -min >> $reports/place_slack.txt
report_checks -path_delay max -group_path_count 20 -fields {capacitance slew fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.txt
report_design_area > $reports/place_area.txt
check_routability -report_file $reports/routability.rpt > $reports/routability.txt

# every cell on the grid
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "detail_place: $net leaves cells off the grid"
  }
}

write_db $flow_dir/6_placed.odb
write_def $flow_dir/placed.def
