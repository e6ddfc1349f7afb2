# Timing ECO on the routed layout

source [file join [file dirname [info script]] setup.tcl]
set stage eco
file mkdir $build_dir/$level/$stage

set ::clock_tree_built 1
load_stage route
set block [ord::get_db_block]

# Time the routed wires
extract_routed
report_clock_groups routed

# Note each cell's place, size and nets, to find what the repairs touch
set before {}
foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] $nets]
}

# Repair slew and load only where a limit is broken, since repair on a
# routed layout would otherwise buffer long wires that meet their limits,
# then setup and hold on the extracted wires
global_route -start_incremental
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
puts "eco: $limits slew, load and fanout violations"
if {$limits > 0} {
    repair_design
}
repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_tool_options
repair_hold
mend_hold
detailed_placement
check_placement -verbose

# Find the nets whose cells were added, moved, resized or removed
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] location master old_nets
        if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName] && $old_nets eq $nets} {
            dict unset before $name
            continue
        }
        dict unset before $name
        set nets [concat $nets $old_nets]
    }
    foreach net $nets {
        dict set touched $net 1
    }
}
dict for {name entry} $before {
    foreach net [lindex $entry 2] {
        dict set touched $net 1
    }
}

# Take the wires off the touched nets, so that the router lays them anew
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: [dict size $touched] nets touched, wires taken off $destroyed of them"
global_route -end_incremental

# Route the changes in detail
detailed_route -output_drc $build_dir/$level/$stage/drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
extract_routed
report_clock_groups repaired
report_worst_slack -max
report_worst_slack -min

save_stage $stage
