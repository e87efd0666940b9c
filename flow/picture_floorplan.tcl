# Floorplan picture: register files, pin groups, keep-out and placement density
# Highlights and labels are drawn only by a running GUI, so this script is
# run as `openroad -gui` under QT_QPA_PLATFORM=offscreen and exits itself.
set platform $::env(PLATFORM_DIR)
read_lef $platform/asap7_tech_7m.lef
foreach vt {L SL R} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeregfile_128x64.lef
read_lef $platform/fakeregfile_64x64.lef
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]

# Signal wiring is taken out of this session (the DEF is not written). Hiding
# the signal nets instead would hide the pin markers with them.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# register files, and the units at the centre of their named cells
set units {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    gui::highlight_inst [$inst getName] 2
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(g_engine\[\d\]|u_dispatch|u_egress|u_regs)\.} $name -> unit]} continue
  lassign [$inst getLocation] x y
  dict lappend units $unit $x $y
}
dict for {unit points} $units {
  set sum_x 0.0
  set sum_y 0.0
  foreach {x y} $points {
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [expr {[llength $points] / 2}]
  set name [string map {g_engine\[ "engine " \] "" u_ ""} $unit]
  add_label -position [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
    -anchor center -color white -size 13 $name
}

# keep-out
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -anchor center -color white -size 10 "keep-out"
}

# pin groups, each labelled outside its edge
set groups {}
foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] in {POWER GROUND}} continue
  set name [$port getName]
  if {![regexp {^(fct|vec|dec)_} $name -> group]} {
    set group [expr {[regexp {^(scan_|test_mode)} $name] ? "scan" : "AHB, clocks, resets"}]
  }
  set box [$port getBBox]
  dict lappend groups $group [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
dict for {group points} $groups {
  set xs [lmap {x y} $points { set x }]
  set ys [lmap {x y} $points { set y }]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  if {$x < 1} { set x -14 }
  if {$x > $die_ux - 1} { set x [expr {$die_ux + 12}] }
  if {$y < 1} { set y -9 }
  if {$y > $die_uy - 1} { set y [expr {$die_uy + 9}] }
  add_label -position [list $x $y] -anchor center -color white -size 14 $group
}

# placement density, with room right of the die for the legend
gui::set_heatmap Placement GridX 6
gui::set_heatmap Placement GridY 6
gui::set_heatmap Placement Alpha 140
gui::set_heatmap Placement ShowLegend 1
save_image -width 800 -area [list -32 -16 [expr {$die_ux + 70}] [expr {$die_uy + 16}]] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} $::env(PICTURE_PNG)
exit
