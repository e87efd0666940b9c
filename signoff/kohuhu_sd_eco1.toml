# Kohuhu-SD release 1.1: the drop flag, as a functional ECO on the routed
# 1.0 database. The limits are the specification's, in the locked file, as
# for release 1.0; the rest follows the ECO.
include = ["signoff/kohuhu_sd.limits.toml", "signoff/kohuhu_sd.power.toml"]
design = "eco/kohuhu_sd_eco1.json"

# A flat block of over 100,000 cells: every tool gets three times its time.
patience = 3

[files]
synth = "build/eco1/synth.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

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

# As for 1.0: the typical views carry no power of their own, and the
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

# The ECO keeps the 1.0 layout: no cell of it moves or goes, the outline and
# the pins stay, and the clock tree keeps its cells, places and sinks. The
# exceptions are the new registers and the spare flops, which are sinks on
# existing leaves, and the new port's pin. New gates and buffers move no
# start cell and are not tree sinks, so they need no entry.
[frozen]
start = "build/flow/final.def"
keep = ["placement", "outline", "clock_tree", "pins"]
except = [
  "g_engine[*].u_engine.u_heap.g_context[*].dropped_q*",
  "g_engine[*].u_engine.u_heap.drops_owed_last*",
  "g_engine[*].u_engine.dr_drop*",
  "u_egress.out_first[61]*",
  "u_egress.out_second[61]*",
  "dec_tuser[29]",
  "spare_*",
]
reason = "release 1.1 adds the drop flag's registers, which are new sinks on the leaves of their clock gates and of the free-running tree, the spare cells for later metal-only fixes, whose scan flops sit on the nearest core_clk leaf so that none is unclocked, and the dec_tuser[29] pin beside dec_tuser[28]"

# scan flops and chains are put in by the layout flow; the ECO's new flops
# join existing chains
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the ECO's flops are spliced into the chains beside a flop of their own leaf"

# AHB-Lite fields that the interface leaves undecoded: every transfer is a
# 32-bit word access, bursts and protection are not used, and SEQ and NONSEQ
# transfers are served alike.
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hburst", "hprot", "hsize", "htrans[0]"]
reason = "AHB-Lite fields that the interface leaves undecoded (word access only, no burst or protection use, SEQ served as NONSEQ)"

# clock-domain crossings, all inside sd_regs and the reset blocks, as in 1.0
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

# targets of the ECO (derived in runs/eco1.rst)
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
max = 3150

[[goal]]
figure = "nets_rerouted"
max = 1500

# faults of the new logic, each planted in the patched copy of the RTL
[[fault]]
name = "drop_flag_not_cleared"
build = "sed -i '/logic dropped_q;/,/dropped_q <= 1.b1;/s/(at_s0 & s0_clear)/(rst)/' build/eco1/rtl/sd_heap.sv"
fails = "bench"

[[fault]]
name = "drop_flag_never_set"
build = "sed -i 's/dropped_q <= 1.b1;/dropped_q <= dropped_q;/' build/eco1/rtl/sd_heap.sv"
fails = "bench"

[[fault]]
name = "drop_flag_other_context"
build = "sed -i 's/dr_drop <= context_dropped.stage_context.7/dr_drop <= context_dropped[stage_context[6/' build/eco1/rtl/sd_engine.sv"
fails = "bench"

[[fault]]
name = "drop_flag_set_in_next_context"
build = "sed -i 's/(s12_context == CONTEXT)/(s11_context == CONTEXT)/' build/eco1/rtl/sd_heap.sv"
fails = "bench"

[[fault]]
name = "drop_flag_multiple_drops_only"
build = "sed -i 's/drops_owed_q >= drops_owed_last/drops_owed_q > drops_owed_last/' build/eco1/rtl/sd_heap.sv"
fails = "bench"
