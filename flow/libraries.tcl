# Technology, cells and timing views of the seven-metal platform
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

read_lef $platform/asap7_tech_7m.lef
foreach vt {L SL R} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeregfile_128x64.lef
read_lef $platform/fakeregfile_64x64.lef

# slow corner for setup, fast for hold
# LVT comes first and sets the units. The register files have one typical
# view, which serves both corners.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT RVT} {
    read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    foreach group {INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
      read_liberty -corner $corner $nldm/asap7sc7p5t_[format $group $vt $tag].lib.gz
    }
  }
  read_liberty -corner $corner $nldm/fakeregfile_128x64.lib
  read_liberty -corner $corner $nldm/fakeregfile_64x64.lib
}

# speed grade
# 1150 for releases 1.0 to 1.4, 1250 for releases 2.0 and 2.1
set ::grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 1150}]

# Releases 1.4, 2.0 and 2.1 take their pin shapes from a table and place
# spare cells for later metal-only fixes; 1.0 spreads its pins afresh.
set ::pin_table [expr {[info exists ::env(PIN_TABLE)] ? $::env(PIN_TABLE) : ""}]
set ::spares [expr {[info exists ::env(SPARES)] && $::env(SPARES) eq "1"}]

# setup margin of the repairs before routing
# At 1.25 GHz placements drawn anew spread by about 15 ps at global route,
# so the repairs behind placement, the tree and the global route aim 10 ps
# past the period. The 1.15 GHz grade aims at the period itself.
set ::setup_margin [expr {$::grade eq "1250" ? 10 : 0}]

# cells the steps may add or resize to
# As in synthesis: thin cells stay out for routing, SLVT gives no clock
# gates, and RVT is only there for the constraints' port driver. The
# 1.15 GHz grade keeps SLVT off the flops too, for hold margin; at 1.25 GHz
# repair may take SLVT flops where hold allows.
set dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_* DFFLQx4_* DHL* DLL*
  ICG*_ASAP7_75t_SL
  *_ASAP7_75t_R
}
if {$::grade ne "1250"} {
  lappend dont_use *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL
}
set_dont_use $dont_use
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
