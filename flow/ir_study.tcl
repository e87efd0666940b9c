# Static IR drop of one rail for a trial grid on the routed block
# Runs in openroad, whose solver takes a power for each instance (the layout
# tool's has no such command). The routed DEF is read, its supply wiring is
# replaced by the trial grid, and the rail is fed at the feed landings only.
set platform $::env(PLATFORM_DIR)
set net_name $::env(IR_NET)
set out $::env(IR_OUT)
proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

read_lef $platform/asap7_tech_7m.lef
foreach vt {L SL R} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeregfile_128x64.lef
read_lef $platform/fakeregfile_64x64.lef
read_def $::env(IR_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# sheet and cut resistances of the kit
# Ohms per square for metals and per cut for vias. IR_IDEAL names layers
# whose resistance is taken as nearly zero, to split the drop by layer.
set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401}
# The kit's extraction rules give the Pad layer no resistance at all, which
# the solver refuses, so it stands at an ideal layer's 1e-5. The kit's only
# figure for V9 is the 10 ohms a cut of its OpenLane set-up.
lappend ohms V9 [setting IR_V9_OHMS 10.0] Pad [setting IR_PAD_OHMS 1e-5]
foreach {layer value} $ohms {
  if {[lsearch [split [setting IR_IDEAL ""] ,] $layer] >= 0} { set value 1e-5 }
  [$tech findLayer $layer] setResistance $value
}

# trial grid
# Signal wiring is taken out first, so that the grid's via stacks are not
# cut back around it as they would be on a routed block.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set m5 [list [setting M5_WIDTH 0.12] [setting M5_SPACING 0.072] [setting M5_PITCH 5.4] [setting M5_OFFSET 0.3]]
set m6 [list [setting M6_WIDTH 0.288] [setting M6_SPACING 0.096] [setting M6_PITCH 5.4] [setting M6_OFFSET 0.513]]
set m7_width [setting M7_WIDTH 0.544]
set m7_pitch [setting M7_PITCH 8.0]
set m7_offset [setting M7_OFFSET 2.0]
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
lassign $m5 width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m6 width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset $m7_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 1.0
set macro_pitch [setting MACRO_M5_PITCH 0]
if {$macro_pitch > 0} {
  add_pdn_stripe -grid macros -layer M5 -width [setting MACRO_M5_WIDTH 0.12] -spacing [setting MACRO_M5_SPACING 0.072] \
    -pitch $macro_pitch -offset [setting MACRO_M5_OFFSET 0.3]
  add_pdn_connect -grid macros -layers {M5 M6}
}
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# shapes of the trial grid, by layer and via
foreach net_of [list VDD VSS] {
  set counts [dict create]
  foreach wire [[$block findNet $net_of] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        set key [expr {$via ne "NULL" ? [$via getName] : [[$box getTechVia] getName]}]
      } else {
        set key [[$box getTechLayer] getName]
      }
      dict incr counts $key
    }
  }
  puts "ir_study: $net_of shapes [lsort -stride 2 -index 0 $counts]"
}

# instance power
# One line an instance: name and watts.
# Names are matched without the DEF's escapes.
set instances [dict create]
foreach inst [$block getInsts] { dict set instances [string map {\\ {}} [$inst getName]] $inst }
set power [open $::env(IR_POWER)]
set total 0.0
set unknown 0
set watts_of [dict create]
while {[gets $power line] >= 0} {
  lassign $line name watts
  if {![dict exists $instances $name]} {
    incr unknown
    continue
  }
  set inst [dict get $instances $name]
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  dict set watts_of $inst $watts
  set total [expr {$total + $watts}]
}
close $power
puts [format "ir_study: %.1f mW on placed instances, %d names not found" [expr {1000 * $total}] $unknown]

