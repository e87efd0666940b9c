# Final database, DEF, netlist and parasitics
source flow/libraries.tcl
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/10_eco.odb
source flow/timing_setup.tcl
source flow/route_checks.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
route_checks final

write_db $flow_dir/final.odb
write_def $flow_dir/final.def

# netlist
# Taps, decaps and fill carry no logic and have no timing view.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $flow_dir/final.v

routed_timing final
report_clock_min_period > $flow_dir/reports/final_min_period.txt
