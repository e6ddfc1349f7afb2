# Clock tree

source [file join [file dirname [info script]] setup.tcl]
set stage cts
file mkdir $build_dir/$level/$stage

load_stage place

# Build the trees, with any options that the tool needs to keep the skew budget
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers {*}$cts_tool_options

# Read the constraints again, so that port budgets count from the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_groups tree

# Repair setup, then hold at the same corner
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_groups repaired
report_worst_slack -max
report_worst_slack -min
report_clock_skew

save_stage $stage
