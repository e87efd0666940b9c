# Worst path of each stage of the engines' loop and of the units around it, at the slow corner
source flow/libraries.tcl
set flow_dir $::env(FLOW_DIR)
set reports [expr {[info exists ::env(STAGES_REPORTS)] ? $::env(STAGES_REPORTS) : "$flow_dir/reports"}]
set database [expr {[info exists ::env(STAGES_DB)] ? $::env(STAGES_DB) : "6_placed.odb"}]
file mkdir $reports
read_db $flow_dir/$database

# A database with a SPEF is timed behind its clock tree. A placed one keeps
# ideal clocks and placement estimates, as releases 1.0 to 1.2 reported it.
if {[info exists ::env(STAGES_SPEF)]} {
  source flow/timing_setup.tcl
  foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/$::env(STAGES_SPEF)_$corner.spef
  }
} else {
  read_sdc constraints/kohuhu_sd.sdc
  estimate_parasitics -placement
}

# stage of the loop's clock gate behind a clock net
# Behind the clock tree a gated clock reaches its registers through buffers,
# so the walk back to the gate goes on through every cell with one input.
# Nets are remembered, since a leaf clocks many registers.
proc gate_stage {net} {
  set name [get_full_name $net]
  if {[info exists ::gate_stages($name)]} { return $::gate_stages($name) }
  set stage ""
  foreach driver [get_pins -of_objects $net] {
    if {[get_property $driver direction] ne "output"} continue
    if {[regexp {g_stage\[(\d)\]\.u_gate} [get_full_name $driver] -> gate]} {
      set stage S[expr {$gate - 1}]
      continue
    }
    set inputs [lmap pin [get_pins -of_objects [$driver instance]] {
      expr {[get_property $pin direction] eq "input" ? $pin : [continue]}
    }]
    if {[llength $inputs] == 1 && [[lindex $inputs 0] net] ne ""} {
      set stage [gate_stage [[lindex $inputs 0] net]]
    }
  }
  set ::gate_stages($name) $stage
}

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
      u_sram_lo - u_sram_hi { return [expr {$write ? "" : ($::grade eq "1250" ? "S0" : "S1")}] }
      u_sram_l4 { return [expr {$write ? "S11" : "S8"}] }
      u_sram_l5 { return [expr {$write ? "S11" : "S9"}] }
    }
  }
  if {![string match *u_engine.* $inst]} { return "" }
  set clock [sta::find_pin $inst/CLK]
  if {$clock ne "" && [$clock net] ne ""} {
    set stage [gate_stage [$clock net]]
    if {$stage ne ""} { return $stage }
  }
  if {[regexp {u_heap\.s(\d+)_} $inst -> stage]} { return S[expr {$stage - 1}] }
  if {[regexp {u_heap\..*spill} $inst]} { return S11 }
  return ""
}

# row of an endpoint outside the loop stages
# Labels stay within the stage column's six characters. The engine row holds
# what no stage claims, such as the context registers behind their own gates.
proc unit_of {name} {
  switch -regexp -- $name {
    {^g_engine\[\d+\]\.} { return engine }
    {^u_egress\.} { return egress }
    {^u_dispatch\.} { return disp }
    {^u_regs\.} { return regs }
  }
  return other
}

# Loop stages come from core_clk alone. The register bank also has its
# fabric side, so fab_clk endpoints join the unit rows, and an output port
# timed against both clocks is counted once, at its worse slack.
array set worst {}
array set count {}
array set seen {}
foreach group {core_clk fab_clk} {
  with_output_to_variable ends {
    report_checks -path_delay max -path_group $group -group_path_count 1000000 -endpoint_path_count 1 -format end
  }
  foreach line [split $ends "\n"] {
    if {![regexp {^(\S+)\s+\(\S+\)\s+\S+\s+\S+\s+(-?[\d.]+)} $line -> name slack]} continue
    set pin [sta::find_pin $name]
    set row ""
    if {$group eq "core_clk" && $pin ne ""} { set row [stage_of $pin] }
    if {$row eq ""} { set row [unit_of $name] }
    if {![info exists seen($row,$name)]} {
      set seen($row,$name) 1
      incr count($row)
    }
    if {![info exists worst($row)] || $slack < [lindex $worst($row) 0]} {
      set worst($row) [list $slack $name]
    }
  }
}

set table [open $reports/stages.txt w]
puts $table [format "%-6s %9s %10s  %s" stage endpoints "slack ps" "worst endpoint"]
file delete $reports/stage_paths.txt
foreach row {S0 S1 S2 S3 S4 S5 S6 S7 S8 S9 S10 S11 engine egress disp regs other} {
  if {![info exists worst($row)]} {
    puts $table [format "%-6s %9d %10s  %s" $row 0 - "none recognized"]
    continue
  }
  lassign $worst($row) slack name
  puts $table [format "%-6s %9d %10.1f  %s" $row $count($row) $slack $name]
  set endpoint [sta::find_pin $name]
  if {$endpoint eq ""} { set endpoint [get_ports $name] }
  with_output_to_variable path { report_checks -to $endpoint -path_delay max -digits 1 -fields {fanout} }
  set paths [open $reports/stage_paths.txt a]
  puts $paths "=== $row\n$path"
  close $paths
}
close $table
