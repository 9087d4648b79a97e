# ROUTING LAYERS
# Shared by global routing (route.tcl) and the post-route repair (eco.tcl).

# LAYER ADJUSTMENTS
# The platform derates every layer by a quarter. Pin access needs that on M2
# and M3 only. With the stock value the placed design overflowed by 30 in the
# macro channels, with these by none.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-M7 0.05

# LAYERS
# The global router takes the clock range for every clock net that reaches no
# register clock pin, which are the trunks from the ports to the last buffers
# before the flip-flops and the macros. The detailed router follows its guides,
# with via stacks and pin stubs below M6.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
