# LEF abstract and constraints of the routed block
source flow/libraries.tcl
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/final.odb

# Every routing layer in use is blocked over the whole die, with the pins
# cut out, so the top sees no gaps that the block's own wires would break.
write_abstract_lef -bloat_occupied_layers $flow_dir/handoff/kohuhu_sd.lef

# constraints
# The functional mode is written out flat, with the port budgets resolved
# against this layout's clock arrival, so that it needs no helper script.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc constraints/kohuhu_sd.sdc
set_propagated_clock [all_clocks]
write_sdc $flow_dir/handoff/kohuhu_sd.sdc
