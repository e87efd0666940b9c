# Spare cell clusters of release 2.0, placed with the logic before the tree

# procs of 1.1
# Only the proc definitions are taken from the 1.1 script: sourcing it whole
# would also run its last line, which adds the 1.1 clusters. The file itself
# stays as release 1.1 left it.
proc spares_import {path names} {
  set file [open $path]
  set text [read $file]
  close $file
  set command ""
  foreach line [split $text "\n"] {
    append command $line "\n"
    if {![info complete $command]} continue
    if {[regexp {^\s*proc\s+(\S+)} $command -> name] && $name in $names} {
      uplevel #0 $command
    }
    set command ""
  }
  foreach name $names {
    if {[info procs $name] eq ""} { error "spares: no proc $name in $path" }
  }
}
spares_import flow/eco1_spares.tcl {spare_take spare_fit spare_snapshot}

# The steps run in a proc, so that the variables of detail_place.tcl are left
# alone.
proc spares_place {} {
  set started [clock milliseconds]
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reports $::env(FLOW_DIR)/reports
  file mkdir $reports
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      error "spares: the database already has spare cells ([$inst getName])"
    }
  }
  with_output_to_variable area_before { report_design_area }

  # cluster contents
  # A cluster holds 2 SDFHx1, 3 AO22x1, 4 NAND2x1, 4 NOR2x1, 6 INVx1, a BUFx2
  # and the two ties, so that a fix of the 1.2 size and mix for one heap (6
  # flops, 12 AO22, 17 NAND2, 19 NOR2 and 25 INV, 26 for engine 1) fits in
  # five neighbouring clusters, where the one AO22 of a 1.1 cluster spread it
  # over 12 or more (reach median 15.3 um, longest 64.6 um). The 13.5 um tile
  # reach of the floorplan notes stays, since the record traces the long
  # reaches to that spread and not to the pitch, and so does the buffer, the
  # only spare that can add hold delay, though the 1.2 fix took none.
  set roles {
    flop0 SDFHx1 flop1 SDFHx1
    mux0 AO22x1 mux1 AO22x1 mux2 AO22x1
    nand0 NAND2x1 nand1 NAND2x1 nand2 NAND2x1 nand3 NAND2x1
    nor0 NOR2x1 nor1 NOR2x1 nor2 NOR2x1 nor3 NOR2x1
    buf BUFx2
    inv0 INVx1 inv1 INVx1 inv2 INVx1 inv3 INVx1 inv4 INVx1 inv5 INVx1
    tiehi TIEHIx1 tielo TIELOx1
  }
  set cells {}
  set cluster_area 0.0
  foreach {role cell} $roles {
    set master [$db findMaster ${cell}_ASAP7_75t_L]
    if {$master eq "NULL"} { error "spares: no master ${cell}_ASAP7_75t_L" }
    lappend cells [list $role $master [$master getWidth]]
    set cluster_area [expr {$cluster_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  # largest first, so the small cells fill in around them (lsort is stable)
  set cells [lsort -integer -decreasing -index 2 $cells]

  # The spare flops are clocked from the core clock port's net; the tree
  # built afterwards takes them as sinks.
  set clock_term [$block findBTerm core_clk]
  if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} { error "spares: no core_clk port net" }
  set clock_net [$clock_term getNet]
  set clocked 0
  foreach term [$clock_net getITerms] {
    if {[[$term getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$term getInst] getMaster] getName]]} {
      incr clocked
    }
  }
  if {$clocked == 0} { error "spares: the core_clk port net [$clock_net getName] clocks no flop; is the tree built?" }

  # rows
  # Free gaps per row height, as in 1.1. The split rows of one height share
  # their site grid and orientation, which is checked.
  set row_sites {}
  set gaps {}
  set row_height 0
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set box [$row getBBox]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    set step [$row getSpacing]
    dict lappend gaps $y [list [$box xMin] [$box xMax]]
    set site [list $x $step [$row getOrient]]
    if {[dict exists $row_sites $y]} {
      lassign [dict get $row_sites $y] other_x other_step other_orient
      if {$other_step != $step || $other_orient ne [$row getOrient] || ($x - $other_x) % $step != 0} {
        error "spares: rows at y $y do not share one site grid"
      }
    } else {
      dict set row_sites $y $site
    }
  }
  dict for {y pieces} $gaps {
    dict set gaps $y [lsort -integer -index 0 $pieces]
  }
  set row_ys [lsort -integer [dict keys $gaps]]

  # room taken by cells
  set start_count 0
  foreach inst [$block getInsts] {
    incr start_count
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      if {[dict exists $gaps $y]} { spare_take gaps $y [$box xMin] [$box xMax] }
    }
  }

  # room kept free
  # The keep-out and every macro with its halo, and the pin channel between
  # each register file's pin edge and the macro facing it, where the hold
  # buffers of the macro inputs go: the logic of 1.1. The halo is the
  # macro's own where it has one, else the floorplan's 1 um.
  set kept_out {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend kept_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
  set channels 0
  foreach macro $macros {
    set box [$macro getBBox]
    set halo_box [$macro getHalo]
    if {$halo_box eq "NULL"} {
      set halo_l [set halo_b [set halo_r [set halo_t [expr {round(1.0 * $dbu)}]]]]
    } else {
      lassign [list [$halo_box xMin] [$halo_box yMin] [$halo_box xMax] [$halo_box yMax]] halo_l halo_b halo_r halo_t
    }
    set halo [expr {max($halo_b, $halo_t)}]
    lappend kept_out [list [expr {[$box xMin] - $halo_l}] [expr {[$box yMin] - $halo_b}] \
      [expr {[$box xMax] + $halo_r}] [expr {[$box yMax] + $halo_t}]]
    set pin_x 0.0
    set pins 0
    foreach term [$macro getITerms] {
      if {[$term getSigType] ne "SIGNAL"} continue
      set pin [$term getBBox]
      set pin_x [expr {$pin_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
      incr pins
    }
    if {$pins == 0} continue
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
    if {$facing eq ""} { error "spares: no macro faces the pin edge of [$macro getName]" }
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
    error "spares: tiles of [expr {$tile_width / $dbu}] x [expr {$tile_height / $dbu}] um exceed the reach"
  }

  # clusters
  # Tiles share no site: a cell stays inside its tile's columns and whole
  # rows, so each tile works on its own copy of the gaps inside it.
  set placed 0
  set covered {}
  set crowded {}
  set new_cells {}
  set offsets {}
  for {set tile_row 0} {$tile_row < $tile_rows} {incr tile_row} {
    for {set column 0} {$column < $columns} {incr column} {
      set low_x [expr {round([$core xMin] + $column * $tile_width)}]
      set high_x [expr {round([$core xMin] + ($column + 1) * $tile_width)}]
      set low_y [expr {round([$core yMin] + $tile_row * $tile_height)}]
      set high_y [expr {round([$core yMin] + ($tile_row + 1) * $tile_height)}]
      set centre_x [expr {($low_x + $high_x) / 2}]
      set centre_y [expr {($low_y + $high_y) / 2}]
      set tile "r${tile_row}_c$column"

      # the free gaps of the tile, rows nearest the centre first
      set trial {}
      set order {}
      foreach y $row_ys {
        if {$y < $low_y || $y + $row_height > $high_y} continue
        set pieces {}
        foreach gap [dict get $gaps $y] {
          if {[lindex $gap 1] > $low_x && [lindex $gap 0] < $high_x} { lappend pieces $gap }
        }
        if {[llength $pieces] == 0} continue
        dict set trial $y $pieces
        lappend order [list $y [expr {abs($y + $row_height / 2 - $centre_y)}]]
      }

      # A tile with no free site at all lies under a macro, a channel or the
      # keep-out, where there is no logic to patch.
      if {[dict size $trial] == 0} {
        lappend covered $tile
        continue
      }
      set order [lsort -integer -index 1 $order]

      # Each cell takes the free place nearest the tile centre, and the
      # cluster is dropped whole if one does not fit.
      set spots {}
      foreach cell $cells {
        lassign $cell role master width
        set best ""
        foreach entry $order {
          lassign $entry y distance_y
          if {$best ne "" && $distance_y >= [lindex $best 0]} break
          lassign [dict get $row_sites $y] origin step orient
          set at [spare_fit [dict get $trial $y] $width $centre_x $low_x $high_x $origin $step]
          if {$at eq ""} continue
          set distance [expr {$distance_y + abs($at + $width / 2 - $centre_x)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $at $y $orient]
          }
        }
        if {$best eq ""} break
        lassign $best distance x y orient
        spare_take trial $y $x [expr {$x + $width}]
        lappend spots [list $role $master $x $y $orient $distance]
      }
      if {[llength $spots] < [llength $cells]} {
        lappend crowded $tile
        continue
      }

      # cells and ties
      # Every input of the cluster is tied to its TIELO, the flops' clock
      # pins join the core_clk port net, and every output is left open.
      set prefix spare_$tile
      set low [odb::dbNet_create $block ${prefix}_low]
      foreach spot $spots {
        lassign $spot role master x y orient distance
        set inst [odb::dbInst_create $block $master ${prefix}_$role]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend new_cells $inst
        lappend offsets [expr {double($distance) / $dbu}]
        foreach term [$inst getITerms] {
          if {[$term getSigType] ni {SIGNAL CLOCK}} continue
          if {[$term isOutputSignal]} {
            if {$role eq "tielo"} { $term connect $low }
          } elseif {[[$term getMTerm] getName] eq "CLK"} {
            $term connect $clock_net
          } else {
            $term connect $low
          }
        }
      }
      incr placed
    }
  }

  # The gates and ties are kept from repair and sizing, which would
  # otherwise see tied cells with open outputs. The flops stay free, since
  # the tree builder stops at a flop marked so. A fix clears the mark
  # (setDoNotTouch 0) on the cells it rewires.
  set marked 0
  foreach inst $new_cells {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr marked
    }
  }

  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect

  # legal places
  # The spares sit on free sites of their rows, so the placement should
  # already be legal. Only if the check fails are they legalised, with every
  # other cell locked, and the cells that moved are counted.
  set legalised 0
  set moved 0
  set shifted 0
  if {[catch {check_placement} message]} {
    puts "spares: placement check failed after the spares went in ($message), legalising them"
    set legalised 1
    set start_places [spare_snapshot]
    set spare_names {}
    foreach inst $new_cells { dict set spare_names [$inst getName] [$inst getLocation] }
    set statuses {}
    foreach inst [$block getInsts] {
      if {[dict exists $spare_names [$inst getName]]} continue
      if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend statuses $inst
        $inst setPlacementStatus LOCKED
      }
    }
    set failed [catch {detailed_placement} message]
    foreach inst $statuses { $inst setPlacementStatus PLACED }
    if {$failed} { error "spares: legalisation failed: $message" }
    dict for {name place} $start_places {
      if {[dict exists $spare_names $name]} {
        if {[lrange $place 0 1] ne [dict get $spare_names $name]} { incr shifted }
        continue
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL" || $place ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
        incr moved
      }
    }
    check_placement
  }

  # record
  set masters {}
  foreach inst $new_cells { dict incr masters [[$inst getMaster] getName] }
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set area [expr {$placed * $cluster_area}]
  with_output_to_variable area_after { report_design_area }
  set offsets [lsort -real $offsets]
  set record [open $reports/spares.txt w]
  puts $record [format "tiles %d x %d of %.2f x %.2f um, reach %.1f um" $columns $tile_rows \
    [expr {$tile_width / $dbu}] [expr {$tile_height / $dbu}] $reach]
  puts $record "clusters placed $placed of [expr {$columns * $tile_rows}] tiles"
  puts $record "tiles under macros, channels or the keep-out [llength $covered]: $covered"
  puts $record "tiles too crowded [llength $crowded]: $crowded"
  puts $record "pin channels kept free $channels"
  puts $record [format "cluster: %d cells, %.3f um2" [llength $cells] $cluster_area]
  dict for {master count} [lsort -stride 2 $masters] { puts $record [format "  %-22s %5d" $master $count] }
  puts $record [format "cells added %d, %.1f um2, %.2f%% of the core" [llength $new_cells] $area [expr {100 * $area / $core_area}]]
  puts $record "gates and ties marked dont_touch $marked, flops left free [expr {[llength $new_cells] - $marked}]"
  puts $record "spare flops on the clock port net [$clock_net getName] [expr {2 * $placed}]"
  if {[llength $offsets]} {
    puts $record [format "distance of a spare from its tile centre: median %.2f um, largest %.2f um" \
      [lindex $offsets [expr {[llength $offsets] / 2}]] [lindex $offsets end]]
  }
  set design_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set design_area [expr {$design_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts $record [format "utilization of the core, macros included: %.2f%% before, %.2f%% after (%.0f of %.0f um2)" \
    [expr {100 * ($design_area - $area) / $core_area}] [expr {100 * $design_area / $core_area}] $design_area $core_area]
  puts $record "report_design_area before: [string trim $area_before]"
  puts $record "report_design_area after:  [string trim $area_after]"
  if {$legalised} {
    puts $record "legalised: yes, spares moved $shifted, other cells moved $moved of [expr {$start_count}]"
  } else {
    puts $record "legalised: no (placement legal as placed), other cells moved 0 of $start_count"
  }
  puts $record [format "run time %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
  close $record
  puts "spares: $placed clusters, [llength $new_cells] cells, [llength $covered] tiles covered, [llength $crowded] too crowded"
}

spares_place
