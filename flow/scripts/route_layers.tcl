# LAYERS
# The global router closes the top routing layer over a macro that obstructs
# the layer below it, so with Metal5 on top no signal could cross an SRAM.
# TopMetal1 is therefore in the global router's range without capacity, which
# opens Metal5 over the SRAMs. Detailed routing stops at Metal5, and the
# router's report must show no demand on TopMetal1.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1

# Cell pins crowd Metal2, so global routing leaves room there for detailed
# routing. These are set only now, or the placer would inflate cells for them.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 1.0
