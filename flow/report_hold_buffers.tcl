# Hold buffers of one database, each with the class of path it pads
set flow_dir $::env(FLOW_DIR)
set stage $::env(HOLD_STAGE)
set reports [expr {[info exists ::env(HOLD_REPORTS)] ? $::env(HOLD_REPORTS) : "$flow_dir/reports"}]
read_db $flow_dir/$stage.odb
set block [ord::get_db_block]
interp recursionlimit {} 20000

# Hold repair names its buffers hold<N>, from a counter that each stage
# carries on from the last, so a name tells the buffer across databases.
proc is_hold {inst} { regexp {^hold[0-9]+$} [$inst getName] }

proc sequential {master} { regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName] }

proc output_nets {inst} {
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend nets [$term getNet] }
  }
  return $nets
}

# endpoints ahead of a net
# Kinds: si, d and gate at flops and clock gates, regfile at a register
# file input, port at an output. Cells without a clock pass through.
proc ends {net} {
  set id [$net getId]
  if {[info exists ::ends($id)]} {
    if {$::ends($id) eq "busy"} { error "report_hold_buffers: loop through [$net getName]" }
    return $::ends($id)
  }
  set ::ends($id) busy
  set kinds {}
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "OUTPUT"} { lappend kinds port }
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [$inst getMaster]
    set pin [[$term getMTerm] getName]
    if {[$master isBlock]} {
      lappend kinds regfile
    } elseif {[sequential $master]} {
      switch -regexp -- $pin {
        {^SI$} { lappend kinds si }
        {^D$} { lappend kinds d }
        {^(ENA|SE)$} { lappend kinds [expr {[string match ICG* [$master getName]] ? "gate" : "scan_enable"}] }
        default { lappend kinds "[$master getName]/$pin" }
      }
    } else {
      foreach next [output_nets $inst] { lappend kinds {*}[ends $next] }
    }
  }
  set ::ends($id) [lsort -unique $kinds]
}

# start points behind a net
proc starts {net} {
  set id [$net getId]
  if {[info exists ::starts($id)]} {
    if {$::starts($id) eq "busy"} { error "report_hold_buffers: loop through [$net getName]" }
    return $::starts($id)
  }
  set ::starts($id) busy
  set kinds {}
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} { lappend kinds port }
  }
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend kinds regfile
    } elseif {[sequential $master]} {
      lappend kinds [expr {[string match ICG* [$master getName]] ? "clock" : "flop"}]
    } elseif {[string match TIE* [$master getName]]} {
      lappend kinds constant
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend kinds {*}[starts [$input getNet]] }
      }
    }
  }
  set ::starts($id) [lsort -unique $kinds]
}

# classes
# A buffer whose cone reaches several kinds of endpoint takes the first
# class that fits, in the order of the branches below.
proc classify {inst} {
  set from [starts [[$inst findITerm A] getNet]]
  set to [ends [lindex [output_nets $inst] 0]]
  set shared [expr {[llength $to] > 1 ? "shared" : "alone"}]
  if {"regfile" in $to} { return [list register_file_input $shared $from $to] }
  if {"port" in $from || "port" in $to} { return [list port $shared $from $to] }
  if {$from eq "flop" && "si" in $to && [llength [lsearch -all -inline -not -regexp $to {^(si|d|gate)$}]] == 0} {
    return [list scan_link $shared $from $to]
  }
  if {[llength $to] > 0 && [llength [lsearch -all -inline -not -regexp $to {^(d|gate)$}]] == 0} {
    if {[llength $from] > 0 && [llength [lsearch -all -inline -not -regexp $from {^(flop|constant)$}]] == 0} {
      return [list flop_to_flop $shared $from $to]
    }
    if {"regfile" in $from && [llength [lsearch -all -inline -not -regexp $from {^(flop|constant|regfile)$}]] == 0} {
      return [list register_file_output $shared $from $to]
    }
  }
  error "report_hold_buffers: [$inst getName] unclassified, from {$from} to {$to}"
}

set table [open $reports/hold_buffers_$stage.tsv w]
puts $table "name\tmaster\tclass\tcone\tfrom\tto"
set count 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  lassign [classify $inst] class shared from to
  puts $table [join [list [$inst getName] [[$inst getMaster] getName] $class $shared [join $from ,] [join $to ,]] \t]
  incr count
}
close $table
puts "report_hold_buffers: $count hold buffers in $stage"
