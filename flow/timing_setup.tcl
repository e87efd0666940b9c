# Constraints and clock wires for every stage behind the clock tree
# The constraints are read again with the tree in place, so that port
# budgets count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc constraints/kohuhu_sd.sdc
set_propagated_clock [all_clocks]

# Clock wires are estimated as M5, where the tree's trunks run, instead of
# the platform's 51 ohm/um average, which is about three times M5's.
set_wire_rc -clock -layer M5

# register file hold margin
# The register files' view already asks 50 ps of hold at every slew, and
# sign-off reads the same typical view at both corners. Their clock pins get
# 18 ps of hold uncertainty in place of the constraints' 8 ps, the 10 ps more
# for the view's want of a slow and a fast corner. No other endpoint is
# touched.
set register_file_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"] \
  -filter "name == rclk || name == wclk"]
set_clock_uncertainty -hold 18 $register_file_clocks
