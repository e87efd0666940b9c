# Kohuhu-SD 1.25 GHz speed grade sign-off limits, from the specification

kind = "block"
kit = "asap7"

# ceiling on synthesized cells, twice the 82,000 estimate
cells = 164000

# the block's share of the 3%: the chip keeps 0.5% from its bumps to the feed landings
[limits]
ir_drop_pct = 2.5

# seven-metal stack
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# macro power assumed for IR drop: 3 mW and 2 mW at 1.15 GHz, scaled to 1.25 GHz and rounded up
[power]
macro_mw.fakeregfile_128x64 = 3.3
macro_mw.fakeregfile_64x64 = 2.2

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.500
uncertainty_ns = [0.008, 0.026]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

# west streams: the neighbours' delays stay as at 1.15 GHz
[[timing.port]]
name = "fct_*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.390]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "vec_*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.390]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# east stream
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.390]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# AHB-Lite, south
[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.250]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# throughput at the cap, four engines
[[goal]]
figure = "bench_cycles_per_vector"
max = 6.0

# latency without contention, last input beat to decision beat
[[goal]]
figure = "bench_max_latency_cycles"
max = 216

# outline of releases 1.0 to 1.2, so the chip can take either grade: 256.4 um x 172.0 um of die
[[goal]]
figure = "die_area_um2"
min = 44050
max = 44150

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.485
max = 1.515

# the same die as releases 1.0 to 1.2, to the nanometre
[[goal]]
figure = "die_width_um"
min = 256.391
max = 256.393

[[goal]]
figure = "die_height_um"
min = 171.989
max = 171.991
