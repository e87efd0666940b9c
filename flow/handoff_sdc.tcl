# Flat constraints of one mode for the hand-off
source flow/libraries.tcl
set flow_dir $::env(FLOW_DIR)
set mode $::env(HANDOFF_MODE)
read_db $flow_dir/final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/final_$corner.spef
}

# The port budgets name the register whose clock arrives nearest the mean,
# so the constraints are read with the tree in place and the routed
# parasitics loaded. write_sdc then resolves the helper that they source
# into plain commands.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc constraints/kohuhu_sd.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $flow_dir/handoff/kohuhu_sd_$mode.sdc
