# Kohuhu-SD timing constraints (ps, fF)

# Signoff names the mode in SIGNOFF_MODE. The flow sets none and times the
# functional clocks with scan_en and test_mode left free, so that repair also
# sees the shift paths and buffers the scan enable.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "kohuhu_sd.sdc: unknown mode $mode"
}

# speed grade
# The core clock's period in ps: 870 for releases 1.0 to 1.2, the default,
# and 800 for the 1.25 GHz grade of release 2.0, which sets CORE_PERIOD
# (sign-off's mode variable, or the environment in synthesis and layout).
if {[info exists ::CORE_PERIOD]} {
  set grade_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
  set grade_period $::env(CORE_PERIOD)
} else {
  set grade_period 870
}
if {$grade_period ni {870 800}} {
  error "kohuhu_sd.sdc: no speed grade with a core period of $grade_period ps"
}

# clocks
if {$mode eq "shift"} {
  set core_period 10000
  set fab_period 10000
} else {
  set core_period $grade_period
  set fab_period 2500
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
if {$mode eq "func"} {
  # Scan is idle in functional mode: shift off and clock gates under their enables.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
  # Shift mode loads the chains with every clock gate open.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so every path through them
# carries twice the derate of the standard cells.
set register_files [get_lib_cells */fakeregfile_*]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late 1.10 -cell_delay $register_files

# core_clk: west and east streams
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set stream_inputs [get_ports {fct_tvalid fct_tdata* fct_tuser* fct_tlast vec_tvalid vec_tdata* vec_tuser* dec_tready}]
set stream_outputs [get_ports {fct_tready vec_tready dec_tvalid dec_tdata* dec_tuser*}]
set_input_delay {*}$core_outside -max 350 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 390 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# fab_clk: AHB-Lite slave
set fab_outside [at_mean_arrival fab_clk]
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hrdata* hresp}]
set_input_delay {*}$fab_outside -max 1250 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max 1250 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# scan chains
# A chain starts and ends in either domain, so its ports are timed against
# both clocks. 30% of the core period is left outside, on the tester's side.
set scan_budget [expr {round(0.3 * $core_period)}]
set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
set_input_delay {*}$fab_outside -max $scan_budget -add_delay [get_ports scan_in*]
set_input_delay {*}$fab_outside -min 0 -add_delay [get_ports scan_in*]
set_output_delay {*}$fab_outside -max $scan_budget -add_delay [get_ports scan_out*]
set_output_delay {*}$fab_outside -min 0 -add_delay [get_ports scan_out*]
if {$mode eq "flow"} {
  set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]
}

# resets
# Both resets are asserted asynchronously into a synchronizer with an
# asynchronous clear, so they have no clock of their own. The catch is
# bounded to one period of its domain.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
# Release is resynchronized by two more flops, so removal needs no hold check.
set_false_path -hold -from [get_ports core_rst_n]
# The fabric reset is caught the same way within one fabric period.
set_max_delay -ignore_clock_latency -from [get_ports fab_rst_n] $fab_period
# Its release is resynchronized in the fabric domain.
set_false_path -hold -from [get_ports fab_rst_n]

# clock-domain crossings
# Control crosses through two-flop synchronizers, and data words are held by
# the sender from request to acknowledge, so only the spread of each word
# matters. It is bounded to the shorter of the two periods.
set crossing_bound [expr {min($core_period, $fab_period)}]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk] $crossing_bound
# The synchronizers take care of hold across the domains.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Fabric to core is bounded alike, for the register copies and the snapshot request.
set_max_delay -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk] $crossing_bound
# No hold check from fabric to core either.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
