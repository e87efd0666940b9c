# Register files in rows along the outer edges, and the pins on their sides
source flow/libraries.tcl
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/1_floorplan.odb

set block [ord::get_db_block]
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set die_width [microns [[$block getDieArea] dx]]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]

# the keep-out is the design's one placement blockage
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
  error "macros: expected the keep-out as the only placement blockage"
}
set keepout_lx [microns [[[lindex $blockages 0] getBBox] xMin]]
set keepout_ly [microns [[[lindex $blockages 0] getBBox] yMin]]

# register files by engine and role
# Names are flattened with '.' or '/', and brackets may be escaped.
set roles {u_sram_lo u_sram_hi u_sram_path u_sram_resid u_sram_l4 u_sram_l5}
array set macro {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {g_engine\[(\d+)\][./]u_engine[./].*(u_sram_\w+)[./]u_macro$} $name -> engine role]} {
    error "macros: $name is no engine register file"
  }
  if {$role ni $roles || [info exists macro($engine,$role)]} {
    error "macros: unexpected register file $name"
  }
  set macro($engine,$role) $inst
}
if {[array size macro] != 24} {
  error "macros: found [array size macro] register files, not 24"
}

# pin channels
# The two pin edges of a pair face one channel. Its rows take about five
# hold buffers on each input net of both macros at 60% density, and keep a
# row halo on each side.
set halo 1.0
set hold_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffer_area [expr {[microns [$hold_buffer getWidth]] * [microns [$hold_buffer getHeight]]}]
array set channel {}
foreach {first second} $roles {
  set inputs 0
  set height 0.0
  foreach role [list $first $second] {
    set master [$macro(0,$role) getMaster]
    foreach term [$master getMTerms] {
      if {[$term getIoType] eq "INPUT" && [$term getSigType] eq "SIGNAL" && ![string match *clk* [$term getName]]} {
        incr inputs
      }
    }
    set height [expr {max($height, [microns [$master getHeight]])}]
  }
  set width [expr {5 * $inputs * $buffer_area / (0.6 * $height) + 2 * $halo}]
  set channel($first) [expr {ceil($width / $site_width) * $site_width}]
  puts [format "macros: channel of %s and %s %.3f um wide for %d inputs" $first $second $channel($first) $inputs]
}

# rows
# Each engine's six macros stand upright along the outer edge of its
# quadrant, in pairs: the first of a pair is mirrored so that its pins face
# the second's across the channel, and pairs meet back to back. Rows start at
# the west or east edge of the core, and the north-east row ends a halo short
# of the keep-out.
set macro_width [microns [[$macro(0,u_sram_lo) getMaster] getWidth]]
set row_length [expr {6 * $macro_width}]
foreach {first second} $roles {
  set row_length [expr {$row_length + $channel($first)}]
}
# Rows that end at a limit start 48 sites early, room for the moves off the
# M5 tracks below (under eight sites a macro).
set track_room [expr {48 * $site_width}]
array set row_start [list \
  0 $core_lx \
  1 $core_lx \
  2 [expr {$keepout_lx - 2 * $halo - $row_length - $track_room}] \
  3 [expr {$core_ux - $row_length - $track_room}]]
array set row_side {0 north 1 south 2 north 3 south}
if {$row_start(2) < ($core_lx + $core_ux) / 2} {
  error "macros: the north-east row does not fit between the centre and the keep-out"
}
# The pins are on M4 at the macro's edge, so each macro's y puts their
# centres on M4 tracks: rows on the south edge move up to the next track and
# rows on the north edge down, or the router finds no way into the pins.
set m4_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_tracks getGridPatternY 0] track_origin track_count track_step
proc on_track {y master direction} {
  global track_origin track_step
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach term [$master getMTerms] {
    if {[$term getSigType] eq "SIGNAL"} {
      set box [[lindex [$term getMPins] 0] getGeometry]
      set pin_offset [expr {([[lindex $box 0] yMin] + [[lindex $box 0] yMax]) / 2}]
      break
    }
  }
  set position [expr {round($y * $dbu) + $pin_offset - $track_origin}]
  set steps [expr {$direction eq "up" ? ceil(double($position) / $track_step) : floor(double($position) / $track_step)}]
  expr {double(int($steps) * $track_step + $track_origin - $pin_offset) / $dbu}
}

