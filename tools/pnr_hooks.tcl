# Place-and-route hooks

# Bound the skew of every tree, since the tree builder otherwise trades skew for slack
set cts_tool_options [list -max_skew $cts_max_skew]

# Keep the routed cells in place in an ECO, and change only cells of failing paths
set eco_tool_options [list -skip_cell_moves -few_cells]