# feed landings
# Each feed point of the 40 um array becomes a square landing of IR_LANDING
# um on the rail's own M7 straps; 0 keeps a single strap-wide point.
# IR_MISSING lists landings to leave out by their centres (x,y in um).
# With IR_PAD the source is a Pad square over the landing instead, joined
# to each strap under it by V9 cuts.
set net [$block findNet $net_name]
set landing [setting IR_LANDING 0]
set pad_model [setting IR_PAD 0]
set missing {}
foreach centre [setting IR_MISSING ""] {
  lassign [split $centre ,] x y
  lappend missing [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
set left_out {}
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set array_pitch 40.0
set shift [expr {$net_name eq "VDD" ? 0.0 : 0.5}]
set first_x [expr {$core_lx + $m7_offset + $shift * $array_pitch}]
set first_y [expr {$core_ly + [setting IR_ARRAY_Y [expr {$array_pitch / 4}]] + $shift * $array_pitch}]
# The grid's M7 straps are also the net's pins. They become plain wires,
# since the solver would feed the net over every pin.
set pinned [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $pinned [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set straps {}
foreach wire [$net getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
    lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net ir_source] }
set pin [odb::dbBPin_create $port]
set landings 0
set boxes 0
set cuts 0
set centres {}
set landing_dbu [expr {round($landing * $dbu)}]
set die [$block getDieArea]
set m7 [$tech findLayer M7]
set pad [$tech findLayer Pad]
if {$pad_model} {
  set v9_cut [odb::dbVia_create $block via9_cut]
  set params [$v9_cut getViaParams]
  $params setBottomLayer $m7
  $params setCutLayer [$tech findLayer V9]
  $params setTopLayer $pad
  $params setXCutSize 40
  $params setYCutSize 40
  $v9_cut setViaGenerateRule [$tech findViaGenerateRule Pad_M9]
  $v9_cut setViaParams $params
}
for {set y $first_y} {$y < $core_uy} {set y [expr {$y + $array_pitch}]} {
  for {set x $first_x} {$x < $core_ux - $m7_width} {set x [expr {$x + $array_pitch}]} {
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    incr landings
    set skip [lsearch -exact $missing [list $cx $cy]]
    if {$skip >= 0} {
      lappend left_out [format "%.3f,%.3f" $x $y]
      continue
    }
    lappend centres [list $cx $cy]

    # A point lands on the nearest strap, a landing on every strap under it.
    set nearest ""
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      if {$cy < $sy0 || $cy > $sy1} continue
      set distance [expr {abs(($sx0 + $sx1) / 2 - $cx)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $strap] }
    }
    set half [expr {max($landing_dbu, [lindex $nearest 1 2] - [lindex $nearest 1 0]) / 2}]
    set lx [expr {$cx - $half}]
    set ux [expr {$cx + $half}]
    if {$landing_dbu == 0} {
      lassign [lindex $nearest 1] sx0 sy0 sx1 sy1
      set lx $sx0
      set ux $sx1
    }
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      set bx0 [expr {max($sx0, $lx)}]
      set by0 [expr {max($sy0, $cy - $half)}]
      set bx1 [expr {min($sx1, $ux)}]
      set by1 [expr {min($sy1, $cy + $half)}]
      if {$bx1 <= $bx0 || $by1 <= $by0} continue
      incr boxes
      if {!$pad_model} {
        odb::dbBox_create $pin $m7 $bx0 $by0 $bx1 $by1
        continue
      }

      # V9 cuts over the piece
      # Cuts are the V9 layer's 40 nm at its 57 nm spacing, kept 20 nm
      # inside the strap's long edges as the deck asks of the top metal.
      # Each cut is a via of its own, because the solver takes a via array
      # at one cut's resistance. It still merges cuts that meet on one of its
      # nodes, so V9 comes out too high; IR_V9_OHMS near zero is the other
      # bound.
      set pitch 97
      set columns [expr {max(1, ($bx1 - $bx0 - 80) / $pitch + 1)}]
      set rows [expr {($by1 - $by0 - 40) / $pitch + 1}]
      set vx0 [expr {($bx0 + $bx1 - ($columns - 1) * $pitch) / 2}]
      set vy0 [expr {($by0 + $by1 - ($rows - 1) * $pitch) / 2}]
      for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
          odb::dbSBox_create $pinned $v9_cut [expr {$vx0 + $column * $pitch}] [expr {$vy0 + $row * $pitch}] STRIPE
        }
      }
      incr cuts [expr {$columns * $rows}]
    }

    # Pad square, clipped to the die
    if {$pad_model} {
      set px0 [expr {max([$die xMin], $cx - $landing_dbu / 2)}]
      set py0 [expr {max([$die yMin], $cy - $landing_dbu / 2)}]
      set px1 [expr {min([$die xMax], $cx + $landing_dbu / 2)}]
      set py1 [expr {min([$die yMax], $cy + $landing_dbu / 2)}]
      odb::dbSBox_create $pinned $pad $px0 $py0 $px1 $py1 STRIPE
      odb::dbBox_create $pin $pad $px0 $py0 $px1 $py1
    }
  }
}
$pin setPlacementStatus FIRM
if {[llength $left_out] != [llength $missing]} {
  error "ir_study: IR_MISSING names [llength $missing] landings, [llength $left_out] of them found on $net_name"
}
puts "ir_study: $landings landings of $landing um on $net_name, $boxes strap pieces"
if {$pad_model} { puts "ir_study: Pad squares over the landings, $cuts V9 cuts" }
if {[llength $left_out]} { puts "ir_study: left out [join $left_out { }]" }

# load of each landing
# Every instance is counted to the landing nearest its centre, as a guide to
# where a missing landing hurts most.
set loads [dict create]
dict for {inst watts} $watts_of {
  if {$watts <= 0} continue
  set box [$inst getBBox]
  set ix [expr {([$box xMin] + [$box xMax]) / 2}]
  set iy [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach centre $centres {
    lassign $centre lx ly
    set distance [expr {hypot($ix - $lx, $iy - $ly)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $centre] }
  }
  set centre [lindex $nearest 1]
  set sum [expr {[dict exists $loads $centre] ? [dict get $loads $centre] : 0.0}]
  dict set loads $centre [expr {$sum + $watts}]
}
foreach {centre watts} [lsort -stride 2 -index 1 -real -decreasing $loads] {
  lassign $centre lx ly
  puts [format "ir_study: load %.3f,%.3f %.2f mW" [expr {double($lx) / $dbu}] [expr {double($ly) / $dbu}] [expr {1000 * $watts}]]
}

foreach other [list VDD VSS] {
  set_pdnsim_net_voltage -net $other -voltage [expr {$other eq "VDD" ? 0.7 : 0.0}]
}
analyze_power_grid -net $net_name -voltage_file $out.voltage.csv

# worst and median pin
set voltages [open $out.voltage.csv]
gets $voltages
set drops {}
while {[gets $voltages line] >= 0} {
  lassign [split $line ,] name terminal layer px py volts
  set drop [expr {$net_name eq "VDD" ? 0.7 - $volts : $volts}]
  lappend drops [list $drop $name $px $py]
}
close $voltages
set drops [lsort -real -index 0 -decreasing $drops]
lassign [lindex $drops 0] drop name px py
puts [format "ir_study: worst %s %.3f mV (%.2f%%) at %s (%s, %s), median %.3f mV" $net_name [expr {1000 * $drop}] \
  [expr {100 * $drop / 0.7}] $name $px $py [expr {1000 * [lindex $drops [expr {[llength $drops] / 2}] 0]}]]
