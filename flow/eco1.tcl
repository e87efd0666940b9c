# Release 1.1: drop flag as a functional ECO on the routed 1.0 database
# Every cell of the frozen layout stays where it is. The new logic comes
# from a synthesis of the patched RTL, cut back to the registers, clock
# gates and macros that the frozen design already has (scripts/eco_cones.py).
source flow/libraries.tcl
set start $::env(ECO_START)
set start_dir [file dirname $start]
set eco_dir $::env(FLOW_DIR)
set reports $eco_dir/reports
file mkdir $reports
read_db $start
source flow/timing_setup.tcl
source flow/route_checks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# timing of the frozen layout
foreach corner {slow fast} {
  read_spef -corner $corner $start_dir/final_$corner.spef
}
set record [open $reports/eco1.txt w]
puts $record [format "before: setup %.2f ps, hold %.2f ps" [worst_slack -max] [worst_slack -min]]

# state before the change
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

# Fill gives way to the new cells and is laid again before the route.
set fill_cells {}
foreach vt {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
remove_fillers
global_route -start_incremental

# new cells
# The synthesis maps plain flops, which become their scan twins here as in
# the frozen flow. The gates are the synthesis's, at their weakest drive.
source $eco_dir/cones.tcl
proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} { error "eco1: no cell $name" }
  return $found
}
# The database keeps bus brackets in instance names escaped, as the frozen
# flow read them from the netlist, and the new registers are named alike.
proc escaped {name} { string map {[ \\[ ] \\]} $name }
set new_insts {}
foreach {name cell} $eco_registers {
  if {![regexp {^DFF([HL])QN(x[123])_ASAP7_75t_L$} $cell -> edge drive]} {
    error "eco1: new register $name is a $cell, which has no scan twin here"
  }
  set inst [odb::dbInst_create $block [master SDF${edge}${drive}_ASAP7_75t_L] [escaped $name]]
  lappend new_insts $inst
}
foreach {name cell source} $eco_gates {
  lappend new_insts [odb::dbInst_create $block [master $cell] $name]
}

