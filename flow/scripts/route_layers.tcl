# Cell pins crowd Metal2, so global routing leaves room there for detailed
# routing. These are set only now, or the placer would inflate cells for them.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
