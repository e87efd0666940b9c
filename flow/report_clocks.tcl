# Skew and insertion delay of each clock at its registers and register file pins
source flow/libraries.tcl
set flow_dir $::env(FLOW_DIR)
set stage $::env(CLOCK_STAGE)
read_db $flow_dir/$::env(CLOCK_DB)
source flow/timing_setup.tcl
if {[info exists ::env(CLOCK_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/$::env(CLOCK_SPEF)_$corner.spef
  }
} else {
  estimate_parasitics -placement
}

# arrivals
# Each sink's arrival is the midpoint of its early and late rising edge,
# read from report_arrival as signoff's helper does. Clock gates are left
# out: they sit ahead of their registers by design. The register files'
# clock pins are counted apart.
proc arrival {pin corner clock} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "report_clocks: no rising arrival of $clock at [get_full_name $pin] ($corner)"
  }
  expr {($early + $late) / 2}
}

set table [open $flow_dir/reports/clocks_$stage.txt w]
puts $table [format "%-9s %-6s %-15s %6s %9s %9s %9s %8s" clock corner sinks count "min ps" "mean ps" "max ps" "skew ps"]
foreach clock {core_clk fab_clk} {
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![regexp {^(ICG|fakeregfile)} [get_property [get_property [$pin instance] liberty_cell] name]]} {
      lappend registers $pin
    }
  }
  set macros {}
  foreach pin $register_file_clocks {
    if {[lsearch -exact [get_name [get_property $pin clocks]] $clock] >= 0} { lappend macros $pin }
  }
  foreach corner {slow fast} {
    set all {}
    foreach group {registers macros} {
      set times [lmap pin [set $group] { arrival $pin $corner $clock }]
      lappend all {*}$times
      if {![llength $times]} continue
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set label [expr {$group eq "macros" ? "register files" : $group}]
      puts $table [format "%-9s %-6s %-15s %6d %9.1f %9.1f %9.1f %8.1f" $clock $corner $label [llength $times] \
        $low $mean $high [expr {$high - $low}]]
    }
    if {[llength $macros]} {
      set low [tcl::mathfunc::min {*}$all]
      set high [tcl::mathfunc::max {*}$all]
      set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
      puts $table [format "%-9s %-6s %-15s %6d %9.1f %9.1f %9.1f %8.1f" $clock $corner "both" [llength $all] \
        $low $mean $high [expr {$high - $low}]]
    }
  }
}
close $table

# scan enable tree
# scan_en reaches every scan flop through a buffer tree of its own. The
# table gives its depth, size and the slowest edge at a shift enable pin.
set block [ord::get_db_block]
set level [list [[$block findBTerm scan_en] getNet]]
set depth 0
set buffers 0
set enables 0
set widest 0
while {[llength $level]} {
  set next {}
  foreach net $level {
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      incr loads
      set inst [$term getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        incr buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      } elseif {[[$term getMTerm] getName] eq "SE"} {
        incr enables
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  if {[llength $next]} { incr depth }
  set level $next
}
set slowest 0.0
foreach pin [get_pins -hierarchical */SE] {
  set slew [get_property $pin slew_max]
  if {$slew > $slowest} { set slowest $slew }
}
set table [open $flow_dir/reports/clocks_$stage.txt a]
puts $table ""
puts $table [format "scan_en: %d shift enables behind %d buffers and inverters, %d levels, largest fanout %d, slowest edge %.1f ps" \
  $enables $buffers $depth $widest $slowest]
close $table
