# Picture of the 1.3 fix: the spare cells it took, the cells it rewired and
# the wires of the nets whose pins changed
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

# cells of the fix, and the label of each
set cells {
  spare_r3_c10_flop0 "spare flop 1"
  spare_r3_c10_flop1 "spare flop 2"
  spare_r1_c10_nor1 "spare NOR2"
  {u_regs.u_sync_core_reset.q$_DFF_PN0_} "catch"
  _127237_ "enable AO21"
  u_regs.u_core.u_gate_snapshot.u_cell "snapshot gate"
  clkbuf_leaf_13_fab_clk "fab_clk leaf"
}
set nets {_033031_ eco3_core_open eco3_core_reset eco3_snapshot_take clknet_leaf_13_fab_clk _033123_ net6205}

# Only the fix's nets keep their wires; the DEF is not written.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $nets} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

set xs {}
set ys {}
set colour 0
foreach {name label} $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "picture_eco3: no cell $name" }
  gui::highlight_inst $name [expr {[string match spare_* $name] ? 1 : 4}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  add_label -position [list $x [expr {$y + 1.5}]] -anchor center -color white -size 11 $label
  lappend xs $x
  lappend ys $y
}

# fabric logic that reads CORE_RESET
foreach name {_143766_ _143446_ _134216_ _134082_ _120395_} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "picture_eco3: no cell $name" }
  gui::highlight_inst $name 2
  lassign [$inst getLocation] x y
  lappend xs [expr {double($x) / $dbu}]
  lappend ys [expr {double($y) / $dbu}]
}

# the part of the die that the fix spans
set area [list [expr {[tcl::mathfunc::min {*}$xs] - 10}] [expr {[tcl::mathfunc::min {*}$ys] - 6}] \
  [expr {[tcl::mathfunc::max {*}$xs] + 10}] [expr {[tcl::mathfunc::max {*}$ys] + 6}]]
save_image -width 900 -area $area \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} -display_option {{Instances/Physical/Fill cell} false} \
  $::env(PICTURE_PNG)
exit