# connections
# Endpoints name a frozen net (through the fixed point that drives it), a
# new net, an input port or a constant. A constant gets a tie cell of its
# own beside its load. New registers take their clock from the nearest leaf
# of the clock gate or port that clocks them in the synthesis.
set clock_pins {}
set tapped {}
set tie_count 0
foreach entry [split [string trim $eco_pins] "\n"] {
  set entry [string trim $entry]
  set args [lassign $entry inst_name pin kind]
  set inst [$block findInst $inst_name]
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} { error "eco1: $inst_name has no pin $pin" }
  switch $kind {
    frozen {
      lassign $args net_name driver driver_pin
      set driver_inst [$block findInst $driver]
      if {$driver_inst eq "NULL"} { error "eco1: fixed point $driver is not in the frozen layout" }
      set net [[$driver_inst findITerm $driver_pin] getNet]
      if {$net eq "NULL"} { error "eco1: $driver/$driver_pin drives no net" }
      if {$pin eq "CLK"} {
        lappend clock_pins $term $net
        continue
      }
      dict lappend tapped [$net getName] $term
    }
    new {
      set name [lindex $args 0]
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
      $term connect $net
    }
    port {
      set bterm [$block findBTerm [lindex $args 0]]
      if {$bterm eq "NULL"} { error "eco1: no port [lindex $args 0]" }
      if {$pin eq "CLK"} {
        lappend clock_pins $term [$bterm getNet]
        continue
      }
      $term connect [$bterm getNet]
    }
    tie {
      set cell [expr {[lindex $args 0] eq "high" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
      set tie [odb::dbInst_create $block [master $cell] eco1_tie_$tie_count]
      set net [odb::dbNet_create $block eco1_tie_net_$tie_count]
      [$tie findITerm [expr {[lindex $args 0] eq "high" ? "H" : "L"}]] connect $net
      $term connect $net
      lappend new_insts $tie
      incr tie_count
    }
    default { error "eco1: endpoint kind $kind" }
  }
}

# taps
# A frozen net that the new logic reads gets one buffer of its own beside
# its driver, which drives all the new loads, so the frozen net carries one
# small load more however many new gates read it.
set tap_count 0
dict for {name terms} $tapped {
  set net [$block findNet $name]
  set tap [odb::dbInst_create $block [master BUFx2_ASAP7_75t_L] eco1_tap_$tap_count]
  set tap_net [odb::dbNet_create $block eco1_tap_net_$tap_count]
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $tap_net
  foreach term $terms { $term connect $tap_net }
  lappend new_insts $tap
  set tap_driver($tap) $net
  incr tap_count
}
puts $record "taps: $tap_count frozen nets read through a buffer of their own"

# new output port
# The pin goes on M4 at the east edge beside dec_tuser[28]. One pitch above
# it is dec_tvalid, which stays where it is, so the new pin takes the track
# halfway between the two. It gets an output buffer, as every port has.
set m4 [[ord::get_db_tech] findLayer M4]
foreach entry [split [string trim $eco_ports] "\n"] {
  set args [lassign [string trim $entry] port kind]
  if {$kind ne "new"} { error "eco1: port $port is driven by a $kind endpoint" }
  set inner [$block findNet [lindex $args 0]]
  set net [odb::dbNet_create $block $port]
  set bterm [odb::dbBTerm_create $net $port]
  $bterm setIoType OUTPUT
  $bterm setSigType SIGNAL
  set buffer [odb::dbInst_create $block [master BUFx2_ASAP7_75t_L] eco1_output_[regsub -all {\W} $port _]]
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $net
  lappend new_insts $buffer

  set below [[lindex [[$block findBTerm dec_tuser\[28\]] getBPins] 0] getBBox]
  set above [[lindex [[$block findBTerm dec_tvalid] getBPins] 0] getBBox]
  set y_below [expr {([$below yMin] + [$below yMax]) / 2}]
  set y_above [expr {([$above yMin] + [$above yMax]) / 2}]
  set tracks [[$block findTrackGrid $m4] getGridY]
  set y [expr {($y_below + $y_above) / 2}]
  set best ""
  foreach track $tracks {
    if {$track > $y_below && $track < $y_above && ($best eq "" || abs($track - $y) < abs($best - $y))} { set best $track }
  }
  if {$best eq ""} { error "eco1: no M4 track between dec_tuser\[28\] and dec_tvalid" }
  set half_height [expr {([$below yMax] - [$below yMin]) / 2}]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $m4 [$below xMin] [expr {$best - $half_height}] [$below xMax] [expr {$best + $half_height}]
  $bpin setPlacementStatus FIRM
  puts $record [format "port %s on M4 at y %.3f um, between dec_tuser\[28\] at %.3f and dec_tvalid at %.3f" \
    $port [microns $best] [microns $y_below] [microns $y_above]]
  set port_buffer($port) $buffer
  set port_y($port) $best
}

# first places
# Each new cell starts at the mean of the pins that it connects to, the
# frozen ones fixed; a few rounds settle the chains of new gates between
# them. The output buffer starts at its pin.
proc pin_xy {term} {
  set inst [$term getInst]
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
array set is_new {}
foreach inst $new_insts { set is_new([$inst getName]) 1 }
set core [$block getCoreArea]
foreach inst $new_insts {
  $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
  $inst setPlacementStatus PLACED
}
foreach port [array names port_buffer] {
  $port_buffer($port) setLocation [expr {[$core xMax] - 2000}] $port_y($port)
}
foreach {tap net} [array get tap_driver] {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { $tap setLocation {*}[[$term getInst] getLocation] }
  }
  foreach term [$net getBTerms] {
    set box [$term getBBox]
    $tap setLocation [expr {max([$box xMin], [$core xMin])}] [expr {max([$box yMin], [$core yMin])}]
  }
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    if {[string match eco1_output_* [$inst getName]] || [info exists tap_driver($inst)]} continue
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        set other_name [[$other getInst] getName]
        if {$round == 0 && [info exists is_new($other_name)]} continue
        lassign [pin_xy $other] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    }
  }
}

# clock pins
# The sinks of each clock gate, or of the clock port for a free-running
# register, are found by walking the tree down through its buffers (not
# through gates); a new register joins the leaf net of the nearest of them.
proc tree_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set cell [[$inst getMaster] getName]
      if {[regexp {^(BUF|CKINV|INV)} $cell]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} { lappend pending [$out getNet] }
      } elseif {[regexp {^(SDF|DFF)} $cell] && [[$term getMTerm] getName] eq "CLK"} {
        lappend sinks $inst $net
      }
    }
  }
  return $sinks
}
set clock_joins {}
foreach {term root} $clock_pins {
  lassign [pin_xy $term] x y
  set best ""
  foreach {sink leaf} [tree_sinks $root] {
    lassign [pin_xy [$sink findITerm CLK]] sx sy
    set gap [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $leaf
      set best_gap $gap
      set best_sink $sink
    }
  }
  if {$best eq ""} { error "eco1: clock net [$root getName] has no register sink in the frozen tree" }
  $term connect $best
  # next to the sink that shares the leaf, so that the skew stays that of the leaf
  [$term getInst] setLocation {*}[$best_sink getLocation]
  lappend clock_joins [[$term getInst] getName] [$best getName] [microns $best_gap]
}
puts $record "clock joins: [expr {[llength $clock_joins] / 3}] new registers on leaves of their clock gates"
foreach {name leaf gap} $clock_joins { puts $record [format "  %-60s %-28s %.1f um" $name $leaf $gap] }

