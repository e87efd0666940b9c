# Commands of the synthesis and layout tools, included by the Makefile

# synthesis: gatesyn runs tools/synth.tcl with FILE_LIST OUT_DIR PLATFORM_DIR
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTH_SCRIPT = tools/synth.tcl
# synthesis of a metal-only fix into the spare cell types: SOURCE TOP OUT_NETLIST
SYNTHESIZE_SPARES = FLOW_HOME=$(FLOW_HOME) gatesyn tools/synth_spares.tcl
SPARE_SYNTH_SCRIPT = tools/synth_spares.tcl

# layout: laypnr runs one flow script and exits, with its errors as failures
LAYOUT = laypnr -exit
# options that only laypnr has, sourced by the flow scripts
export LAYOUT_HOOKS := tools/laypnr_hooks.tcl

# tool versions, hashed with each stage's inputs
TOOL_VERSIONS = gatesyn --version; laypnr -version

# equivalence: eqcheck proves a netlist against the RTL, in tools/equiv.sh
EQUIVALENCE = tools/equiv.sh
