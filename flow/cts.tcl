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

# scan chains along the tree
# The chains were stitched by location before the tree, so a link often
# joins two leaves far apart in the tree, and its hold check then sees the
# skew and derated delay of both branches. They are stitched again here in
# the order of the tree's leaves: consecutive flops share a leaf net where
# they can, the leaves are taken depth first, and the branches below each
# tree cell in order of falling arrival at the fast corner, so that a link
# between leaves mostly runs from a later clock to an earlier one. Each
# domain keeps its ports and its number of chains.
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}
proc clock_input {inst} {
  foreach pin {CLK A} {
    set term [$inst findITerm $pin]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} { return [$term getNet] }
  }
  return ""
}
proc clock_port {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach term [$net getBTerms] { return [$term getName] }
    set term [net_driver $net]
    if {$term eq ""} { return "" }
    set net [clock_input [$term getInst]]
    if {$net eq ""} { return "" }
  }
  return ""
}
# Spare flops stay out of the chains, with their shift enable tied low.
proc is_scan_flop {inst} {
  expr {[regexp {^SDF[HL]} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}
}
proc fast_arrival {net} {
  set term [net_driver $net]
  if {$term eq ""} { return 0.0 }
  set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
  with_output_to_variable text { report_arrival -scene fast -digits 3 $pin }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no rising arrival at the fast corner at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}
proc location {inst} {
  lassign [$inst getLocation] x y
  list [microns $x] [microns $y]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# present chains: the net at each head, the pin that takes each tail, and
# the link lengths
set scan_ports [llength [lsearch -all -regexp [lmap term [$block getBTerms] { $term getName }] {^scan_in\[}]]
set old_length 0.0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set net [[$inst findITerm SI] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set term [net_driver $net]
    if {$term eq ""} break
    if {[is_scan_flop [$term getInst]]} {
      set old_length [expr {$old_length + [distance [location $inst] [location [$term getInst]]]}]
      break
    }
    set net [[[$term getInst] findITerm A] getNet]
  }
}
array set chain_domain {}
array set head_net {}
array set tail_pin {}
for {set index 0} {$index < $scan_ports} {incr index} {
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  set head ""
  for {set depth 0} {$depth < 16 && $head eq ""} {incr depth} {
    set next ""
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      if {[is_scan_flop [$term getInst]] && [[$term getMTerm] getName] eq "SI"} {
        set head [$term getInst]
      } elseif {[regexp {^(BUF|INV)} [[[$term getInst] getMaster] getName]]} {
        set next [[[$term getInst] findITerm Y] getNet]
      }
    }
    if {$head eq ""} {
      if {$next eq ""} { error "cts: scan_in\[$index\] reaches no scan flop" }
      set net $next
    }
  }
  if {$head eq ""} { error "cts: scan_in\[$index\] reaches no scan flop" }
  regexp {^SDF([HL])} [[$head getMaster] getName] -> edge
  set chain_domain($index) "[clock_port [[$head findITerm CLK] getNet]] $edge"
  set head_net($index) [$net getName]

  # Setup repair may have put inverters between the last flop and the port's
  # buffer, and may have hung the port on an inverter of the logic. The new
  # last flop drives the string from the cell nearest the old flop that still
  # serves the port alone, so no logic moves with it. The chain's parity can
  # change, and the scan checks trace it from the netlist.
  set net [[$block findBTerm scan_out\[$index\]] getNet]
  set tail ""
  for {set depth 0} {$depth < 16 && $tail eq ""} {incr depth} {
    set term [net_driver $net]
    if {$term eq "" || ![regexp {^(BUF|INV)} [[[$term getInst] getMaster] getName]]} {
      error "cts: scan_out\[$index\] is not driven through buffers or inverters from a scan flop"
    }
    set input [[$term getInst] findITerm A]
    set source [net_driver [$input getNet]]
    set shared [expr {[llength [[$input getNet] getITerms]] + [llength [[$input getNet] getBTerms]] > 2}]
    if {$source ne "" && ([is_scan_flop [$source getInst]] || $shared)} {
      set tail $input
    } else {
      set net [$input getNet]
    }
  }
  if {$tail eq ""} { error "cts: scan_out\[$index\] reaches no scan flop" }
  set tail_pin($index) $tail
}

# leaves and their branches
set leaves {}
set stale {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  regexp {^SDF([HL])} [[$inst getMaster] getName] -> edge
  set leaf [[$inst findITerm CLK] getNet]
  set domain "[clock_port $leaf] $edge"
  dict lappend leaves [$leaf getName] [list $domain $inst]
  set si [$inst findITerm SI]
  if {[$si getNet] ne "NULL"} {
    lappend stale [[$si getNet] getName]
    $si disconnect
  }
}
array set children {}
array set leaf_arrival {}
array set roots {}
foreach name [dict keys $leaves] {
  set net [$block findNet $name]
  set leaf_arrival($name) [fast_arrival $net]
  for {set depth 0} {$depth < 40} {incr depth} {
    set term [net_driver $net]
    if {$term eq ""} {
      set roots([$net getName]) 1
      break
    }
    set parent [clock_input [$term getInst]]
    if {$parent eq ""} { error "cts: clock net [$net getName] has no input behind it" }
    set known [info exists children([$parent getName])]
    if {$known && [lsearch -exact $children([$parent getName]) [$net getName]] >= 0} break
    lappend children([$parent getName]) [$net getName]
    set net $parent
  }
}

# mean arrival below each net, weighted by flops
proc weight {name} {
  global leaves leaf_arrival children subtree
  if {[info exists subtree($name)]} { return $subtree($name) }
  set sum 0.0
  set count 0
  if {[dict exists $leaves $name]} {
    set count [llength [dict get $leaves $name]]
    set sum [expr {$count * $leaf_arrival($name)}]
  }
  if {[info exists children($name)]} {
    foreach child $children($name) {
      lassign [weight $child] child_sum child_count
      set sum [expr {$sum + $child_sum}]
      incr count $child_count
    }
  }
  set subtree($name) [list $sum $count]
}
proc leaf_order {name} {
  global leaves children
  set order {}
  if {[dict exists $leaves $name]} { lappend order $name }
  if {[info exists children($name)]} {
    set ranked {}
    foreach child $children($name) {
      lassign [weight $child] sum count
      lappend ranked [list $child [expr {$count > 0 ? $sum / $count : 0.0}]]
    }
    foreach child [lsort -real -decreasing -index 1 $ranked] {
      lappend order {*}[leaf_order [lindex $child 0]]
    }
  }
  return $order
}

# flops of each domain in tree order
# Within a leaf the flops follow the nearest neighbour from the last one,
# which keeps the links short.
set sequences {}
set position {0 0}
foreach root [lsort [array names roots]] {
  foreach leaf [leaf_order $root] {
    set members {}
    foreach member [dict get $leaves $leaf] {
      lassign $member domain inst
      dict lappend members $domain $inst
    }
    dict for {domain insts} $members {
      set pool [lmap inst $insts { list $inst [location $inst] }]
      while {[llength $pool] > 0} {
        set best 0
        set best_distance ""
        for {set at 0} {$at < [llength $pool]} {incr at} {
          set gap [distance $position [lindex $pool $at 1]]
          if {$best_distance eq "" || $gap < $best_distance} {
            set best $at
            set best_distance $gap
          }
        }
        lassign [lindex $pool $best] inst position
        dict lappend sequences $domain [list $inst $leaf $position]
        set pool [lreplace $pool $best $best]
      }
    }
  }
}

# chains and ports
# Each domain's flops are cut into as many chains of equal count as it had,
# and the chains take the domain's ports in order of their heads from west
# to east, as the ports lie along the north edge.
set new_length 0.0
set shared_leaf 0
set later_capture 0
set report [open $reports/scan_chains.txt w]
array set chain_text {}
dict for {domain sequence} $sequences {
  set indices {}
  foreach index [lsort -integer [array names chain_domain]] {
    if {$chain_domain($index) eq $domain} { lappend indices $index }
  }
  set share [llength $indices]
  if {$share == 0} { error "cts: no scan port for domain $domain" }
  set count [llength $sequence]
  set chains {}
  for {set part 0} {$part < $share} {incr part} {
    lappend chains [lrange $sequence [expr {$part * $count / $share}] [expr {($part + 1) * $count / $share - 1}]]
  }
  set by_port [lsort -real -index 1 [lmap index $indices {
    set box [[$block findBTerm scan_in\[$index\]] getBBox]
    list $index [microns [$box xMin]]
  }]]
  set by_head [lsort -real -index 1 [lmap chain $chains { list $chain [lindex $chain 0 2 0] }]]
  foreach port $by_port head $by_head {
    set index [lindex $port 0]
    set chain [lindex $head 0]
    set previous [$block findNet $head_net($index)]
    set last ""
    set leaf_count 0
    set chain_length 0.0
    foreach link $chain {
      lassign $link inst leaf place
      [$inst findITerm SI] connect $previous
      if {$last ne ""} {
        lassign $last last_leaf last_place
        set gap [distance $place $last_place]
        set chain_length [expr {$chain_length + $gap}]
        if {$leaf eq $last_leaf} {
          incr shared_leaf
        } else {
          incr leaf_count
          if {$leaf_arrival($leaf) > $leaf_arrival($last_leaf)} { incr later_capture }
        }
      } else {
        incr leaf_count
      }
      set shift [[$inst findITerm QN] getNet]
      if {$shift eq "NULL"} {
        set shift [odb::dbNet_create $block "[$inst getName]_shift"]
        [$inst findITerm QN] connect $shift
      }
      set previous $shift
      set last [list $leaf $place]
    }
    $tail_pin($index) disconnect
    $tail_pin($index) connect $previous
    set new_length [expr {$new_length + $chain_length}]
    set chain_text($index) [format "chain %2d  %-12s %5d flops  %4d leaf nets, %.0f um of links" \
      $index $domain [llength $chain] $leaf_count $chain_length]
  }
}
foreach index [lsort -integer [array names chain_text]] { puts $report $chain_text($index) }
close $report
if {[array size chain_text] != $scan_ports} {
  error "cts: [array size chain_text] chains restitched for $scan_ports scan ports"
}

# buffers left without loads
proc remove_unloaded {name} {
  set net [[ord::get_db_block] findNet $name]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} return
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} return
    }
    set term [net_driver $net]
    if {$term eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$term getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} return
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}
foreach name [lsort -unique $stale] { remove_unloaded $name }
puts [format "cts: scan chains restitched along the tree, %d of %d links within a leaf, %d between leaves with a later capture clock" \
  $shared_leaf [expr {[llength [concat {*}[dict values $sequences]]] - $scan_ports}] $later_capture]
puts [format "cts: scan links %.0f um before, %.0f um after" $old_length $new_length]
estimate_parasitics -placement
report_worst_slack -max > $reports/cts_slack_before.txt
report_tns -max >> $reports/cts_slack_before.txt
report_worst_slack -min >> $reports/cts_slack_before.txt
report_tns -min >> $reports/cts_slack_before.txt

# repair
# Setup is repaired at the slow corner and hold at the fast one. Setup
# repair resizes and moves the tree's buffers, so the register files are
# balanced again before hold is repaired on the final clocks. Hold is only
# repaired where it misses: the repair would otherwise pad every end that
# meets narrowly on placement estimates, and the margin for routed wires is
# kept at global route, which times the routes themselves.
repair_design
repair_timing -setup -setup_margin $::setup_margin
detailed_placement
estimate_parasitics -placement
balance_register_files $register_file_buffers
estimate_parasitics -placement
repair_timing -hold -hold_margin 0 -hold_missed_only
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