# scan
# A new flop goes into the chain of the nearest scan flop on its own leaf,
# just ahead of it: it takes that flop's shift input and hands its own QN
# on. The shift enable is the neighbour's. The chain's report line grows by
# one flop.
proc chain_of {inst} {
  set steps 0
  set net [[$inst findITerm SI] getNet]
  while {$steps < 100000} {
    incr steps
    foreach term [$net getBTerms] {
      if {[regexp {^scan_in\[(\d+)\]$} [$term getName] -> index]} { return $index }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} { return "" }
    set cell [[[$driver getInst] getMaster] getName]
    if {[regexp {^SDF} $cell]} {
      set net [[[$driver getInst] findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} { return "" }
  }
  return ""
}
set spliced {}
foreach {name cell} $eco_registers {
  set inst [$block findInst $name]
  set leaf [[$inst findITerm CLK] getNet]
  lassign [pin_xy [$inst findITerm CLK]] x y
  set best ""
  foreach term [$leaf getITerms] {
    set other [$term getInst]
    if {$other eq $inst || [info exists is_new([$other getName])]} continue
    if {![regexp {^SDF} [[$other getMaster] getName]]} continue
    lassign [pin_xy $term] ox oy
    set gap [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $other
      set best_gap $gap
    }
  }
  if {$best eq ""} { error "eco1: no scan flop on the leaf of $name" }
  set chain [chain_of $best]
  if {$chain eq ""} { error "eco1: [$best getName] is on no chain" }
  set shift_in [[$best findITerm SI] getNet]
  set shift_out [[$inst findITerm QN] getNet]
  if {$shift_out eq "NULL"} {
    set shift_out [odb::dbNet_create $block "[escaped $name]_shift"]
    [$inst findITerm QN] connect $shift_out
  }
  [$best findITerm SI] disconnect
  [$inst findITerm SI] connect $shift_in
  [$best findITerm SI] connect $shift_out
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  dict incr spliced $chain
  puts $record [format "scan: %s ahead of %s on chain %d" $name [$best getName] $chain]
}

# chain report
set report_in [open $start_dir/reports/scan_chains.txt]
set report_out [open $reports/scan_chains.txt w]
while {[gets $report_in line] >= 0} {
  if {[regexp {^chain\s+(\d+)\s+\S+\s+[HL]\s+(\d+) flops} $line -> index count] && [dict exists $spliced $index]} {
    set grown [expr {$count + [dict get $spliced $index]}]
    regsub {(\d+) flops} $line [format "%4d flops" $grown] line
    append line ", [dict get $spliced $index] of them added by the ECO"
  }
  puts $report_out $line
}
close $report_in
close $report_out

# legal places for the new cells only
# The frozen cells are locked while the placer legalizes the new ones.
set frozen_insts {}
foreach inst [$block getInsts] {
  if {[info exists is_new([$inst getName])] || [string match spare_* [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend frozen_insts $inst
  }
}
detailed_placement
foreach inst $frozen_insts { $inst setPlacementStatus PLACED }

# spare cells
# They take the free sites that the new logic left, and move nothing placed.
source flow/eco1_spares.tcl
check_placement -verbose

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# moved cells
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists place_before($name)]} continue
  if {[lrange $place_before($name) 0 1] ne [$inst getLocation]} { incr moved }
}
if {$moved} { error "eco1: $moved cells of the frozen layout moved" }

# The new port takes its budget from the constraints read again.
source flow/timing_setup.tcl

# repair of the new logic
# The frozen cells are not to be touched, so the resizer sees them as fixed;
# it may still buffer a frozen net whose new loads slow it. Its new buffers
# are then legalized around every cell placed before it.
set placed_before_repair {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { lappend placed_before_repair $inst }
}
foreach inst $frozen_insts { $inst setDoNotTouch 1 }
estimate_parasitics -placement
repair_design
foreach inst $frozen_insts { $inst setDoNotTouch 0 }
foreach inst $placed_before_repair { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $placed_before_repair { $inst setPlacementStatus PLACED }
filler_placement $fill_cells
global_connect

# wires of touched nets
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists place_before($name)]
      && $place_before($name) eq [concat [$inst getLocation] [[$inst getMaster] getName]]} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} continue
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
global_route -end_incremental -congestion_report_file $reports/eco1_congestion.rpt

# route
detailed_route -output_drc $reports/eco1_drc_route.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

route_checks final
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach cell [$lib getMasters] {
    if {[regexp {^(TAPCELL|DECAP|FILLER)} [$cell getName]]} { lappend physical [$cell getName] }
  }
}
write_verilog -remove_cells $physical $eco_dir/final.v
routed_timing final
puts $record [format "after: setup %.2f ps, hold %.2f ps" [worst_slack -max] [worst_slack -min]]
close $record
