# Worst placed path of each stage of the engines' loop, at the slow corner
source flow/libraries.tcl
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
read_db $flow_dir/6_placed.odb
read_sdc constraints/kohuhu_sd.sdc
estimate_parasitics -placement

# stage of an endpoint
# A register of stage k's pass, or behind stage k's clock gate, is written
# at the end of stage k-1. The heap names its registers by the stage that
# reads them. Register file pins belong to the stage that drives them.
proc stage_of {pin} {
  set name [get_full_name $pin]
  set inst [get_full_name [$pin instance]]
  set port [get_name [$pin port]]
  if {[regexp {u_engine\.(u_\w+)\.(u_sram_\w+)\.u_macro$} $inst -> store role]} {
    set write [regexp {^w} $port]
    switch $role {
      u_sram_path - u_sram_resid { return [expr {$write ? "S4" : "S0"}] }
      u_sram_lo - u_sram_hi { return [expr {$write ? "" : "S1"}] }
      u_sram_l4 { return [expr {$write ? "S11" : "S8"}] }
      u_sram_l5 { return [expr {$write ? "S11" : "S9"}] }
    }
  }
  if {![string match *u_engine.* $inst]} { return "" }
  set clock [sta::find_pin $inst/CLK]
  if {$clock ne "" && [$clock net] ne ""} {
    foreach driver [get_pins -of_objects [$clock net]] {
      if {[get_property $driver direction] eq "output" \
          && [regexp {g_stage\[(\d)\]\.u_gate} [get_full_name $driver] -> stage]} {
        return S[expr {$stage - 1}]
      }
    }
  }
  if {[regexp {u_heap\.s(\d+)_} $inst -> stage]} { return S[expr {$stage - 1}] }
  if {[regexp {u_heap\..*spill} $inst]} { return S11 }
  return ""
}

with_output_to_variable ends {
  report_checks -path_delay max -path_group core_clk -group_path_count 1000000 -endpoint_path_count 1 -format end
}
array set worst {}
array set count {}
foreach line [split $ends "\n"] {
  if {![regexp {^(\S+)\s+\(\S+\)\s+\S+\s+\S+\s+(-?[\d.]+)} $line -> name slack]} continue
  set pin [sta::find_pin $name]
  if {$pin eq ""} continue
  set stage [stage_of $pin]
  if {$stage eq ""} continue
  incr count($stage)
  if {![info exists worst($stage)] || $slack < [lindex $worst($stage) 0]} {
    set worst($stage) [list $slack $name]
  }
}

set table [open $reports/stages.txt w]
puts $table [format "%-6s %9s %10s  %s" stage endpoints "slack ps" "worst endpoint"]
file delete $reports/stage_paths.txt
foreach stage {S0 S1 S2 S3 S4 S5 S6 S7 S8 S9 S10 S11} {
  if {![info exists worst($stage)]} {
    puts $table [format "%-6s %9d %10s  %s" $stage 0 - "none recognized"]
    continue
  }
  lassign $worst($stage) slack name
  puts $table [format "%-6s %9d %10.1f  %s" $stage $count($stage) $slack $name]
  with_output_to_variable path { report_checks -to [sta::find_pin $name] -path_delay max -digits 1 -fields {fanout} }
  set paths [open $reports/stage_paths.txt a]
  puts $paths "=== $stage\n$path"
  close $paths
}
close $table
