# Kohuhu-SD release 2.1, the 1.25 GHz grade: the 2.0 function with the
# mends of the dispatcher, the decision order and the register bank, laid
# out anew by the main flow at 800 ps on the die and pins of 1.2. The limits
# are the specification's, in the locked file of the grade.
include = ["signoff/kohuhu_sd_1250.limits.toml", "signoff/kohuhu_sd.power.toml"]
design = "release21/kohuhu_sd_r21.json"

# A flat block of over 100,000 cells: every tool gets three times its time.
patience = 3

[files]
synth = "build/r21/synth.v"
def = "build/r21/final.def"
gds = "build/r21/final.gds"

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

# As for 1.x: the typical views carry no power of their own, and the
# specification's 3.3 mW and 2.2 mW a register file are added instead.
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
# every port in shift, with 30% of the 800 ps core period outside the block.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.240]
output_ns = [0.0, 0.240]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The constraints are those of 1.x, with the grade's core period.
[[mode]]
name = "func"
sdc = ["constraints/kohuhu_sd.sdc"]
vars = { CORE_PERIOD = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/kohuhu_sd.sdc"]
vars = { CORE_PERIOD = "800" }

# scan flops and chains are put in by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Synthesis packs the egress order queue, 36 entries of 3 bits, into nine
# words of 12 bits, so its registers carry names that the RTL comparison
# cannot pair. The equivalence tool proves the final netlist equal to the
# RTL (make r21-equiv), and sign-off's equiv proves it against the synthesis.
[[retimed]]
registers = ["u_egress.*"]
reason = "synthesis packs the 36 three-bit entries of the egress order queue into nine 12-bit words, so its registers have names that the RTL comparison cannot pair; make r21-equiv proves the final netlist equal to the RTL"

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
from = ["u_regs.u_core.config_ack", "u_regs.u_core.snapshot_ack", "u_regs.u_fab.config_request", "u_regs.u_fab.snapshot_request"]
reason = "request and acknowledge of the four-phase register and snapshot handshakes, each through a two-flop sd_sync; the configuration request is cleared by no reset and falls on the acknowledge or while CORE_RESET is set"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.ports_open"]
stages = 3
reason = "the core port gate, which the fabric side shows as CORE_RESET, passes the catch flop that core_rst_n clears and then a two-flop sd_sync_plain that no reset clears, so fabric logic reads it only after three fab_clk flops"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
modes = ["func"]
reason = "the fabric reset pin clears only its own synchronizer chain and the acknowledge synchronizers that the fabric side owns"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset pin clears its own synchronizer chain, the core side's request synchronizers and, in the fabric domain, only the catch flop of CORE_RESET, which two fab_clk flops follow before any fabric logic reads it"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.snapshot"]
to = ["u_regs.u_fab.read_data"]
reason = "the snapshot word is held from its capture until the request falls, and the fabric side takes it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_fab.config_word"]
to = ["u_regs.u_core.cap", "u_regs.u_core.enable", "u_regs.u_core.scale"]
reason = "CTRL, CAP and SCALE are one word that neither reset clears and that changes only when an update starts, with the request low and its acknowledge seen low, so it is held from the request to the acknowledge; the core takes it on the synchronized request while its acknowledge is low, and holds the acknowledge set through its own reset"

# faults of the drop flag and the owed count, as in 1.2, each planted in the
# patched copy of the RTL
[[fault]]
name = "drop_flag_not_cleared"
build = "sed -i '/logic dropped_q;/,/dropped_q <= 1.b1;/s/(at_s0 & s0_clear)/(rst)/' build/r21/rtl/sd_heap.sv"
fails = "bench"

[[fault]]
name = "drop_flag_never_set"
build = "sed -i 's/dropped_q <= 1.b1;/dropped_q <= dropped_q;/' build/r21/rtl/sd_heap.sv"
fails = "bench"

