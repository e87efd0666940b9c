# Synthesis of a metal-only fix into the spare cell types, with gatesyn
#   gatesyn tools/synth_spares.tcl SOURCE TOP OUT_NETLIST
lassign $argv source top out

# Only the combinational types that the spare clusters hold may be used.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $nldm/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $nldm/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_liberty $nldm/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
set spare_types {NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L AO22x1_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set barred {}
foreach cell [get_lib_cells */*] {
  if {[lsearch -exact $spare_types [get_name $cell]] < 0} { lappend barred [get_name $cell] }
}
set_dont_use $barred

read_rtl -top $top $source

# The spares lie far apart, so the logic is built for depth: every path
# through it gets 300 ps, which it can only meet with few levels.
create_clock -name budget -period 240
set_input_delay 0 -clock budget [all_inputs]
set_output_delay 0 -clock budget [all_outputs]
# The reset arrives late from its tree, so it enters at the last level.
set_input_delay 160 -clock budget [get_ports rst_n]

synthesize
write_netlist $out
report_cell_usage -flat
