# Checks of a routed database, written as key and value lines for scripts/check_flow.py
proc route_checks {stage} {
  set reports $::env(FLOW_DIR)/reports
  set block [ord::get_db_block]
  set summary [open $reports/${stage}_checks.txt w]

  # router's rule check
  drt::check_drc -output_file $reports/${stage}_drc.rpt
  set markers 0
  set text [open $reports/${stage}_drc.rpt]
  while {[gets $text line] >= 0} {
    if {[string match "violation type:*" $line]} { incr markers }
  }
  close $text
  puts $summary "drc_markers $markers"

  # unrouted signal nets
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
  }
  puts $summary "unrouted_nets [llength $unrouted]"
  foreach name [lrange $unrouted 0 19] { puts $summary "unrouted $name" }

  # supplies
  foreach net {VDD VSS} {
    set connected [expr {[catch {check_power_grid -net $net -error_file $reports/${stage}_grid_$net.rpt} result] == 0 && $result}]
    puts $summary "supply_$net [expr {$connected ? "connected" : "open"}]"
  }
  set floating 0
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} { incr floating }
    }
  }
  puts $summary "supply_pins_unconnected $floating"

  # macros inside the core, on the grid and apart
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  set illegal 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] lx ly ux uy
    if {$lx < [$core xMin] || $ly < [$core yMin] || $ux > [$core xMax] || $uy > [$core yMax]
        || $lx % $grid || $ly % $grid || ![$inst isFixed]} {
      incr illegal
    }
    foreach other $boxes {
      lassign $other olx oly oux ouy
      if {$lx < $oux && $olx < $ux && $ly < $ouy && $oly < $uy} { incr illegal }
    }
    lappend boxes [list $lx $ly $ux $uy]
  }
  puts $summary "macros_illegal $illegal"

  close $summary
}

# Timing on extracted wires, one SPEF for each corner
# The kit has one set of extraction rules, so the corners' files differ
# only in name. Extraction drops the router's patches, so the database is
# written before this is called.
proc routed_timing {stage} {
  set flow_dir $::env(FLOW_DIR)
  set reports $flow_dir/reports
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  foreach corner {slow fast} {
    write_spef $flow_dir/${stage}_$corner.spef
    read_spef -corner $corner $flow_dir/${stage}_$corner.spef
  }
  set summary [open $reports/${stage}_timing.txt w]
  puts $summary "setup_wns [format %.2f [worst_slack -max]]"
  puts $summary "setup_tns [format %.2f [total_negative_slack -max]]"
  puts $summary "hold_wns [format %.2f [worst_slack -min]]"
  puts $summary "hold_tns [format %.2f [total_negative_slack -min]]"
  with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  puts $summary "limit_violations [regexp -all {VIOLATED} $limits]"
  close $summary
  report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.txt
  report_check_types -max_delay -min_delay -recovery -removal -violators -format end > $reports/${stage}_violators.txt
  check_setup -verbose > $reports/${stage}_check_setup.txt

  # An input port that nothing reads has no timing arc out and is listed as
  # an unconstrained endpoint. Those are counted apart, as unread inputs.
  set text [open $reports/${stage}_check_setup.txt]
  set listing ""
  set endpoints 0
  set unread 0
  while {[gets $text line] >= 0} {
    if {[regexp {^Warning: There (are|is) \d+ (.*)\.$} $line -> verb listing]} continue
    if {$listing ne "unconstrained endpoints" && $listing ne "unconstrained endpoint"} continue
    set name [string trim $line]
    set port [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $port] && [get_property $port direction] eq "input"} {
      incr unread
    } else {
      incr endpoints
    }
  }
  close $text
  set summary [open $reports/${stage}_timing.txt a]
  puts $summary "unconstrained_endpoints $endpoints"
  puts $summary "unread_inputs $unread"
  close $summary
  report_design_area > $reports/${stage}_area.txt
}
