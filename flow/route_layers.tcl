# Global routing capacity kept back on each layer
# Horizontal demand is highest (M4 about 36% and M6 about 29% used against
# 22% on M5 and 18% on M7), and the last overflow sat on M6 over the
# register file rows beside their pin channels (x about 66 and 190 um), where
# M1 to M4 are blocked and M6 is the only horizontal layer left. M6 therefore
# keeps nothing back (its straps already take a fifth of it), and the spare
# vertical M7 takes more. M2 and M3 keep some room for pin access. A uniform
# 0.3 left 25 edges over and 0.25 left 17; 0.4 on M2 left one after repair,
# 0.05 on M6 left two over the south-east row once the hold buffers were
# in, and 0.3 on M5 one in the pin channel of the south-west row.
# At 1.25 GHz the last overflowed edges sat on M2 in the strip under the
# south macro rows, where the pin channels' wires turn, while M2 is used to
# about 25% over the die.
if {$::grade eq "1250"} {
  set_global_routing_layer_adjustment M2 0.25
} else {
  set_global_routing_layer_adjustment M2 0.3
}
set_global_routing_layer_adjustment M3 0.25
# At 1.25 GHz M4 carries about 40% of its capacity against 36% in 1.x, and
# the last overflowed edge sat on M4, so it keeps less back.
if {$::grade eq "1250"} {
  set_global_routing_layer_adjustment M4 0.10
} else {
  set_global_routing_layer_adjustment M4 0.15
}
set_global_routing_layer_adjustment M5 0.2
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.35
