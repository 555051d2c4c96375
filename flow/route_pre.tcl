# Global route, before
# The placed chip used a fifth of Metal2 and Metal3 and under 4% of the
# layers above (run 005). Reserving more of the two lower layers moves long
# wires up, where tracks are free, and leaves pin access room on Metal2,
# which is what slows detailed routing at this size.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
