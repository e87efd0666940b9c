# Taps and power grid
source flow/libraries.tcl
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/2_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# taps
# Rows are cut a micron clear of the macros. Every row piece, the short ones
# in the pin channels too, starts and ends with a tap, and longer rows get
# more within the kit's 30 um.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1 -halo_width_y 1

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M1 and M2 follow the rows as the platform draws them, M5 crosses every
# macro at least once per supply (5.4 um pitch over 8.36 um macros) to join
# their M4 pins, and M6 and M7 carry the current. The M7 pairs repeat every
# 8 um with VSS 4 um right of VDD, so that both 40 um feed arrays, half a
# pitch apart, land on straps of their own net.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
set m7_width 0.544
set m7_pitch 8.0
set m7_offset 2.0
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset $m7_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts of the default array stand 34 nm apart, under the deck's 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# register files
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 1.0
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# feed points
# A regular 40 um array for each rail on its own M7 straps, VSS offset from
# VDD by half the array pitch both ways.
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set array_pitch 40.0
set first_x [expr {$core_lx + $m7_offset + $m7_width / 2}]
set first_y [expr {$core_ly + $array_pitch / 4}]
set sources [open $flow_dir/power_sources.toml w]
puts $sources "# Supply feed points on M7, written by flow/grid.tcl"
puts $sources "\[power.sources\]"
foreach net {VDD VSS} shift {0 0.5} {
  set points {}
  for {set y [expr {$first_y + $shift * $array_pitch}]} {$y < $core_uy} {set y [expr {$y + $array_pitch}]} {
    for {set x [expr {$first_x + $shift * $array_pitch}]} {$x < $core_ux - $m7_width} {set x [expr {$x + $array_pitch}]} {
      lappend points [format {["M7", %.3f, %.3f]} $x $y]
    }
  }
  puts $sources "$net = \[[join $points {, }]\]"
  puts "grid: [llength $points] feed points for $net"
}
close $sources

write_db $flow_dir/3_grid.odb
