# Routing

source [file join [file dirname [info script]] setup.tcl]
set stage route
file mkdir $build_dir/$level/$stage

set ::clock_tree_built 1
load_stage cts

# Route globally with some room kept on every layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -congestion_report_file $build_dir/$level/$stage/congestion.rpt
estimate_parasitics -global_routing
report_clock_groups global

# Repair what the routes cost, and route the changes again
global_route -start_incremental
repair_held_nets
repair_timing -setup
repair_hold
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_groups repaired

# Route in detail
detailed_route -output_drc $build_dir/$level/$stage/drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
extract_routed
report_clock_groups routed
report_worst_slack -max
report_worst_slack -min

save_stage $stage
