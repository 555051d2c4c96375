# Global route, before
# The placed chip used a fifth of Metal2 and Metal3 and under 4% of the
# layers above (run 005). Reserving more of the two lower layers moves long
# wires up, where tracks are free, and leaves pin access room on Metal2,
# which is what slows detailed routing at this size.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# Clock nets on Metal4 and above
# The router takes a layer range for all clock nets, not for single nets,
# so the branches go up with the trunk. Without it the trunk ran on Metal2
# and Metal3, where its double-width rule had nothing to act on (run 007).
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
