# Setup and hold of each class of register file pin, with the hold buffers that pad it
source flow/libraries.tcl
set flow_dir $::env(FLOW_DIR)
set reports [expr {[info exists ::env(STAGES_REPORTS)] ? $::env(STAGES_REPORTS) : "$flow_dir/reports"}]
set database [expr {[info exists ::env(STAGES_DB)] ? $::env(STAGES_DB) : "6_placed.odb"}]
file mkdir $reports
read_db $flow_dir/$database

# timing as in the stage report
if {[info exists ::env(STAGES_SPEF)]} {
  source flow/timing_setup.tcl
  foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/$::env(STAGES_SPEF)_$corner.spef
  }
} else {
  read_sdc constraints/kohuhu_sd.sdc
  estimate_parasitics -placement
}

# The stage rule is read out of the stage report instead of being copied,
# so that both reports give a pin the same stage.
set source [open flow/report_stages.tcl]
set text [read $source]
close $source
foreach name {gate_stage stage_of} {
  if {![regexp "\nproc $name .*?\n\}\n" $text body]} {
    error "report_register_file_paths: no $name in flow/report_stages.tcl"
  }
  eval $body
}

# macro pins by role and class
# A role is the wrapper's instance (u_sram_path), the same in every engine,
# and a class is the port's bus name without _in or _out (raddr).
array set pins {}
set roles {}
set classes {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![$master isBlock]} continue
    foreach macro [get_cells -hierarchical -filter "ref_name == [$master getName]"] {
      set name [get_full_name $macro]
      if {![regexp {\.(u_\w+)\.u_macro$} $name -> role]} {
        regsub {^g_engine\[\d+\]\.} $name {} role
      }
      lappend roles $role
      foreach pin [get_pins -of_objects $macro] {
        regsub {\[\d+\]$} [get_name [$pin port]] {} bus
        regsub {_(in|out)$} $bus {} class
        lappend classes $class
        lappend pins($role,$class) $pin
      }
    }
  }
}

# known names in their usual order, then any others
proc ordered {names usual} {
  set names [lsort -unique $names]
  set known [lmap name $usual { expr {$name in $names ? $name : [continue]} }]
  concat $known [lmap name $names { expr {$name in $usual ? [continue] : $name} }]
}
set roles [ordered $roles {u_sram_path u_sram_resid u_sram_lo u_sram_hi u_sram_l4 u_sram_l5}]
set classes [ordered $classes {raddr ren rclk rdata waddr wdata wen wmask wclk}]

# worst path of a search
# Returns its slack and the delay of the hold buffers on it in ps, the
# macro pin it passes and its endpoint. A hold buffer's delay is taken from
# its input to its output, without the wire after it.
proc worst_path {macro_pins args} {
  set names [lmap pin $macro_pins { get_full_name $pin }]
  set worst {}
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$end slack] * 1e12}]
    if {[llength $worst] && $slack >= [lindex $worst 0]} continue
    set padding 0.0
    set through ""
    set previous {}
    foreach point [$end points] {
      set pin [$point pin]
      set inst [get_full_name [$pin instance]]
      if {[regexp {^hold\d+$} $inst] && [lindex $previous 0] eq $inst} {
        set padding [expr {$padding + ([$point arrival] - [lindex $previous 1]) * 1e12}]
      }
      set previous [list $inst [$point arrival]]
      if {[get_full_name $pin] in $names} { set through [get_full_name $pin] }
    }
    set worst [list $slack $padding $through [get_full_name [$end pin]]]
  }
  return $worst
}

# Inputs are the endpoints of their paths and take the stage that drives
# them. Read data starts its paths, one stage after its read address.
set rows {}
set notes {}
foreach role $roles {
  foreach class $classes {
    if {![info exists pins($role,$class)]} continue
    set group $pins($role,$class)
    set first [lindex $group 0]
    if {[get_property $first is_clock]} {
      lappend rows [list $role $class [llength $group] - {} {} - ""]
      continue
    }
    if {[get_property $first direction] eq "output"} {
      set side -from
      set cone [get_fanout -from $group -only_cells]
      set stage -
      if {[info exists pins($role,raddr)]} {
        set read [lsort -unique [lmap pin $pins($role,raddr) { stage_of $pin }]]
        if {[regexp {^S(\d+)$} $read -> number]} { set stage S[expr {$number + 1}] }
      }
    } else {
      set side -to
      set cone [get_fanin -to $group -only_cells]
      set stage [join [lsort -unique [lmap pin $group { stage_of $pin }]] /]
      if {$stage eq ""} { set stage - }
      if {[string match */* $stage]} { lappend notes "$role $class: its pins fall in stages $stage" }
    }
    set setup [worst_path $group $side $group -path_delay max -scenes slow]
    set hold [worst_path $group $side $group -path_delay min -scenes fast]
    if {$side eq "-from" && [llength $setup] && [set endpoint [sta::find_pin [lindex $setup 3]]] ne ""} {
      set ends_in [stage_of $endpoint]
      if {$ends_in ne "" && $ends_in ne $stage} {
        lappend notes "$role $class: worst setup path ends in $ends_in ([lindex $setup 3]), not $stage"
      }
    }
    set padded [llength [lsearch -all -regexp [lmap cell $cone { get_full_name $cell }] {^hold\d+$}]]
    lappend rows [list $role $class [llength $group] $stage $setup $hold $padded $side]
  }
}

# table
proc ps {value} { expr {$value eq "" ? "-" : [format %.1f $value]} }
set table [open $reports/register_file_paths.txt w]
set layout "%-13s %-6s %5s %-6s %9s %8s %13s %13s %9s  %s"
puts $table [string trimright [format $layout role class pins stage "setup ps" "hold ps" "hold bufs ps" "hold bufs ps" "hold bufs" ""]]
puts $table [format $layout "" "" "" "" slow fast "hold path" "setup path" "in cone" "worst setup pin"]
foreach row $rows {
  lassign $row role class count stage setup hold cone
  puts $table [string trimright [format $layout $role $class $count $stage [ps [lindex $setup 0]] [ps [lindex $hold 0]] \
    [ps [lindex $hold 1]] [ps [lindex $setup 1]] $cone [lindex $setup 2]]]
}
puts $table ""
puts $table "Hold buffers are the instances hold<N>. The cone is the fan-in of an input class and the"
puts $table "fan-out of read data. A dash is a clock pin, a class without a timed path, or a stage"
puts $table "outside the loop."
if {[llength $notes]} {
  foreach note $notes { puts $table "Note: $note" }
} else {
  puts $table "Every class of read data agrees with stage_of at the end of its worst setup path."
}
close $table

# worst setup and hold path of each class
set paths [open $reports/register_file_worst_paths.txt w]
foreach row $rows {
  lassign $row role class count stage setup hold cone side
  foreach {check worst delay scene} [list setup $setup max slow hold $hold min fast] {
    if {![llength $worst]} continue
    with_output_to_variable path {
      report_checks $side [sta::find_pin [lindex $worst 2]] -path_delay $delay -scenes $scene -digits 1 -fields {fanout}
    }
    puts $paths "=== $role $class $check\n$path"
  }
}
close $paths
