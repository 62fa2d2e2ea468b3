# Routing layers for global routing

# Estimate wires with the layer parasitics of the extracted layout
source $::env(PROJECT_FLOW)/set_rc.tcl

# Derate the lower layers, which crowd first and slow the detailed router.
# Metal2 at 0.65 and Metal4 at 0.15 left 28,000 overflows on the vertical layers, so both give more.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
