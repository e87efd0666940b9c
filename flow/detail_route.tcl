# Decap and fill, then detailed route on M2 to M7
source flow/libraries.tcl
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
read_db $flow_dir/8_groute.odb
source flow/timing_setup.tcl
set_thread_count 8

# decap and fill
# The kit's decaps carry M1 obstructions, so they go in before the route
# and the router works around them. Every gap is filled, decaps first, as
# the kit's checks want full rows. ECO cells later take the place of fill.
# Each threshold needs its own, to match the implant of its neighbours.
set fill_cells {}
foreach vt {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# route
# The kit's technology LEF has no antenna rules, so no diodes are needed.
# The router gives up once five starts in a row gain nothing. The few
# violations that it then leaves sit at the pin edges of the register files,
# and a second call, which keeps the sound wires and routes only the nets
# around the markers, clears them; a third call is the last.
proc drc_markers {report} {
  set file [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $markers
}
set route_args {-bottom_routing_layer M2 -top_routing_layer M7 -verbose 1}
detailed_route -output_drc $reports/droute_drc.rpt {*}$route_args
set calls 1
while {[drc_markers $reports/droute_drc.rpt] > 0 && $calls < 3} {
  puts "detail_route: [drc_markers $reports/droute_drc.rpt] violations left after call $calls, routing again"
  file copy -force $reports/droute_drc.rpt $reports/droute_drc_call$calls.rpt
  detailed_route -output_drc $reports/droute_drc.rpt {*}$route_args
  incr calls
}

# checks
source flow/route_checks.tcl
route_checks droute

write_db $flow_dir/9_route.odb
write_def $flow_dir/route.def
routed_timing droute