[[fault]]
name = "drop_flag_other_context"
build = "sed -i 's/dr_drop <= context_dropped.stage_context.7/dr_drop <= context_dropped[stage_context[6/' build/r21/rtl/sd_engine.sv"
fails = "bench"

[[fault]]
name = "drop_flag_set_in_next_context"
build = "sed -i 's/(s12_context == CONTEXT)/(s11_context == CONTEXT)/' build/r21/rtl/sd_heap.sv"
fails = "bench"

[[fault]]
name = "owed_fours_never_taken"
build = "sed -i 's/assign four_up = .*/assign four_up = four_down;/' build/r21/rtl/sd_heap.sv"
command = "make -C tests/unit/heap drops-owed RTL=../../../build/r21/rtl"
says = "ERROR"

[[fault]]
name = "owed_fours_never_returned"
build = "sed -i 's/assign four_down = .*/assign four_down = four_up;/' build/r21/rtl/sd_heap.sv"
command = "make -C tests/unit/heap drops-owed RTL=../../../build/r21/rtl"
says = "ERROR"

# faults of the register-bank mends, each planted in the patched copy of the
# RTL and caught by the register bank's unit bench of resets. Either half of
# the core reset's mend (the acknowledge set in reset, the request dropped
# while CORE_RESET is set) closes the stale word alone, so the first fault
# takes both back.
[[fault]]
name = "update_taken_after_core_reset"
build = "sed -i 's/config_ack <= 1.b1;/config_ack <= 0;/' build/r21/rtl/sd_regs_core.sv && sed -i 's/end else if (config_ack || core_reset) begin/end else if (config_ack) begin/' build/r21/rtl/sd_regs_fab.sv"
command = "make -C tests/unit/regs update-reset RTL=../../../build/r21/rtl CORE_PERIOD=800 BUILD=../../../build/regs_fault"
says = "FAIL"

[[fault]]
name = "word_changed_in_fabric_reset"
build = "sed -i -z 's/if (config_start) begin\\n      config_word/if (config_start || rst) begin\\n      config_word/' build/r21/rtl/sd_regs_fab.sv"
command = "make -C tests/unit/regs fabric-reset-word RTL=../../../build/r21/rtl CORE_PERIOD=800 BUILD=../../../build/regs_fault"
says = "FAIL"

[[fault]]
name = "core_reset_chain_cleared_by_fabric_reset"
build = "sed -i -z 's/sd_sync_plain u_sync_core_reset (\\n    .clk(fab_clk),/sd_sync u_sync_core_reset (\\n    .clk(fab_clk),\\n    .rst_n(fab_rst_n),/' build/r21/rtl/sd_regs.sv"
command = "make -C tests/unit/regs fabric-reset-read RTL=../../../build/r21/rtl CORE_PERIOD=800 BUILD=../../../build/regs_fault"
says = "FAIL"

# faults of the dispatch and order mends, caught by the port tests: a vector
# parked in a busy engine while another has an unclaimed free context, and
# a decision register loaded by any repeating final pass
[[fault]]
name = "vector_parked_in_busy_engine"
build = "sed -i 's/if (!engine_found \\&\\& unclaimed == .0 \\&\\& engine_open\\[i\\]) begin/if (!engine_found \\&\\& engine_open[i]) begin/' build/r21/rtl/sd_dispatch.sv"
command = "make -C tests/ports sweep RTL=../../build/r21/rtl CORE_PERIOD=800 BUILD=../../build/ports_fault JOBS=4"
says = "result=FAIL"

[[fault]]
name = "decision_register_out_of_completion_order"
build = "sed -i 's/assign s7_hand = s7_final \\&\\& !dr_valid \\&\\& (order_count == 4.d0 || order\\[0\\] == stage_context\\[7\\]);/assign s7_hand = s7_final \\&\\& !dr_valid;/' build/r21/rtl/sd_engine.sv"
command = "make -C tests/ports slow RTL=../../build/r21/rtl CORE_PERIOD=800 BUILD=../../build/ports_fault JOBS=4"
says = "result=FAIL"
