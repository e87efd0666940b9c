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
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.2
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.35
