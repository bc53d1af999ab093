# Global routing capacity by layer at the top
#
# The south band is the top's only way east and west, and its height gives
# each horizontal layer about 340 tracks. Its cells sit well below the
# partition's density, so Metal3 keeps a smaller reserve than in the
# partition, and Metal5, which holds no pins at the top, a small one. The
# placer reads the same figures for its routability estimate.

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05
set_global_routing_layer_adjustment TopMetal1 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
