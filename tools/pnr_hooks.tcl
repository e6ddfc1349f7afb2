# Place-and-route hooks

# Bound the skew of every tree, since the tree builder otherwise trades skew
# for slack, and the slew at register clock pins. Build no tree later on
# purpose to spare hold cells: that put clk_cfg 120 ps past its insertion
# limit, and the flow places the divided clock's tap itself.
set cts_tool_options [list -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew -no_tree_balance]

# Keep the routed cells in place in an ECO, and change only cells of failing paths
set eco_tool_options [list -skip_cell_moves -few_cells]
