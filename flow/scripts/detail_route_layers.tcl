# LAYERS
# Global routing had TopMetal1 in range without capacity. Detailed routing
# stops at the signal layers of the limits.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