# The pins must also lie midway between two M5 tracks. With a track across
# a pin, the router drops a V4 onto it whose M4 enclosure reaches into the
# macro beside its M4 supply pins; with a track 2 nm off the pin's edge it
# still left spacing violations to the pin. Such a macro moves east a site
# at a time until its pins' centres lie within 3 nm of a midpoint. Sites
# (54 nm) and tracks (48 nm) repeat together every eight sites.
set m5_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_tracks getGridPatternX 0] m5_origin m5_count m5_step
proc off_centre {inst} {
  global m5_origin m5_step
  foreach term [$inst getITerms] {
    if {[$term getSigType] ne "SIGNAL"} continue
    set box [$term getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set offset [expr {($centre - $m5_origin) % $m5_step}]
    set tolerance [expr {0.003 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    return [expr {abs($offset - $m5_step / 2.0) > $tolerance}]
  }
  return 0
}

foreach engine {0 1 2 3} {
  set x [expr {$core_lx + floor(($row_start($engine) - $core_lx) / $site_width) * $site_width}]
  foreach {first second} $roles {
    foreach role [list $first $second] orient {MY R0} {
      set inst $macro($engine,$role)
      set height [microns [[$inst getMaster] getHeight]]
      if {$row_side($engine) eq "north"} {
        set y [on_track [expr {$core_uy - $height}] [$inst getMaster] down]
      } else {
        set y [on_track $core_ly [$inst getMaster] up]
      }
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
      for {set moves 0} {[off_centre $inst] && $moves < 8} {incr moves} {
        set x [expr {$x + $site_width}]
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
      }
      if {[off_centre $inst]} {
        error "macros: no place between M5 tracks for [$inst getName]"
      }
      $inst setPlacementStatus FIRM
      set x [expr {$x + $macro_width + ($orient eq "MY" ? $channel($first) : 0)}]
    }
  }
  if {($engine == 2 && $x > $keepout_lx - $halo) || ($engine == 3 && $x > $core_ux)} {
    error "macros: row $engine runs past its end"
  }
}

# pins
# fct on the upper and vec on the lower half of the west edge, dec on the
# east edge below the keep-out, all on M4 and clear of the macro rows. AHB,
# both clocks and both resets sit at the south centre on M5: core_clk there
# is the nearest edge point to the middle of the four engines, and the
# fabric side of the registers sits beside its bus. The scan ports have the
# north edge, which no functional port uses: the chains are stitched in
# strips from west to east, and each chain's input and output lie together
# at the top of its strip.
proc spread {names edge layer from to} {
  set block [ord::get_db_block]
  set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
  set height [expr {double([[$block getDieArea] dy]) / [$block getDbUnitsPerMicron]}]
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set at [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      west { set location [list 0 $at] }
      east { set location [list $width $at] }
      south { set location [list $at 0] }
      north { set location [list $at $height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set at [expr {$at + $step}]
  }
}
proc ports {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} { lappend names [$term getName] }
  }
  lsort -dictionary $names
}

# Releases after 1.3 take every pin shape of 1.2 from the table of the 1.2
# DEF, so that the chip takes any of them in one place. Spread afresh, the
# east edge would shift by the drop flag's pin, which 1.1 added later.
if {$::pin_table ne ""} {
  set table [open $::pin_table]
  set placed 0
  while {[gets $table line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign $line name layer x1 y1 x2 y2
    place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
      -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    incr placed
  }
  close $table
  set signals [llength [lsearch -all -not -regexp [lmap term [$block getBTerms] { $term getName }] {^(VDD|VSS)$}]]
  if {$placed != $signals} {
    error "macros: $::pin_table places $placed pins of $signals"
  }
} else {

  set macro_128 [microns [[$macro(0,u_sram_lo) getMaster] getHeight]]
  set middle [expr {($core_ly + $core_uy) / 2}]
  spread [ports fct_*] west M4 [expr {$middle + 1}] [expr {$core_uy - $macro_128 - 2}]
  spread [ports vec_*] west M4 [expr {$core_ly + $macro_128 + 2}] [expr {$middle - 1}]
  spread [ports dec_*] east M4 [expr {$core_ly + $macro_128 + 2}] [expr {min($middle + 10, $keepout_ly - 2)}]

  set centre [expr {$die_width / 2}]
  set ahb [concat [ports h*] [ports fab_*]]
  spread $ahb south M5 [expr {$centre - 20}] [expr {$centre + 8}]
  spread [list core_rst_n core_clk] south M5 [expr {$centre + 9}] [expr {$centre + 11}]

  set scan {}
  foreach name [ports scan_in*] {
    regexp {\[(\d+)\]} $name -> index
    lappend scan [list $index $name scan_out\[$index\]]
  }
  set scan_names {}
  foreach pair [lsort -integer -index 0 $scan] {
    lappend scan_names [lindex $pair 1] [lindex $pair 2]
  }
  spread $scan_names north M5 [expr {$core_lx + 2}] [expr {$keepout_lx - 2}]
  spread [list scan_en test_mode] north M5 [expr {$centre - 1}] [expr {$centre + 1}]
}

write_db $flow_dir/2_macros.odb
