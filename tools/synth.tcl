# Synthesis of kohuhu_sd with gatesyn
#   gatesyn tools/synth.tcl FILE_LIST OUT_DIR PLATFORM_DIR
lassign $argv file_list out_dir platform
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]
set_thread_count $threads

# libraries, slow corner
# LVT comes first, so it gives the units, the flops and the clock buffers.
# RVT is read for the port driver of the constraints, and is barred
# otherwise.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
    read_liberty $nldm/asap7sc7p5t_[format $group $vt].lib.gz
  }
}
read_liberty $nldm/fakeregfile_128x64.lib
read_liberty $nldm/fakeregfile_64x64.lib

# wires of the seven-metal stack
read_lef $platform/asap7_tech_7m.lef
read_lef $platform/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/fakeregfile_128x64.lef
read_lef $platform/fakeregfile_64x64.lef
flow_source $platform/setRC.tcl

# cells
# Every flop must have a scan twin for the swap after the floorplan: the Q
# flops (DFFHQx4, DFFLQx4) have none. Scan flops and clock gates come only
# from the flow and the RTL. The platform's thin cells stay barred for
# routing. SLVT gives no flops, and RVT nothing at all.
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL*
  DFF*_ASAP7_75t_SL
  *_ASAP7_75t_R
}

# registers as written
# Equivalence and signoff's logic checks pair registers by name, so none may
# be dropped, joined or inverted. The dispatcher's in_use and settle_bundle
# are reached only at constant indexes, and their rows would be joined into
# one word. The list keeps the rows apart, as signoff's RTL reader does.
set like $out_dir/registers_like.txt
set handle [open $like w]
foreach {array rows width} {u_dispatch.in_use 16 6 u_dispatch.settle_bundle 2 4} {
  for {set row 0} {$row < $rows} {incr row} {
    for {set bit 0} {$bit < $width} {incr bit} {
      puts $handle "$array\[$row\]\[$bit\]"
    }
  }
}
close $handle
set_register_policy -like $like keep
set_keep_registers
set_design_rules -same_polarity

# SLVT share
# The leakier twin is priced up so that SLVT stays on the late paths only.
set slvt_price [expr {[info exists ::env(SLVT_PRICE)] ? $::env(SLVT_PRICE) : 0.04}]
set_layout_estimate -figures [list leak_price $slvt_price]

# sources
set files {}
set list [open $file_list]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $list
# NUM_ENGINES in the environment overrides the RTL's value, for the size
# study of the engine count; the flow never sets it.
set parameters {}
if {[info exists ::env(NUM_ENGINES)]} {
  lappend parameters -parameter NUM_ENGINES=$::env(NUM_ENGINES)
}
# Bits of unpacked arrays and structs take the names of signoff's RTL reader,
# which counts over the whole array (stage_valid[6] is element 1), and values
# that the language leaves open take those of its Yosys.
read_rtl -top kohuhu_sd -arrays bits -undefined yosys68 {*}$parameters {*}$files
read_sdc -read_dir /opt/signoff constraints/kohuhu_sd.sdc

# The clock gates stay even where their enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# The inner stages guide the equivalence check of the layout's netlist.
synthesize -stages $out_dir/stages

# results
file mkdir $out_dir/reports
write_netlist $out_dir/synth.v
report_results > $out_dir/reports/synth_results.txt
report_cell_usage -flat > $out_dir/reports/synth_cells.txt
report_estimate > $out_dir/reports/synth_estimate.txt
report_checks -path_count 4 > $out_dir/reports/synth_paths.txt
write_register_record -flat $out_dir/reports/synth_registers.tsv
