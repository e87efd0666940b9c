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
# In both grades the last overflowed edges sat on M2 in the strip between
# the die's south edge and the south macro rows, where the pin channels'
# wires turn, while M2 is used to about 25% over the die. At 1.15 GHz the
# strip overflowed by one track at 0.3 (x about 186 um) and again at 0.25
# (x about 67 um), so it keeps less back there.
if {$::grade eq "1250"} {
  set_global_routing_layer_adjustment M2 0.25
} else {
  set_global_routing_layer_adjustment M2 0.2
}
set_global_routing_layer_adjustment M3 0.25
# M4 carries about 38 to 40% of its capacity. At 1.25 GHz the last
# overflowed edge sat on M4, and at 1.15 GHz, once M2 kept less back, two
# edges of M4 overflowed in the same strip under the south macro rows (x
# about 187 um, at the south end of a factor store's pin channel), so both
# grades keep less back on M4.
set_global_routing_layer_adjustment M4 0.10
# A last overflowed edge sat on M5 in a pin channel between two register
# files, with M5 used 23 to 24% over the die: at 1.25 GHz between the heap
# pair of the north-east row (x about 213 um), at 1.15 GHz between the factor
# store pair of the south-west row (x about 15 um). So M5 keeps less back.
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.35
