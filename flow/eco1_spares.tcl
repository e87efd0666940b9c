# Spare cell clusters for later metal-only fixes, sourced by the 1.1 ECO

# start places
# Every cell of the start database keeps its place, orientation and master.
# The snapshot stays global, so that a later step can check against it too.
proc spare_snapshot {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $places
}

proc spare_check_unmoved {places} {
  set block [ord::get_db_block]
  set changed {}
  dict for {name place} $places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend changed "$name removed"
    } elseif {$place ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
      lappend changed "$name from {$place} to {[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]}"
    }
  }
  if {[llength $changed] > 0} {
    error "eco1_spares: [llength $changed] cells of the start database moved or changed: [join [lrange $changed 0 9] {; }]"
  }
  return 0
}

# free gaps
# A row's free gaps are kept per row height as sorted {from to} pairs in
# database units, and cut as cells are placed.
proc spare_take {gaps_name y from to} {
  upvar $gaps_name gaps
  set kept {}
  foreach gap [dict get $gaps $y] {
    lassign $gap lo hi
    if {$hi <= $from || $lo >= $to} {
      lappend kept $gap
      continue
    }
    if {$lo < $from} { lappend kept [list $lo $from] }
    if {$hi > $to} { lappend kept [list $to $hi] }
  }
  dict set gaps $y $kept
}

# The nearest place to x for a cell of the given width inside [low, high],
# on the site grid that starts at origin.
proc spare_fit {gaps width x low high origin step} {
  set best ""
  foreach gap $gaps {
    lassign $gap lo hi
    set lo [expr {max($lo, $low)}]
    set hi [expr {min($hi, $high)}]
    set lo [expr {$origin + int(ceil(double($lo - $origin) / $step)) * $step}]
    if {$hi - $lo < $width} continue
    set at [expr {$origin + round(double($x - $width / 2 - $origin) / $step) * $step}]
    set at [expr {max($lo, min($at, $origin + int(floor(double($hi - $width - $origin) / $step)) * $step))}]
    if {$best eq "" || abs($at + $width / 2 - $x) < abs([lindex $best 0] + $width / 2 - $x)} {
      set best [list $at]
    }
  }
  return $best
}

