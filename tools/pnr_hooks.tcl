# Place-and-route hooks

# Bound the skew of every tree, since the tree builder otherwise trades skew for slack
set cts_tool_options [list -max_skew $cts_max_skew]
