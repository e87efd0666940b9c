# Kohuhu-SD release 1.4: the 1.3 function with the mends of the dispatcher,
# the decision order and the register bank, laid out anew by the main flow
# at 870 ps on the die and pins of 1.2. The limits are the specification's,
# in the locked file of the grade.
include = ["signoff/kohuhu_sd.limits.toml", "signoff/kohuhu_sd.power.toml"]
design = "release14/kohuhu_sd_r14.json"

# A flat block of over 100,000 cells: every tool gets three times its time.
patience = 3

[files]
synth = "build/r14/synth.v"
def = "build/r14/final.def"
gds = "build/r14/final.gds"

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

# scan flops and chains are put in by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Synthesis packs the egress order queue, 36 entries of 3 bits, into nine
# words of 12 bits, so its registers carry names that the RTL comparison
# cannot pair. The equivalence tool proves the final netlist equal to the
# RTL (make r14-equiv), and sign-off's equiv proves it against the synthesis.
[[retimed]]
registers = ["u_egress.*"]
reason = "synthesis packs the 36 three-bit entries of the egress order queue into nine 12-bit words, so its registers have names that the RTL comparison cannot pair; make r14-equiv proves the final netlist equal to the RTL"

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
reason = "request and acknowledge of the four-phase register and snapshot handshakes, each through a two-flop sd_sync; the configuration request is cleared by no reset and falls on the acknowledge or while CORE_RESET is set"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
modes = ["func"]
reason = "the fabric reset pin clears only its own synchronizer chain and the acknowledge synchronizers that the fabric side owns"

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
reason = "CTRL, CAP and SCALE are one word that neither reset clears and that changes only when an update starts, with the request low and its acknowledge seen low, so it is held from the request to the acknowledge; the core takes it on the synchronized request while its acknowledge is low, and holds the acknowledge set through its own reset"

# faults of the drop flag, as in 1.2, each planted in the patched copy of the RTL
[[fault]]
name = "drop_flag_not_cleared"
build = "sed -i '/logic dropped_q;/,/dropped_q <= 1.b1;/s/(at_s0 & s0_clear)/(rst)/' build/r14/rtl/sd_heap.sv"
fails = "bench"

[[fault]]
name = "drop_flag_never_set"
build = "sed -i 's/dropped_q <= 1.b1;/dropped_q <= dropped_q;/' build/r14/rtl/sd_heap.sv"
fails = "bench"

# faults of the core reset crossing
# One fabric reader moved back to the catch's output must fail the crossing
# check. The unit bench of the register bank must catch a chain that skips
# the catch and a snapshot gate still enabled by the reset.
[[fault]]
name = "core_reset_chain_skips_catch"
build = "sed -i 's/[.]d  (core_open_caught)/.d  (core_ports_open)/' build/r14/rtl/sd_regs.sv"
command = "make -C tests/unit/regs core-reset-read RTL=../../../build/r14/rtl RELEASE=1.3 CORE_PERIOD=870 BUILD=../../../build/regs_fault"
says = "ERROR"

[[fault]]
name = "snapshot_taken_in_reset"
build = "sed -i 's/[.]enable   (snapshot_take)/.enable   (snapshot_take || rst)/' build/r14/rtl/sd_regs_core.sv"
command = "make -C tests/unit/regs core-reset-read RTL=../../../build/r14/rtl RELEASE=1.3 CORE_PERIOD=870 BUILD=../../../build/regs_fault"
says = "ERROR"

# faults of the register-bank mends, each planted in the patched copy of the
# RTL and caught by the register bank's unit bench of resets. Either half of
# the core reset's mend (the acknowledge set in reset, the request dropped
# while CORE_RESET is set) closes the stale word alone, so the first fault
# takes both back.
[[fault]]
name = "update_taken_after_core_reset"
build = "sed -i 's/config_ack <= 1.b1;/config_ack <= 0;/' build/r14/rtl/sd_regs_core.sv && sed -i 's/end else if (config_ack || core_reset) begin/end else if (config_ack) begin/' build/r14/rtl/sd_regs_fab.sv"
command = "make -C tests/unit/regs update-reset RTL=../../../build/r14/rtl CORE_PERIOD=870 BUILD=../../../build/regs_fault"
says = "FAIL"

[[fault]]
name = "word_changed_in_fabric_reset"
build = "sed -i -z 's/if (config_start) begin\\n      config_word/if (config_start || rst) begin\\n      config_word/' build/r14/rtl/sd_regs_fab.sv"
command = "make -C tests/unit/regs fabric-reset-word RTL=../../../build/r14/rtl CORE_PERIOD=870 BUILD=../../../build/regs_fault"
says = "FAIL"

# faults of the dispatch and order mends, caught by the port tests: a vector
# parked in a busy engine while another has an unclaimed free context, and
# a decision register loaded by any repeating final pass
[[fault]]
name = "vector_parked_in_busy_engine"
build = "sed -i 's/if (!engine_found \\&\\& unclaimed == .0 \\&\\& engine_open\\[i\\]) begin/if (!engine_found \\&\\& engine_open[i]) begin/' build/r14/rtl/sd_dispatch.sv"
command = "make -C tests/ports sweep RTL=../../build/r14/rtl CORE_PERIOD=870 BUILD=../../build/ports_fault JOBS=4"
says = "result=FAIL"

[[fault]]
name = "decision_register_out_of_completion_order"
build = "sed -i 's/assign s7_hand = s7_final \\&\\& !dr_valid \\&\\& (order_count == 4.d0 || order\\[0\\] == stage_context\\[7\\]);/assign s7_hand = s7_final \\&\\& !dr_valid;/' build/r14/rtl/sd_engine.sv"
command = "make -C tests/ports slow RTL=../../build/r14/rtl CORE_PERIOD=870 BUILD=../../build/ports_fault JOBS=4"
says = "result=FAIL"
