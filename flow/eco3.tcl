# Release 1.3: the core reset crossing fixed as a metal-only ECO on the
# routed 1.2 database
# Two spare flops on fab_clk follow the core reset's synchronizer, and the
# snapshot's clock gate is held off during the core reset by a spare NOR2.
# The spares are chosen here by query. No cell is placed, moved, sized or
# removed; only pins change nets, and the changed nets are routed again.
# With ECO3_PLAN_ONLY set the script stops after writing the plan.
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
set units [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::units} }
proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {first second} {
  lassign [centre $first] x1 y1
  lassign [centre $second] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}
proc find_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco3: no cell $name" }
  return $inst
}
proc pin_net {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} { error "eco3: [$inst getName] has no pin $pin" }
  return [$term getNet]
}
proc net_name {net} { expr {$net eq "NULL" ? "(open)" : [$net getName]} }
proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}
proc driver_master {net} {
  set term [driver $net]
  expr {$term eq "NULL" ? "" : [[[$term getInst] getMaster] getName]}
}
proc tied_low {net} {
  expr {$net ne "NULL" && [string match TIELO* [driver_master $net]]}
}

set plan [open $reports/eco3_plan.txt w]

# catch pair and its readers
set catch [find_cell {u_regs.u_sync_core_reset.q$_DFF_PN0_}]
set catch_out [pin_net $catch QN]
set leaf [pin_net $catch CLK]
set readers {}
foreach term [$catch_out getITerms] {
  if {[$term isOutputSignal]} continue
  lappend readers [[$term getInst] getName] [[$term getMTerm] getName]
}
puts $plan "catch [$catch getName] at [centre $catch], output [$catch_out getName], [expr {[llength $readers] / 2}] readers:"
foreach {name pin} $readers { puts $plan "  $name/$pin" }

# clock path of the leaf from the port
# Only buffers and inverters may stand between the port and the leaf, so
# that the leaf runs through a core reset without register writes.
set path {}
set net $leaf
while {[set term [driver $net]] ne "NULL"} {
  set inst [$term getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
    error "eco3: [$leaf getName] is below $master [$inst getName], not a free-running leaf"
  }
  set sinks [expr {[llength [$net getITerms]] - 1}]
  set path [linsert $path 0 "[$inst getName] ($master, [format {%.1f %.1f} {*}[centre $inst]], $sinks sinks)"]
  set net NULL
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set net [$input getNet] }
  }
  if {$net eq "NULL"} { error "eco3: [$inst getName] has no input" }
}
if {[llength [$net getBTerms]] != 1 || [[lindex [$net getBTerms] 0] getName] ne "fab_clk"} {
  error "eco3: [$leaf getName] does not trace to the port fab_clk"
}
puts $plan "clock path of [$leaf getName]: fab_clk -> [join $path { -> }]"

# free spare cells
# A free spare has every input on its cluster's tie-low net and no output net.
proc free_spares {pattern inputs output} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match $pattern [[$inst getMaster] getName]]} continue
    set free [expr {[pin_net $inst $output] eq "NULL"}]
    foreach pin $inputs { if {![tied_low [pin_net $inst $pin]]} { set free 0 } }
    if {$free} { lappend found $inst }
  }
  return $found
}
proc nearest {cells target count} {
  set ranked [lsort -real -index 1 [lmap inst $cells { list $inst [distance $inst $target] }]]
  if {[llength $ranked] < $count} { error "eco3: only [llength $ranked] free spares of the type" }
  lmap entry [lrange $ranked 0 [expr {$count - 1}]] { lindex $entry 0 }
}

# the two flops after the catch
# Both take the inverted output, so the readers see the catch's polarity.
lassign [nearest [free_spares SDFHx1* {D SE SI} QN] $catch 2] first second
foreach inst [list $first $second] {
  puts $plan [format "spare flop %s at %.2f %.2f, %.1f um from the catch, clock from %s" [$inst getName] \
    {*}[centre $inst] [distance $inst $catch] [net_name [pin_net $inst CLK]]]
}
set left_leaves [lsort -unique [list [net_name [pin_net $first CLK]] [net_name [pin_net $second CLK]]]]

