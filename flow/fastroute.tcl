# Global routing layers
# Signals run on Metal2 to TopMetal1. TopMetal2 carries only the grid.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2-TopMetal1 0.3
