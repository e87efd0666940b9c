# Floorplan: the frozen outline, rows, tracks and the keep-out
source flow/libraries.tcl
set flow_dir $::env(FLOW_DIR)

read_verilog $flow_dir/synth.v
link_design kohuhu_sd
read_sdc constraints/kohuhu_sd.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set site [$site getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# area of the netlist
# Cells, the growth of every flop into its scan twin (counted from the
# twins' own sizes) and the register files, reported against the outline.
proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}
}
proc scan_twin {name} {
  if {[regexp {^DFF([HL])QN(x[123])_ASAP7_75t_(L|SL)$} $name -> edge drive vt]} {
    return SDF${edge}${drive}_ASAP7_75t_$vt
  }
  return ""
}
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    incr flops
    set scan_area [expr {$scan_area + [master_area [[ord::get_db] findMaster $twin]] - [master_area $master]}]
  }
}

# outline
# Frozen with the RTL: 625 rows of 4,688 sites, which the first full
# netlist filled to 62% as a 1.5:1 core. A later netlist reports its own
# utilization here and cannot move the outline.
set rows 625
set sites 4688
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set utilization [expr {($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]

# The margin is six rows, which keeps the M2 rail tracks in step with the
# rows and gives the pins room outside the grid.
set margin [expr {6 * $row_height}]
initialize_floorplan -site [$site getName] -rows $rows -sites $sites -core_space $margin
source $platform/make_tracks.tcl

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
puts [format "outline: cells %.1f um2, scan growth %.1f um2 (%d flops), register files %.1f um2" \
  $cell_area $scan_area $flops $macro_area]
puts [format "outline: core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um" \
  $core_width $core_height $rows $sites $die_width $die_height]

# north-east keep-out
# A square a tenth of the die width on a side, rounded out to whole sites
# and rows. Cells are kept out by a blockage and wires on M1 to M4 by
# obstructions, and the rows under it are cut now, so that taps, rails and
# fill never reach it. The row just below is cut too: its upper rail would
# lie on the keep-out's edge, where the obstructions trim it away from the
# cells beneath.
set side [expr {0.1 * $die_width}]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set keepout_lx [expr {$core_lx + floor(($die_width - $side - $core_lx) / $site_width) * $site_width}]
set keepout_ly [expr {$core_ly + floor(($die_height - $side - $core_ly) / $row_height) * $row_height}]
set keepout [list $keepout_lx $keepout_ly $die_width $die_height]
set keepout_dbu [lmap value $keepout { expr {round($value * $dbu)} }]

odb::dbBlockage_create $block {*}$keepout_dbu
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_dbu
}

lassign $keepout_dbu cut_lx cut_ly
# The cut rows end four sites short of the keep-out. The M2 rail of the row
# below runs along the keep-out's lower edge, and ended at its corner it
# broke the end-of-line keep-out rule against the M2 obstruction.
set rail_gap 4
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $cut_ly || [$box xMax] <= $cut_lx} continue
  set name [$row getName]
  lassign [$row getOrigin] x y
  set kept [expr {($cut_lx - $x) / [$row getSpacing] - $rail_gap}]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  if {$kept > 0} {
    odb::dbRow_create $block $name $row_site $x $y $orient $direction $kept $spacing
  }
}

# centre band
# About 410 nets run east-west through the middle: the factor broadcast to
# the east engines (128 data, 7 address, valid), the vector bus to their
# waiting registers (128 + 21) and the west engines' decisions to the egress
# (2 x 63). One 5.4 um pitch of M6 straps holds 112 M4 tracks and 84 M6
# tracks less about 12 under the strap pair, so 185 tracks. Buses may take
# half of them, and 410 / 92 rounds up to five pitches, 27 um. The band is
# kept free of macros and held to that by the floorplan check.
set band_height [expr {5 * 5.4}]
set band_ly [expr {$core_ly + floor(($core_height - $band_height) / 2 / $row_height) * $row_height}]
# settings for the later stages and the checks
set plan [open $flow_dir/floorplan.json w]
puts $plan [format {{
  "die": [0, 0, %.3f, %.3f],
  "core": [%.3f, %.3f, %.3f, %.3f],
  "keepout": [%.3f, %.3f, %.3f, %.3f],
  "band": [%.3f, %.3f, %.3f, %.3f],
  "utilization": %.4f,
  "aspect": %.4f,
  "cell_area": %.1f,
  "scan_area": %.1f,
  "macro_area": %.1f
}} $die_width $die_height $core_lx $core_ly [expr {$core_lx + $core_width}] [expr {$core_ly + $core_height}] \
  {*}$keepout $core_lx $band_ly [expr {$core_lx + $core_width}] [expr {$band_ly + $band_height}] \
  $utilization $aspect $cell_area $scan_area $macro_area]
close $plan

# outline derivation, for the documents
file mkdir $flow_dir/reports
set text [open $flow_dir/reports/floorplan.txt w]
puts $text [format "Standard cells after synthesis       %9.1f um2" $cell_area]
puts $text [format "Scan twins' growth (%5d flops)      %9.1f um2" $flops $scan_area]
puts $text [format "Register files (24)                  %9.1f um2" $macro_area]
puts $text [format "Core, %d rows of %d sites, %.2f:1  %.3f x %.3f um" $rows $sites $aspect $core_width $core_height]
puts $text [format "Utilization of the core               %8.1f %%" [expr {100 * $utilization}]]
puts $text [format "Die, %.2f um margin                  %.3f x %.3f um" $margin $die_width $die_height]
puts $text [format "Keep-out at the north-east corner    %.3f x %.3f um" \
  [expr {[lindex $keepout 2] - [lindex $keepout 0]}] [expr {[lindex $keepout 3] - [lindex $keepout 1]}]]
puts $text [format "Centre band, five M6 strap pitches   y %.3f to %.3f um" $band_ly [expr {$band_ly + $band_height}]]
close $text

write_db $flow_dir/1_floorplan.odb
