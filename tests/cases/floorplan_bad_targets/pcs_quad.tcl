# Quad settings that miss the floorplan targets

source flow/settings/pcs_quad.tcl

# Core sized too tight, routing up to M7 and chains too long
set core_utilization 75.0
set max_routing_layer M7
set scan_max_length 2000
