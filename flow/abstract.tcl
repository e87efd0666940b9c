# LEF abstract of the routed block
# The router's shapes are grown and merged on every layer here. The
# hand-off's script then closes M1 to M4 over the die and keeps the shapes
# on M5 to M7, where the chip can route between the straps.
set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)
read_db $flow_dir/final.odb
file mkdir $flow_dir/handoff_work
write_abstract_lef $flow_dir/handoff_work/kohuhu_sd_shapes.lef