# clock behind a leaf net
# Traced through buffers, inverters and clock gates to the clock port.
proc spare_clock_source {net} {
  set gated 0
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach term [$net getBTerms] { return [list [$term getName] $gated] }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated 1
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# The steps run in a proc, so that the variables of the ECO script that
# sources this one (block, reports and the like) are left alone.
proc eco1_spares {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reports $::env(FLOW_DIR)/reports
  file mkdir $reports
  set ::spare_start_places [spare_snapshot]
  set start_count [dict size $::spare_start_places]

  # cluster contents
  # Two scan flops, two of each two-input gate, two inverters, a mux and a
  # buffer, tied low by the cluster's own TIELO. The kit has no MUX2 at
  # 7.5 tracks, so the mux is an AO22 whose second select is the first one
  # inverted by its own inverter.
  set roles {
    flop0 SDFHx1 flop1 SDFHx1
    mux AO22x1 nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1
    buf BUFx2 inv0 INVx1 inv1 INVx1 mux_select INVx1
    tiehi TIEHIx1 tielo TIELOx1
  }
  set cells {}
  foreach {role cell} $roles {
    set master [$db findMaster ${cell}_ASAP7_75t_L]
    if {$master eq "NULL"} { error "eco1_spares: no master ${cell}_ASAP7_75t_L" }
    lappend cells [list $role $master]
  }
  set cluster_area 0.0
  foreach cell $cells {
    set master [lindex $cell 1]
    set cluster_area [expr {$cluster_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }

  # rows
  set row_sites {}
  set gaps {}
  set row_height 0
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set box [$row getBBox]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    set step [$row getSpacing]
    dict lappend gaps $y [list [$box xMin] [$box xMax]]
    dict set row_sites $y [list $x $step [$row getOrient]]
  }
  dict for {y pieces} $gaps {
    dict set gaps $y [lsort -integer -index 0 $pieces]
  }

  # room taken by cells
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      if {[dict exists $gaps $y]} { spare_take gaps $y [$box xMin] [$box xMax] }
    }
  }

  # room kept free
  # The keep-out and every macro with its halo, and the pin channel between
  # each register file's pin edge and the macro facing it, where the hold
  # buffers of the macro inputs sit.
  set halo [expr {round(1.0 * $dbu)}]
  set kept_out {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend kept_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
  set channels 0
  foreach macro $macros {
    set box [$macro getBBox]
    lappend kept_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    set pin_x 0.0
    set pins 0
    foreach term [$macro getITerms] {
      if {[$term getSigType] ne "SIGNAL"} continue
      set pin [$term getBBox]
      set pin_x [expr {$pin_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
      incr pins
    }
    set east [expr {$pin_x / $pins > ([$box xMin] + [$box xMax]) / 2.0}]
    set facing ""
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
      if {$east && [$other_box xMin] >= [$box xMax]} {
        set distance [expr {[$other_box xMin] - [$box xMax]}]
      } elseif {!$east && [$other_box xMax] <= [$box xMin]} {
        set distance [expr {[$box xMin] - [$other_box xMax]}]
      } else continue
      if {$facing eq "" || $distance < [lindex $facing 0]} { set facing [list $distance $other_box] }
    }
    if {$facing eq ""} { error "eco1_spares: no macro faces the pin edge of [$macro getName]" }
    set other_box [lindex $facing 1]
    set low_y [expr {min([$box yMin], [$other_box yMin]) - $halo}]
    set high_y [expr {max([$box yMax], [$other_box yMax]) + $halo}]
    if {$east} {
      set channel [list [$box xMax] $low_y [$other_box xMin] $high_y]
    } else {
      set channel [list [$other_box xMax] $low_y [$box xMin] $high_y]
    }
    if {$channel ni $kept_out} {
      lappend kept_out $channel
      incr channels
    }
  }
  foreach area $kept_out {
    lassign $area lx ly ux uy
    dict for {y pieces} $gaps {
      if {$y + $row_height > $ly && $y < $uy} { spare_take gaps $y $lx $ux }
    }
  }

  # cluster tiles
  # No point of the core is more than 13.5 um (Manhattan) from a cluster
  # centre, the reach derived in the floorplan notes (Spare cells).
  set reach 13.5
  set core [$block getCoreArea]
  set columns [expr {int(ceil(double([$core dx]) / $dbu / $reach))}]
  set tile_rows [expr {int(ceil(double([$core dy]) / $dbu / $reach))}]
  set tile_width [expr {double([$core dx]) / $columns}]
  set tile_height [expr {double([$core dy]) / $tile_rows}]
  if {($tile_width + $tile_height) / 2.0 / $dbu > $reach} {
    error "eco1_spares: tiles of [expr {$tile_width / $dbu}] x [expr {$tile_height / $dbu}] um exceed the reach"
  }

  # flops of the start database by tile
  set flops {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $tile_width)))}]
    set tile_row [expr {min($tile_rows - 1, max(0, int(($y - [$core yMin]) / $tile_height)))}]
    dict lappend flops "$tile_row $column" [list $x $y [$clock_pin getNet]]
  }
  set sources {}

  # clusters
  set placed 0
  set covered {}
  set crowded {}
  set leaves {}
  set gated_leaves 0
  set longest 0
  set new_cells {}
  for {set tile_row 0} {$tile_row < $tile_rows} {incr tile_row} {
    for {set column 0} {$column < $columns} {incr column} {
      set low_x [expr {round([$core xMin] + $column * $tile_width)}]
      set high_x [expr {round([$core xMin] + ($column + 1) * $tile_width)}]
      set low_y [expr {round([$core yMin] + $tile_row * $tile_height)}]
      set high_y [expr {round([$core yMin] + ($tile_row + 1) * $tile_height)}]
      set centre_x [expr {($low_x + $high_x) / 2}]
      set centre_y [expr {($low_y + $high_y) / 2}]

      # A tile with no free site at all lies under a macro, a channel or the
      # keep-out, where there is no logic to patch.
      set free 0
      dict for {y pieces} $gaps {
        if {$y < $low_y || $y + $row_height > $high_y} continue
        foreach gap $pieces {
          if {[lindex $gap 1] > $low_x && [lindex $gap 0] < $high_x} { set free 1; break }
        }
        if {$free} break
      }
      if {!$free} {
        lappend covered "r${tile_row}_c$column"
        continue
      }

      # Each cell takes the free place nearest the tile centre, largest
      # first, and the cluster is dropped whole if one does not fit.
      set trial $gaps
      set spots {}
      foreach cell $cells {
        lassign $cell role master
        set width [$master getWidth]
        set best ""
        dict for {y pieces} $trial {
          if {$y < $low_y || $y + $row_height > $high_y} continue
          set distance_y [expr {abs($y + $row_height / 2 - $centre_y)}]
          if {$best ne "" && $distance_y >= [lindex $best 0]} continue
          lassign [dict get $row_sites $y] origin step orient
          set at [spare_fit $pieces $width $centre_x $low_x $high_x $origin $step]
          if {$at eq ""} continue
          set distance [expr {$distance_y + abs($at + $width / 2 - $centre_x)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $at $y $orient]
          }
        }
        if {$best eq ""} break
        lassign $best distance x y orient
        spare_take trial $y $x [expr {$x + $width}]
        lappend spots [list $role $master $x $y $orient]
      }
      if {[llength $spots] < [llength $cells]} {
        lappend crowded "r${tile_row}_c$column"
        continue
      }

      # clock leaf
      # Both flops take the nearest core_clk leaf net that no other cluster
      # uses, so the ECO reroutes one clock net a cluster, and no leaf gains
      # more than two sinks and a short branch. The nearest leaf is taken
      # even behind a clock gate, because a longer branch to a free-running
      # one slowed the launch flops of its leaf. A fix that needs another
      # clock moves the pin to that leaf in metal.
      set flop_x 0
      set flop_y 0
      foreach spot $spots {
        lassign $spot role master x y
        if {[string match flop* $role]} {
          set flop_x [expr {$flop_x + ($x + [$master getWidth] / 2) / 2}]
          set flop_y [expr {$flop_y + ($y + $row_height / 2) / 2}]
        }
      }
      set near {}
      for {set ring 1} {$ring <= 3 && [llength $near] == 0} {incr ring} {
        for {set r [expr {$tile_row - $ring}]} {$r <= $tile_row + $ring} {incr r} {
          for {set c [expr {$column - $ring}]} {$c <= $column + $ring} {incr c} {
            if {![dict exists $flops "$r $c"]} continue
            foreach flop [dict get $flops "$r $c"] {
              lassign $flop x y net
              set name [$net getName]
              if {![dict exists $sources $name]} { dict set sources $name [spare_clock_source $net] }
              if {[lindex [dict get $sources $name] 0] ne "core_clk" || [dict exists $leaves $name]} continue
              set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
              if {![dict exists $near $name] || $distance < [dict get $near $name]} { dict set near $name $distance }
            }
          }
        }
      }
      if {[llength $near] == 0} {
        error "eco1_spares: no core_clk leaf near tile r${tile_row}_c$column"
      }
      lassign [lsort -stride 2 -index 1 -integer $near] name distance
      set leaf [$block findNet $name]
      set longest [expr {max($longest, $distance)}]

      # cells, ties and clock
      set gaps $trial
      set prefix spare_r${tile_row}_c$column
      set low [odb::dbNet_create $block ${prefix}_low]
      foreach spot $spots {
        lassign $spot role master x y orient
        set inst [odb::dbInst_create $block $master ${prefix}_$role]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend new_cells $inst
        foreach term [$inst getITerms] {
          if {[$term getSigType] ne "SIGNAL" && [$term getSigType] ne "CLOCK"} continue
          if {[$term isOutputSignal]} {
            if {$role eq "tielo"} { $term connect $low }
          } elseif {[[$term getMTerm] getName] eq "CLK"} {
            $term connect $leaf
          } else {
            $term connect $low
          }
        }
      }
      dict incr leaves [$leaf getName]
      if {[lindex [dict get $sources [$leaf getName]] 1]} { incr gated_leaves }
      incr placed
    }
  }

  # legal places
  # The start cells are locked while the spares are legalised, and get their
  # own status back afterwards, also when legalisation fails.
  set statuses {}
  foreach name [dict keys $::spare_start_places] {
    set inst [$block findInst $name]
    dict set statuses $name [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  set spare_places [lmap inst $new_cells { $inst getLocation }]
  set failed [catch {detailed_placement} message]
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  if {$failed} { error "eco1_spares: legalisation failed: $message" }
  set shifted 0
  foreach inst $new_cells place $spare_places {
    if {[$inst getLocation] ne $place} { incr shifted }
  }

  # The gates are kept from repair and sizing, which would otherwise see
  # tied cells with open outputs. The flops stay free, since the tree
  # builder stops at a flop marked so. A metal-only fix clears the mark
  # (setDoNotTouch 0) on the cells it rewires.
  foreach inst $new_cells {
    if {![string match SDF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
  }

  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect

  spare_check_unmoved $::spare_start_places

  # record
  set masters {}
  foreach inst $new_cells { dict incr masters [[$inst getMaster] getName] }
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set area [expr {$placed * $cluster_area}]
  set record [open $reports/eco1_spares.txt w]
  puts $record [format "tiles %d x %d of %.2f x %.2f um" $columns $tile_rows [expr {$tile_width / $dbu}] [expr {$tile_height / $dbu}]]
  puts $record "clusters placed $placed"
  puts $record "tiles under macros, channels or the keep-out [llength $covered]: $covered"
  puts $record "clusters with no room [llength $crowded]: $crowded"
  puts $record "pin channels kept free $channels"
  dict for {master count} [lsort -stride 2 $masters] { puts $record [format "  %-22s %5d" $master $count] }
  puts $record [format "spare cells %d, %.1f um2, %.2f%% of the core" [llength $new_cells] $area [expr {100 * $area / $core_area}]]
  puts $record "clock leaf nets with spare flops [dict size $leaves], of them behind a clock gate $gated_leaves"
  puts $record [format "longest distance from spare flops to a start flop of their leaf %.1f um" [expr {double($longest) / $dbu}]]
  puts $record "spares moved by legalisation $shifted"
  puts $record "start cells $start_count, moved or changed 0"
  close $record
  puts "eco1_spares: $placed clusters, [llength $new_cells] cells, [llength $crowded] tiles with no room, start cells unmoved"
}

eco1_spares
