# Kohuhu-SD release 1.3: the core reset crossing fixed as a metal-only ECO on
# the routed 1.2 database. The limits are the specification's, in the locked
# file, as for releases 1.0 to 1.2; the rest follows the ECO.
include = ["signoff/kohuhu_sd.limits.toml", "signoff/kohuhu_sd.power.toml"]
design = "eco/kohuhu_sd_eco3.json"

# A flat block of over 100,000 cells: every tool gets three times its time.
patience = 3

[files]
synth = "build/eco3/synth.v"
def = "build/eco3/final.def"
gds = "build/eco3/final.gds"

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

# As for 1.0 to 1.2: the typical views carry no power of their own, and the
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

# The ECO is metal-only: every cell of 1.2, fill included, keeps its master,
# place and orientation, and the outline and pins stay. The clock tree keeps
# its cells and places; the two spare flops that the fix takes move their
# clock pins, in metal, from a leaf of the snapshot's gated core_clk to the
# free-running fab_clk leaf of the core reset's synchronizer.
[frozen]
start = "build/eco2/final.def"
keep = ["base_layers", "placement", "outline", "clock_tree", "pins"]
except = ["spare_r3_c10_flop0", "spare_r3_c10_flop1"]
reason = "the two spare flops that release 1.3 puts behind the core reset's synchronizer run on fab_clk, so their clock pins move in metal from their core_clk leaf to clknet_leaf_13_fab_clk, the synchronizer's own leaf, which no clock gate drives"

# scan flops and chains are put in by the layout flow; the ECO's new flops
# join existing chains
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the flops of the 1.1 and 1.2 ECOs are spliced into the chains beside a flop of their own leaf, and the two flops of the 1.3 ECO stay off the chains like every synchronizer"

# AHB-Lite fields that the interface leaves undecoded: every transfer is a
# 32-bit word access, bursts and protection are not used, and SEQ and NONSEQ
# transfers are served alike.
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hburst", "hprot", "hsize", "htrans[0]"]
reason = "AHB-Lite fields that the interface leaves undecoded (word access only, no burst or protection use, SEQ served as NONSEQ)"

# clock-domain crossings, all inside sd_regs and the reset blocks
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.ports_open"]
stages = 4
reason = "the core port gate, which the fabric side shows as CORE_RESET, passes the two-flop sd_sync that core_rst_n clears and then two fab_clk flops without a clear, so fabric logic reads it only after four fab_clk flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core.config_ack", "u_regs.u_core.snapshot_ack", "u_regs.u_fab.config_request", "u_regs.u_fab.snapshot_request"]
reason = "request and acknowledge of the four-phase register and snapshot handshakes, each through a two-flop sd_sync"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
modes = ["func"]
reason = "the fabric reset pin clears only its own synchronizer chain and the synchronizers that the fabric side owns"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset pin clears its own synchronizer chain, the core side's request synchronizers and, in the fabric domain, only the two catch flops of CORE_RESET, which two fab_clk flops follow before any fabric logic reads it"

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

# targets of the ECO (derived in runs/eco3.rst)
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
max = 30

# faults of the drop flag, as in 1.2, each planted in the patched copy of the RTL
[[fault]]
name = "drop_flag_not_cleared"
build = "sed -i '/logic dropped_q;/,/dropped_q <= 1.b1;/s/(at_s0 & s0_clear)/(rst)/' build/eco3/rtl/sd_heap.sv"
fails = "bench"

[[fault]]
name = "drop_flag_never_set"
build = "sed -i 's/dropped_q <= 1.b1;/dropped_q <= dropped_q;/' build/eco3/rtl/sd_heap.sv"
fails = "bench"

# faults of the core reset crossing
# One fabric reader moved back to the catch's output must fail the crossing
# check. The unit bench of the register bank must catch a chain that skips
# the catch and a snapshot gate still enabled by the reset.
[[fault]]
name = "reader_on_catch_output"
build = "sed -i -e 's/ ( _120395_ A ) + USE SIGNAL/ + USE SIGNAL/' -e 's/^    - _033031_ ( /    - _033031_ ( _120395_ A ) ( /' build/eco3/final.def"
needs = ["build/eco3/final.def"]
fails = "crossings"

[[fault]]
name = "core_reset_chain_skips_catch"
build = "sed -i 's/[.]d  (core_open_caught)/.d  (core_ports_open)/' build/eco3/rtl/sd_regs.sv"
command = "make -C tests/unit/regs core-reset-read RTL=../../../build/eco3/rtl RELEASE=1.3 CORE_PERIOD=870 BUILD=../../../build/regs_fault"
says = "ERROR"

[[fault]]
name = "snapshot_taken_in_reset"
build = "sed -i 's/[.]enable   (snapshot_take)/.enable   (snapshot_take || rst)/' build/eco3/rtl/sd_regs_core.sv"
command = "make -C tests/unit/regs core-reset-read RTL=../../../build/eco3/rtl RELEASE=1.3 CORE_PERIOD=870 BUILD=../../../build/regs_fault"
says = "ERROR"
