# LEF abstract of the routed block
source flow/libraries.tcl
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/final.odb

# Every routing layer in use is blocked over the whole die, with the pins
# cut out, so the top sees no gaps that the block's own wires would break.
write_abstract_lef -bloat_occupied_layers $flow_dir/handoff/kohuhu_sd.lef
