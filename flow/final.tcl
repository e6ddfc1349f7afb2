# Antennas, fill and the final checkpoint

source [file join [file dirname [info script]] setup.tcl]
set stage final
file mkdir $build_dir/$level/$stage

set ::clock_tree_built 1
load_stage eco
set block [ord::get_db_block]

# Check the antenna rules, and repair where the technology has any
set antennas [check_antennas -report_file $build_dir/$level/$stage/antenna.rpt]
if {$antennas > 0} {
    if {$antenna_diode eq ""} {
        puts "final: $antennas antenna violations and no diode cell in the kit"
        exit 1
    }
    repair_antennas $antenna_diode -ratio_margin 10
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
    set antennas [check_antennas -report_file $build_dir/$level/$stage/antenna.rpt]
}
puts "final: $antennas antenna violations"

# Fill every gap in the rows and tie the fill to the supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

# Check the routing again with the fill in
detailed_route -check_only -output_drc $build_dir/$level/$stage/drc.rpt

# Extract the final layout, write the parasitics of each corner and time
# them. The kit has one set of extraction rules, so both corners get the
# same wires.
extract_routed $build_dir/$level/$stage/${level}_slow.spef
file copy -force $build_dir/$level/$stage/${level}_slow.spef $build_dir/$level/$stage/${level}_fast.spef
report_clock_groups final
report_worst_slack -max
report_worst_slack -min
report_clock_trees final
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Write the checkpoint, and the netlist without taps, fill and decaps
save_stage $stage
set physical_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp $physical_cell_pattern $master] && $master ni $physical_cells} {
        lappend physical_cells $master
    }
}
write_verilog -remove_cells $physical_cells [stage_file $stage v]
puts "final: wrote [stage_file $stage v] and the parasitics of $loaded_corners"
