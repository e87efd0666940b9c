# Clock trees for core_clk and fab_clk, then repair at both corners
source flow/libraries.tcl
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
read_db $flow_dir/6_placed.odb
read_sdc constraints/kohuhu_sd.sdc
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# register file clock pins off the tree
# The tree builder would put all 48 register file clock pins on a macro
# tree of their own and balance it against the registers only coarsely, so
# they are taken off before the tree is built and hung on the register
# tree afterwards.
set register_file_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set term [$inst findITerm $pin]
    if {[$term getNet] eq "NULL"} continue
    lappend register_file_pins $term [[$term getNet] getName]
    $term disconnect
  }
}
puts "cts: [expr {[llength $register_file_pins] / 2}] register file clock pins taken off the tree"

# trees
# LVT buffers only, whole sizes. The layout tool's own limits on skew and
# slew come from its hooks (LAYOUT_HOOKS): unbounded, its builder trades
# skew for slack, which signoff's port skew limit (30 ps) would not allow at
# the registers on port paths.
source $::env(LAYOUT_HOOKS)
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L {*}[tree_limits]
report_cts -out_file $reports/cts_tree.txt

# register file clock pins onto the tree
# Each register file gets a buffer of its own at its clock pins, fed from
# the nearest net that drives the register leaves' buffers and that reaches
# the clock port ungated. The macro then sees about the latency of the
# registers around it. Its two clock pins load 25 fF each, which a shared
# leaf cannot take.
proc ungated_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach term [$net getBTerms] { return [$term getName] }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} { return "" }
    if {![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}
proc drives_registers {inst} {
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    foreach load [[$term getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "CLK"} { return 1 }
    }
  }
  return 0
}
proc feeders {} {
  set block [ord::get_db_block]
  set found {}
  foreach net [$block getNets] {
    set driver ""
    set leaves 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      } elseif {[regexp {^BUF} [[[$term getInst] getMaster] getName]] && [drives_registers [$term getInst]]} {
        incr leaves
      }
    }
    if {$driver eq "" || $leaves == 0} continue
    if {![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    set root [ungated_root $net]
    if {$root eq ""} continue
    lassign [[$driver getInst] getLocation] x y
    dict lappend found $root [list [microns $x] [microns $y] $net]
  }
  return $found
}
set feeders [feeders]

set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
array set macro_pins {}
foreach {term root} $register_file_pins {
  lappend macro_pins([[$term getInst] getName]) $term $root
}
set index 0
set register_file_buffers {}
foreach name [lsort [array names macro_pins]] {
  lassign $macro_pins($name) term root
  if {![dict exists $feeders $root]} {
    error "cts: no ungated feeder of $root for $name"
  }
  set box [$term getBBox]
  set px [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set py [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set best ""
  foreach feeder [dict get $feeders $root] {
    lassign $feeder x y net
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_regfile_$index]
  set net [odb::dbNet_create $block clknet_regfile_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $best 1]
  [$buffer findITerm Y] connect $net
  foreach {pin pin_root} $macro_pins($name) { $pin connect $net }
  $buffer setLocation [expr {round($px * [$block getDbUnitsPerMicron])}] [expr {round($py * [$block getDbUnitsPerMicron])}]
  $buffer setPlacementStatus PLACED
  lappend register_file_buffers $buffer $root $name
  puts [format "cts: %s on clkbuf_regfile_%d, fed from %s %.1f um away" $name $index \
    [[lindex $best 1] getName] [lindex $best 0]]
  incr index
}
detailed_placement

# timing with the tree
source flow/timing_setup.tcl
estimate_parasitics -placement

# register file balance
# The nearest feeder can sit a level too high or too low in the tree. Each
# register file buffer moves to the feeder within 60 um whose arrival, plus
# the buffer's own stage as it stands, comes nearest the registers' mean
# arrival at the slow corner.
proc arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  set at [string first "(core_clk ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + 15}] end] %f:%f early late] != 2} {
    error "cts: no rising arrival of core_clk at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}
proc output_pin {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    }
  }
}
proc balance_register_files {buffers} {
  set sample {}
  set count 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[regexp {^(ICG|fakeregfile)} [get_property [get_property [$pin instance] liberty_cell] name]]} continue
    if {[incr count] % 20 == 0} { lappend sample [arrival $pin] }
  }
  set target [expr {[tcl::mathop::+ {*}$sample] / [llength $sample]}]
  puts [format "cts: register mean arrival %.1f ps at the slow corner, from %d registers" $target [llength $sample]]
  set feeders [feeders]
  foreach {buffer root name} $buffers {
    set feeder [[$buffer findITerm A] getNet]
    set macro_pin [get_pins "$name/rclk"]
    set stage [expr {[arrival $macro_pin] - [arrival [output_pin $feeder]]}]
    lassign [$buffer getLocation] bx by
    set bx [microns $bx]
    set by [microns $by]
    set best ""
    foreach candidate [dict get $feeders $root] {
      lassign $candidate x y net
      if {abs($x - $bx) + abs($y - $by) > 60} continue
      set error [expr {abs([arrival [output_pin $net]] + $stage - $target)}]
      if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $net] }
    }
    if {$best ne "" && [lindex $best 1] ne $feeder} {
      unset_dont_touch [$buffer getName]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [lindex $best 1]
    }
    set_dont_touch [$buffer getName]
    puts [format "cts: %s fed from %s, %.1f ps off the mean" [$buffer getName] [[[$buffer findITerm A] getNet] getName] \
      [expr {$best eq "" ? [arrival $macro_pin] - $target : [lindex $best 0]}]]
  }
}

# Twice, since a new feeder changes the buffer's own stage a little.
foreach round {1 2} {
  balance_register_files $register_file_buffers
  estimate_parasitics -placement
}
report_worst_slack -max > $reports/cts_slack_before.txt
report_tns -max >> $reports/cts_slack_before.txt
report_worst_slack -min >> $reports/cts_slack_before.txt
report_tns -min >> $reports/cts_slack_before.txt

# repair
# Setup is repaired at the slow corner and hold at the fast one. The hold
# margin leaves room for the routed wires, which add early delay unevenly.
# Setup repair resizes and moves the tree's buffers, so the register files
# are balanced again before hold is repaired on the final clocks.
repair_design
repair_timing -setup
detailed_placement
estimate_parasitics -placement
balance_register_files $register_file_buffers
estimate_parasitics -placement
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# reports
estimate_parasitics -placement
report_worst_slack -max > $reports/cts_slack.txt
report_wns -max >> $reports/cts_slack.txt
report_tns -max >> $reports/cts_slack.txt
report_worst_slack -min >> $reports/cts_slack.txt
report_tns -min >> $reports/cts_slack.txt
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/cts_hold.txt
report_clock_skew > $reports/cts_skew.txt
report_design_area > $reports/cts_area.txt

write_db $flow_dir/7_cts.odb
