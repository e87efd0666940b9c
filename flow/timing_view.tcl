# Liberty timing view of the routed block at one corner
# Only that corner is loaded, because with several the fast view takes the
# slow clock-to-output and hides hold at the top.
set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typ TT fast FF} $corner]
set_thread_count $::env(THREADS)

read_lef $platform/asap7_tech_7m.lef
foreach vt {L SL R} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeregfile_128x64.lef
read_lef $platform/fakeregfile_64x64.lef

# The register files have one typical view, which serves every corner.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  foreach group {INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
    read_liberty $nldm/asap7sc7p5t_[format $group $vt $tag].lib.gz
  }
}
read_liberty $nldm/fakeregfile_128x64.lib
read_liberty $nldm/fakeregfile_64x64.lib
read_db $flow_dir/final.odb

# constraints
# The views are of the functional mode, from the hand-off's own flat
# constraints less their set_driving_cell lines. Those name the slow
# library and would count the port driver into every arc of the view.
set source [open $flow_dir/handoff/kohuhu_sd_func.sdc]
set commands [split [string map [list "\\\n" " "] [read $source]] "\n"]
close $source
set kept [lsearch -all -inline -not -glob $commands "set_driving_cell *"]
if {[llength $kept] == [llength $commands]} {
  error "timing_view: no set_driving_cell line in kohuhu_sd_func.sdc"
}
set view_sdc $flow_dir/handoff_work/view_$corner.sdc
file mkdir [file dirname $view_sdc]
set target [open $view_sdc w]
puts $target [join $kept "\n"]
close $target
read_sdc $view_sdc
read_spef $flow_dir/handoff/kohuhu_sd_$corner.spef

write_timing_model -library_name kohuhu_sd_$corner -cell_name kohuhu_sd $flow_dir/handoff/kohuhu_sd_$corner.lib
