# Picture of the 1.2 fix: the spare cells it took and the wires of its nets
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

# Only the fix's own nets keep their wires; the DEF is not written.
foreach net [$block getNets] {
  if {[$net isSpecial] || [string match eco2_e* [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# register files
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { gui::highlight_inst [$inst getName] 7 }
}

# spares taken, one colour an engine, told by the nets they drive
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match TIE* [[$inst getMaster] getName]]} continue
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    set net [[$term getNet] getName]
    if {[regexp {^eco2_e(\d)_} $net -> engine]} {
      gui::highlight_inst [$inst getName] $engine
    } else {
      gui::highlight_inst [$inst getName] 4
    }
    lassign [$inst getLocation] x y
    lappend xs [expr {double($x) / $dbu}]
    lappend ys [expr {double($y) / $dbu}]
  }
}

# each heap's owed count, where its fix attaches
for {set engine 0} {$engine < 4} {incr engine} {
  set inst [$block findInst "g_engine\\\[$engine\\\].u_engine.u_heap.drops_owed_q\\\[0\\\]\$_DFF_P_"]
  if {$inst eq "NULL"} { error "picture_eco2: no owed count flop in engine $engine" }
  lassign [$inst getLocation] x y
  add_label -position [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 4}]] \
    -anchor center -color white -size 12 "heap $engine"
}

# the part of the die that the fix spans
set area [list [expr {[tcl::mathfunc::min {*}$xs] - 12}] [expr {[tcl::mathfunc::min {*}$ys] - 12}] \
  [expr {[tcl::mathfunc::max {*}$xs] + 12}] [expr {[tcl::mathfunc::max {*}$ys] + 12}]]
save_image -width 800 -area $area \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} -display_option {{Instances/Physical/Fill cell} false} \
  $::env(PICTURE_PNG)
exit
