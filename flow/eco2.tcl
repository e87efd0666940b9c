# Release 1.2: drop count fix as a metal-only ECO on the routed 1.1 database
# Spare cells of 1.1 take the new logic by rewiring alone. No cell is
# placed, moved, sized or removed; only pins change nets, and the changed
# nets are routed again.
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
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# timing of the 1.1 layout
foreach corner {slow fast} {
  read_spef -corner $corner $start_dir/final_$corner.spef
}
set record [open $reports/eco2.txt w]
puts $record [format "before: setup %.2f ps, hold %.2f ps" [worst_slack -max] [worst_slack -min]]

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
# Each entry moves one pin to a net, made if it is new, or leaves it open
# where the net is empty. The database keeps bus brackets escaped.
source $eco_dir/spares.tcl
proc escaped {name} { string map {[ \\[ ] \\]} $name }
set made 0
foreach {inst_name pin net_name} $eco2_moves {
  set inst [$block findInst [escaped $inst_name]]
  if {$inst eq "NULL"} { set inst [$block findInst $inst_name] }
  if {$inst eq "NULL"} { error "eco2: no cell $inst_name" }
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} { error "eco2: $inst_name has no pin $pin" }
  $inst setDoNotTouch 0
  if {[$term getNet] ne "NULL"} { $term disconnect }
  if {$net_name eq ""} continue
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { set net [$block findNet [escaped $net_name]] }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    incr made
  }
  $term connect $net
}
puts $record "rewired pins: [expr {[llength $eco2_moves] / 3}], new nets: $made, spares taken: [llength $eco2_used]"

# base layers
# Every cell of 1.1, fill and taps included, keeps its master, place and
# orientation, and none is added.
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
  error "eco2: the base layers changed: [join [lrange $changed 0 9] {; }]"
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
puts $record "changed nets [llength $touched], wires taken up $destroyed"
global_route -end_incremental -congestion_report_file $reports/eco2_congestion.rpt

# route
detailed_route -output_drc $reports/eco2_drc_route.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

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

# routed length of each spare's nets
# The clock and shift pins are left out: they join the tree and the chains.
puts $record "spare cells used, with the routed length of each net on a logic pin:"
foreach name $eco2_used {
  set inst [$block findInst $name]
  set lengths {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    set pin [[$term getMTerm] getName]
    if {$net eq "NULL" || [$net isSpecial] || $pin in {CLK SI SE}} continue
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [microns [$wire getLength]]}]
    lappend lengths [format "%s %s %.1f" $pin [$net getName] $length]
  }
  puts $record "  $name: [join $lengths {, }]"
}
close $record
