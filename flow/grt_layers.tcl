# ROUTING RESOURCES
# The receive middle band holds the syndrome and CRC trees, whose wires run
# mostly north and south, and the first global route of the fourth
# placement overflowed there on the vertical layers. Those layers keep more
# of their tracks than the platform's flat 25% reduction leaves. The
# placer read the platform's figures at the floorplan.
#
# M6 keeps every track: it is the one layer of the clock range that runs east
# and west, and the grid leaves it free but for via landings. At 0.20 the
# router took a transmit tree net in the south band onto M4 to get past the
# busy M6 there, out of its range; at 0 it stayed on M5 to M7, with no
# overflow and 2% less wire on the global route of 0e87b8a.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.10

# CLOCK LAYERS
# Global routing holds a clock net that drives no register, such as a trunk
# or tree level, to the clock range, and routes the rest like signals. The
# platform's range starts at M4, and the receive tree's top nets ran about
# half their length there. The range is M6 and M7, whose widths the trunk
# rules set. With M5 in it, the router ran the north-south runs on M5 at its
# minimum width and left M7 at 8% use: on the final database of the build
# resumed at ff29a9c a transmit repeater net had 160 um on M5 (36 ps of
# wire) and the second receive trunk stage 98 um (45 ps).
set_routing_layers -clock M6-M7
