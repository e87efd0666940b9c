# Global placement, timing-driven at both corners
source flow/libraries.tcl
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/4_scan.odb
read_sdc constraints/kohuhu_sd.sdc

global_placement -timing_driven -routability_driven -density 0.7 -random_seed 1

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_db $flow_dir/5_global.odb