set moves [list \
  [$first getName] CLK [$leaf getName] \
  [$second getName] CLK [$leaf getName] \
  [$first getName] D [$catch_out getName] \
  [$first getName] QN eco3_core_open \
  [$second getName] D eco3_core_open \
  [$second getName] QN eco3_core_reset]
foreach {name pin} $readers { lappend moves $name $pin eco3_core_reset }

# snapshot clock gate
# Its enable is A1 A2 + B of one AO21: A1 the inverted acknowledge, A2 the
# synchronized request and B the core's reset. The request moves to a spare
# NOR2 that also takes the reset, and B is tied low, so the enable becomes
# request and not acknowledge and not reset.
set gate [find_cell u_regs.u_core.u_gate_snapshot.u_cell]
set enable [driver [pin_net $gate ENA]]
if {$enable eq "NULL" || ![string match AO21x* [[[$enable getInst] getMaster] getName]]} {
  error "eco3: the snapshot gate's enable is not driven by an AO21"
}
set enable_cell [$enable getInst]
proc source_flop {net} {
  set inverters 0
  while {[set term [driver $net]] ne "NULL"} {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} { return [list [$inst getName] $inverters] }
    if {[string match INV* $master]} { incr inverters }
    set net [pin_net $inst A]
  }
  return {}
}
# each term traced back through buffers and inverters to its flop, with the
# number of inverters on the way
set acknowledge [source_flop [pin_net $enable_cell A1]]
set request_net [pin_net $enable_cell A2]
set request [source_flop $request_net]
set reset_net [pin_net $enable_cell B]
set reset [source_flop $reset_net]
puts $plan "snapshot gate [$gate getName], enable [$enable_cell getName] ([[$enable_cell getMaster] getName]):"
puts $plan "  A1 [net_name [pin_net $enable_cell A1]] from $acknowledge"
puts $plan "  A2 [net_name $request_net] from $request"
puts $plan "  B [net_name $reset_net] from $reset"
# The flops have inverted outputs alone, so the acknowledge comes through
# no inverter, the request and the reset through one (or three).
if {$acknowledge ne [list {u_regs.u_core.snapshot_ack$_DFF_P_} 0]
    || [lindex $request 0] ne {u_regs.u_sync_snapshot_request.q$_DFF_PN0_} || [lindex $request 1] % 2 != 1
    || [lindex $reset 0] ne {u_core_reset.rst$_DFF_P_} || [lindex $reset 1] % 2 != 1} {
  error "eco3: the snapshot gate's enable does not have the expected terms"
}

# The request flop's own inverted output is the NOR2's first input.
set request_flop [find_cell [lindex $request 0]]
set request_low [pin_net $request_flop QN]
set nor [lindex [nearest [free_spares NOR2x1* {A B} Y] $enable_cell 1] 0]
set nor_low [pin_net $nor A]
puts $plan [format "spare NOR2 %s at %.2f %.2f, %.1f um from the enable" [$nor getName] {*}[centre $nor] \
  [distance $nor $enable_cell]]
lappend moves \
  [$nor getName] A [$request_low getName] \
  [$nor getName] B [$reset_net getName] \
  [$nor getName] Y eco3_snapshot_take \
  [$enable_cell getName] A2 eco3_snapshot_take \
  [$enable_cell getName] B [$nor_low getName]

puts $plan "moves:"
foreach {name pin net} $moves { puts $plan "  $name/$pin -> $net" }
puts $plan "clock leaves that lose sinks: [join $left_leaves {, }]"
close $plan
if {[info exists ::env(ECO3_PLAN_ONLY)]} { exit }

# timing of the 1.2 layout
foreach corner {slow fast} {
  read_spef -corner $corner $start_dir/final_$corner.spef
}

