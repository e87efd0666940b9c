# Timing ECO on the routed database
source flow/libraries.tcl
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
read_db $flow_dir/9_route.odb
source flow/timing_setup.tcl
source flow/route_checks.tcl
set_thread_count 8

# The routed stage's extraction is read back, since a new extraction here
# would drop the router's patches from the database that is written.
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/droute_$corner.spef
}
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]

# register-file inputs in LVT
# In the 1.25 GHz grade, SLVT on the last cell before a register-file input
# only shortens a path that must keep the view's 50 ps of hold, and so
# brings hold buffers back. Each such cell goes back to its LVT twin while
# its setup keeps 5 ps and the slew and load limits hold. The twins share footprint
# and pins, so no wire changes; in the repair, after which the touched nets
# are routed again, a buffer may also take a larger LVT size.
proc lvt_into_register_files {resize} {
  set block [ord::get_db_block]
  set drivers {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
      if {[[$term getMTerm] getName] in {rclk wclk}} continue
      foreach driver [[$term getNet] getITerms] {
        if {[$driver isOutputSignal]} { dict set drivers [[$driver getInst] getName] [[$driver getMTerm] getName] }
      }
    }
  }

  # LVT twin, or a larger LVT buffer where the twin misses a slew limit
  set swapped 0
  set kept 0
  dict for {name pin} $drivers {
    set master [[[$block findInst $name] getMaster] getName]
    if {![regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin]} continue
    set choices [list $twin]
    if {$resize && [regexp {^BUFx(\d+)} $master]} {
      foreach size {BUFx3 BUFx4 BUFx6f BUFx8} {
        lappend choices ${size}_ASAP7_75t_L
      }
    }
    set done 0
    foreach choice $choices {
      if {$choice ne $twin && [[ord::get_db] findMaster $choice] eq "NULL"} continue
      replace_cell $name $choice
      set output [get_pins $name/$pin]
      with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
      if {[get_property $output slack_max] >= 5 && [string first "$name/$pin " $limits] < 0} {
        set done 1
        break
      }
    }
    if {$done} {
      incr swapped
    } else {
      replace_cell $name $master
      incr kept
    }
  }
  set ::lvt_record [format "%d cells drive register-file inputs, %d taken from SLVT to LVT, %d kept in SLVT for setup or slew" \
    [dict size $drivers] $swapped $kept]
  puts "eco: $::lvt_record"
  return $swapped
}
set swapped 0
if {$::grade eq "1250"} {
  set swapped [lvt_into_register_files 0]
}

# a buffer at each port
# With the 1.25 GHz grade's setup margin, repair can rebuild a port's buffer
# into the logic behind it, so a port that meets logic gets a new buffer.
proc bare_ports {} {
  set block [ord::get_db_block]
  set bare {}
  foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach pin [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$pin getInst] getMaster] getName]]} {
        lappend bare [$term getName]
        break
      }
    }
  }
  return $bare
}
set bare [expr {$::grade eq "1250" ? [bare_ports] : {}}]
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
set limit_misses [regexp -all {VIOLATED} $limits]
set record [open $reports/eco.txt w]
if {$::grade eq "1250"} {
  puts $record "register-file inputs: $::lvt_record"
}
puts $record [format "before: setup %.2f ps, hold %.2f ps, %d slew or load misses" $setup_before $hold_before $limit_misses]

if {$setup_before >= 0 && $hold_before >= $hold_margin && $limit_misses == 0 && $swapped == 0 && [llength $bare] == 0} {
  puts $record "nothing to repair; the routed database is kept"
  close $record
  write_db $flow_dir/10_eco.odb
  write_def $flow_dir/eco.def
  foreach corner {slow fast} {
    file copy -force $flow_dir/droute_$corner.spef $flow_dir/eco_$corner.spef
  }
  foreach report {timing checks check_setup area setup hold limits violators} {
    file copy -force $reports/droute_$report.txt $reports/eco_$report.txt
  }
} else {
  # state before the repair
  set block [ord::get_db_block]
  proc net_pins {net} {
    lsort [concat [lmap term [$net getITerms] { list [[$term getInst] getName] [[$term getMTerm] getName] }] \
      [lmap term [$net getBTerms] { $term getName }]]
  }
  array set pins_before {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins_before([$net getName]) [net_pins $net]
  }
  array set place_before {}
  foreach inst [$block getInsts] {
    set place_before([$inst getName]) [concat [$inst getLocation] [[$inst getMaster] getName]]
  }

  # repair
  # Fill gives way to the new cells and is laid again before the route.
  set fill_cells {}
  foreach vt {L SL R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
  }
  remove_fillers
  global_route -start_incremental
  foreach port $bare {
    set buffer [insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_L -buffer_name port_buffer -net_name port_buffer]
    puts "eco: port $port buffered by $buffer"
  }
  if {[llength $bare] > 0} {
    puts $record "ports given a buffer: [join $bare {, }]"
  }
  # Hold repair also sizes cells down, which can bring back a slew miss on the
  # heavy register file mask nets, so the limits are repaired once more last.
  repair_design
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
  repair_design
  if {$::grade eq "1250"} {
    lvt_into_register_files 1
    puts $record "register-file inputs after the repair: $::lvt_record"
  }
  detailed_placement
  filler_placement $fill_cells
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect

  # wires of touched nets
  # A net whose pins changed, or whose cells moved or were resized, loses its
  # wires and is routed again from new guides.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists place_before($name)]
        && $place_before($name) eq [concat [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} { dict set touched [[$term getNet] getName] 1 }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} { dict set touched $name 1 }
  }
  set destroyed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts $record "touched nets [dict size $touched], wires taken up $destroyed"
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

  # route
  detailed_route -output_drc $reports/eco_drc_route.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

  route_checks eco
  write_db $flow_dir/10_eco.odb
  write_def $flow_dir/eco.def
  routed_timing eco
  with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
  puts $record [format "after: setup %.2f ps, hold %.2f ps, %d slew or load misses" [worst_slack -max] [worst_slack -min] \
    [regexp -all {VIOLATED} $limits]]
  close $record
}
