rtl/sd_pkg.sv
rtl/sd_engine.sv
rtl/sd_engine_csa.sv
rtl/sd_engine_square.sv
rtl/sd_cancel.sv
rtl/sd_enumerate.sv
rtl/sd_node_store.sv
rtl/sd_factor_store.sv
rtl/sd_sram_128x64.sv
rtl/sd_clock_gate.sv
macros/fakeregfile_128x64.v
tests/unit/common/ICGx1_ASAP7_75t_L.v
tests/unit/engine/tb_engine.sv