# sinks of the changed leaves, and the fix's own paths
proc sink_timing {file leaves extra} {
  set report [open $file w]
  puts $report [format "%-52s %-28s %9s %9s %9s %9s" sink leaf "setup in" "hold in" "setup out" "hold out"]
  set names {}
  foreach leaf $leaves {
    set net [[ord::get_db_block] findNet $leaf]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      lappend names [list [[$term getInst] getName] $leaf]
    }
  }
  foreach name $extra { lappend names [list $name extra] }
  foreach entry $names {
    lassign $entry name leaf
    set cell [get_cells [string map {[ \\[ ] \\]} $name]]
    set inputs {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ni {CLK rclk wclk}} { lappend inputs $pin }
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set row {}
    foreach {pins kind} [list $inputs max $inputs min $outputs max $outputs min] {
      set worst ""
      foreach pin $pins {
        set slack [get_property $pin slack_$kind]
        if {[string is double -strict $slack] && abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} {
          set worst $slack
        }
      }
      lappend row [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
    }
    puts $report [format "%-52s %-28s %9s %9s %9s %9s" $name $leaf {*}$row]
  }
  close $report
}
set timed_leaves [concat [list [$leaf getName]] $left_leaves]
set timed_cells [list [$catch getName] [$first getName] [$second getName] [$enable_cell getName] [$gate getName]]
set record [open $reports/eco3.txt w]
puts $record [format "before: setup %.2f ps, hold %.2f ps" [worst_slack -max] [worst_slack -min]]
sink_timing $reports/eco3_sinks_before.txt $timed_leaves $timed_cells

# state before the change, fill and taps included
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
  set place_before([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
global_route -start_incremental

# rewiring
set made 0
foreach {name pin net_name} $moves {
  set inst [find_cell $name]
  set term [$inst findITerm $pin]
  $inst setDoNotTouch 0
  if {[$term getNet] ne "NULL"} { $term disconnect }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    incr made
  }
  $term connect $net
}
puts $record "rewired pins: [expr {[llength $moves] / 3}], new nets: $made"

# base layers
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {![info exists place_before($name)]} {
    lappend changed "$name added"
  } elseif {$place_before($name) ne $now} {
    lappend changed "$name from {$place_before($name)} to {$now}"
  }
}
if {[llength $changed] || [llength [$block getInsts]] != [array size place_before]} {
  error "eco3: the base layers changed: [join [lrange $changed 0 9] {; }]"
}

# wires of the changed nets
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} { lappend touched $net }
}
set destroyed 0
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts $record "changed nets [llength $touched], wires taken up $destroyed:"
foreach net $touched { puts $record "  [$net getName]" }
global_route -end_incremental -congestion_report_file $reports/eco3_congestion.rpt

# route
detailed_route -output_drc $reports/eco3_drc_route.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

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
sink_timing $reports/eco3_sinks_after.txt $timed_leaves $timed_cells

# the fix's own paths, at SS for setup and FF for hold
foreach {from to} [list $catch $first $first $second] {
  foreach {kind corner} {max slow min fast} {
    report_checks -path_delay $kind -corner $corner -from [get_cells [$from getName]] -to [get_cells [$to getName]] \
      -format full_clock_expanded -digits 1 >> $reports/eco3_paths.txt
  }
}
report_checks -path_delay max -corner slow -through [get_nets eco3_snapshot_take] -format full_clock_expanded \
  -digits 1 >> $reports/eco3_paths.txt
report_checks -path_delay min -corner fast -through [get_nets eco3_snapshot_take] -format full_clock_expanded \
  -digits 1 >> $reports/eco3_paths.txt

# routed length of the fix's nets
puts $record "routed length of the changed nets:"
foreach net $touched {
  set wire [$net getWire]
  puts $record [format "  %s %.1f um" [$net getName] [expr {$wire eq "NULL" ? 0.0 : [microns [$wire getLength]]}]]
}
close $record
