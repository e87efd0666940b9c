# Kohuhu-SD release 1.2: DROPS counts every drop, as a metal-only ECO on the
# routed 1.1 database. The limits are the specification's, in the locked
# file, as for releases 1.0 and 1.1; the rest follows the ECO.
include = ["signoff/kohuhu_sd.limits.toml", "signoff/kohuhu_sd.power.toml"]
design = "eco/kohuhu_sd_eco2.json"

# A flat block of over 100,000 cells: every tool gets three times its time.
patience = 3

[files]
synth = "build/eco2/synth.v"
def = "build/eco2/final.def"
gds = "build/eco2/final.gds"

# seven-metal stack, generated from the installed kit by scripts/make_platform.py
[platform]
lef = [
  "build/platform/asap7_tech_7m.lef",
  "build/platform/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/platform/asap7sc7p5t_28_SL_1x_220121a.lef",
  "build/platform/asap7sc7p5t_28_R_1x_220121a.lef",
]
gds = [
  "build/platform/asap7sc7p5t_28_L_220121a.gds",
  "build/platform/asap7sc7p5t_28_SL_220121a.gds",
  "build/platform/asap7sc7p5t_28_R_220121a.gds",
]

# As for 1.0 and 1.1: the typical views carry no power of their own, and the
# specification's 3 mW and 2 mW a register file are added instead.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "build/platform/fakeregfile_128x64_assumed_power.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", typical = "build/platform/fakeregfile_64x64_assumed_power.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.v"]

# Ports that the specification's limits leave out: the scan ports in func, and
# every port in shift, with 30% of the core period outside the block.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.261]
output_ns = [0.0, 0.261]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/kohuhu_sd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kohuhu_sd.sdc"]

# The ECO is metal-only: every cell of 1.1, fill included, keeps its master,
# place and orientation, and the outline and pins stay. The clock tree keeps
# its cells and places; the spare flops that the fix takes move their clock
# pins, in metal, from their leaf to the nearest free-running leaf.
[frozen]
start = "build/eco1/final.def"
keep = ["base_layers", "placement", "outline", "clock_tree", "pins"]
except = ["spare_*"]
reason = "the spare flops that release 1.2 takes count the owed drops on the free-running clock, as the heap's other drop registers do, so their clock pins move in metal from the nearest leaf, which may be gated, to the nearest free-running leaf of core_clk"

# scan flops and chains are put in by the layout flow; the ECO's new flops
# join existing chains
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the flops of both ECOs are spliced into the chains beside a flop of their own leaf"

# AHB-Lite fields that the interface leaves undecoded: every transfer is a
# 32-bit word access, bursts and protection are not used, and SEQ and NONSEQ
# transfers are served alike.
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hburst", "hprot", "hsize", "htrans[0]"]
reason = "AHB-Lite fields that the interface leaves undecoded (word access only, no burst or protection use, SEQ served as NONSEQ)"

# clock-domain crossings, all inside sd_regs and the reset blocks, as in 1.0 and 1.1
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.ports_open", "u_regs.u_core.config_ack", "u_regs.u_core.snapshot_ack", "u_regs.u_fab.config_request", "u_regs.u_fab.snapshot_request"]
reason = "request and acknowledge of the four-phase register and snapshot handshakes, and the core port gate that the fabric side shows as CORE_RESET, each through a two-flop sd_sync"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
modes = ["func"]
reason = "the fabric reset pin clears only its own synchronizer chain and the synchronizers that the fabric side owns"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset pin clears only its own synchronizer chain and the synchronizers that the core side owns"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.snapshot"]
to = ["u_regs.u_fab.read_data"]
reason = "the snapshot word is held from its capture until the request falls, and the fabric side takes it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_fab.config_word"]
to = ["u_regs.u_core.cap", "u_regs.u_core.enable", "u_regs.u_core.scale"]
reason = "CTRL, CAP and SCALE are held as one word from the request to the acknowledge, and the core takes them together on the synchronized request"

# targets of the ECO (derived in runs/eco2.rst)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 560

# faults of the drop flag, as in 1.1, each planted in the patched copy of the RTL
[[fault]]
name = "drop_flag_not_cleared"
build = "sed -i '/logic dropped_q;/,/dropped_q <= 1.b1;/s/(at_s0 & s0_clear)/(rst)/' build/eco2/rtl/sd_heap.sv"
fails = "bench"

[[fault]]
name = "drop_flag_never_set"
build = "sed -i 's/dropped_q <= 1.b1;/dropped_q <= dropped_q;/' build/eco2/rtl/sd_heap.sv"
fails = "bench"

[[fault]]
name = "drop_flag_other_context"
build = "sed -i 's/dr_drop <= context_dropped.stage_context.7/dr_drop <= context_dropped[stage_context[6/' build/eco2/rtl/sd_engine.sv"
fails = "bench"

[[fault]]
name = "drop_flag_set_in_next_context"
build = "sed -i 's/(s12_context == CONTEXT)/(s11_context == CONTEXT)/' build/eco2/rtl/sd_heap.sv"
fails = "bench"

# faults of the owed count, caught by the heap's unit bench, since no input
# at the ports makes an engine owe a drop (runs/drops_owed_search.rst)
[[fault]]
name = "owed_fours_never_taken"
build = "sed -i 's/assign four_up = .*/assign four_up = four_down;/' build/eco2/rtl/sd_heap.sv"
command = "make -C tests/unit/heap drops-owed RTL=../../../build/eco2/rtl"
says = "ERROR"

[[fault]]
name = "owed_fours_never_returned"
build = "sed -i 's/assign four_down = .*/assign four_down = four_up;/' build/eco2/rtl/sd_heap.sv"
command = "make -C tests/unit/heap drops-owed RTL=../../../build/eco2/rtl"
says = "ERROR"
