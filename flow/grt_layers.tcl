# ROUTING RESOURCES
# The receive middle band holds the syndrome and CRC trees, whose wires run
# mostly north and south, and the first global route of the fourth
# placement overflowed there on the vertical layers. Those layers keep more
# of their tracks than the platform's flat 25% reduction leaves. The
# placer read the platform's figures at the floorplan.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.20
set_global_routing_layer_adjustment M7 0.10

# CLOCK LAYERS
# Global routing holds a clock net that drives no register, such as a trunk
# or tree level, to the clock range, and routes the rest like signals. The
# platform's range starts at M4, and the receive tree's top nets ran about
# half their length there. From M5 up, the trunk rules' M6 and M7 widths
# carry the long runs.
set_routing_layers -clock M5-M7
