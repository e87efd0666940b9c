# Scan chains stitched by location after global placement
source flow/libraries.tcl
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/5_global.odb

set block [ord::get_db_block]
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# clock domains
# A flop's domain is the clock port behind its clock pin, traced back
# through clock gates and buffers, and its edge. Chains never mix them.
proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach term [$net getBTerms] { return [$term getName] }
    set term [driver $net]
    if {$term eq ""} { return "" }
    set next ""
    foreach pin {CLK A} {
      set input [[$term getInst] findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}

set domains {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])} $master -> edge]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "scan_stitch: no clock port behind [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend domains "$clock $edge" [list [microns $x] [microns $y] $inst]
}

# chains
# This order serves placement and the repairs before the clock tree. The
# tree stage stitches the chains again along its leaves, with the same
# ports and the same number of chains in each domain.
# The 32 chains are shared out over the domains by size, none over 1,200
# flops. A domain's flops are cut into strips of equal count from west to
# east, and each strip is walked as a U: down its western half from the
# north edge, where the scan ports are, and back up its eastern half.
set ports [llength [lsearch -all [lmap term [$block getBTerms] { $term getName }] scan_in*]]
set total 0
dict for {domain flops} $domains { incr total [llength $flops] }
set chains {}
set sizes [lmap domain [dict keys $domains] { list $domain [llength [dict get $domains $domain]] }]
set domain_names [lmap size [lsort -integer -decreasing -index 1 $sizes] { lindex $size 0 }]
set left $ports
foreach domain $domain_names {
  set flops [dict get $domains $domain]
  set count [llength $flops]
  set share [expr {max(int(ceil($count / 1200.0)), int(round(double($ports) * $count / $total)))}]
  set remaining_domains [expr {[llength $domain_names] - [lsearch $domain_names $domain] - 1}]
  set share [expr {max(1, min($share, $left - $remaining_domains))}]
  incr left -$share
  set flops [lsort -real -index 0 $flops]
  for {set strip 0} {$strip < $share} {incr strip} {
    set members [lrange $flops [expr {$strip * $count / $share}] [expr {($strip + 1) * $count / $share - 1}]]
    set xs [lmap flop $members { lindex $flop 0 }]
    set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set down {}
    set up {}
    foreach flop $members {
      if {[lindex $flop 0] < $middle} { lappend down $flop } else { lappend up $flop }
    }
    set order [concat [lsort -real -decreasing -index 1 $down] [lsort -real -index 1 $up]]
    lappend chains [list $middle $domain [lmap flop $order { lindex $flop 2 }]]
  }
}
if {[llength $chains] > $ports} {
  error "scan_stitch: [llength $chains] chains for $ports scan ports"
}

# ports
# Chains take the scan ports in order of their place from west to east, as
# the ports lie along the north edge. Each chain's first scan input is its
# port, each flop shifts into the next through QN, and the buffer that held
# the port's output low takes the last flop instead.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set index 0
set report [open $flow_dir/reports/scan_chains.txt w]
foreach chain [lsort -real -index 0 $chains] {
  lassign $chain middle domain flops
  set in_term [$block findBTerm scan_in\[$index\]]
  set out_term [$block findBTerm scan_out\[$index\]]
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block scan_in\[$index\]]
    $in_term connect $in_net
  }
  set previous $in_net
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set shift [[$flop findITerm QN] getNet]
    if {$shift eq "NULL"} {
      set shift [odb::dbNet_create $block "[$flop getName]_shift"]
      [$flop findITerm QN] connect $shift
    }
    set previous $shift
  }
  set out_net [$out_term getNet]
  set out_driver [driver $out_net]
  if {$out_driver ne "" && [[[$out_driver getInst] getMaster] getName] eq [$buffer_master getName]} {
    [[$out_driver getInst] findITerm A] connect $previous
  } else {
    if {$out_driver ne ""} { $out_driver disconnect }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[[lindex $flops end] getLocation]
    $buffer setPlacementStatus PLACED
  }
  puts $report [format "chain %2d  %-12s %5d flops  strip at x %.1f um" $index $domain [llength $flops] $middle]
  incr index
}
close $report

# tie cells that now drive nothing
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      incr loads [expr {[llength [[$term getNet] getITerms]] + [llength [[$term getNet] getBTerms]] - 1}]
    }
  }
  if {$loads == 0} { odb::dbInst_destroy $inst }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
puts "scan_stitch: $total flops in $index chains"

write_db $flow_dir/5_stitched.odb
