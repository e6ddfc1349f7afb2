# Abstract and timing views

source [file join [file dirname [info script]] setup.tcl]
set stage abstract
set source_stage $::env(ABSTRACT_SOURCE)
set corner $::env(ABSTRACT_CORNER)
file mkdir $build_dir/$level/$stage
set sdc_mode $view_mode
set sdc_extra_modes {}
set sdc_corner $corner

# Drop set_driving_cell, which the timing view would count into every arc
set model_sdc $build_dir/$level/$stage/model.sdc
set input [open $sdc_file]
set output [open $model_sdc w]
set skipping 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        set skipping 1
    }
    if {!$skipping} {
        puts $output $line
    }
    if {$skipping && ![regexp {\\$} $line]} {
        set skipping 0
    }
}
close $input
close $output
set sdc_file $model_sdc

# Load the layout with this corner's libraries alone, since a view written
# with several corners loaded takes the slow clock-to-output
if {$source_stage in {cts route eco final}} {
    set ::clock_tree_built 1
}
puts "flow: loading the $source_stage checkpoint of $level at the $corner corner"
read_libraries $corner
read_db [stage_file $source_stage odb]
if {$source_stage eq "final"} {
    read_spef $build_dir/$level/final/${level}_[expr {$corner eq "fast" ? "fast" : "slow"}].spef
    read_constraints
} elseif {$source_stage in {route eco}} {
    extract_routed
    read_constraints
} else {
    read_constraints
    estimate_parasitics -placement
}

# Write the abstract once, with the slow view
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [stage_file $stage lef]
    puts "abstract: wrote [stage_file $stage lef] from the $source_stage stage"
    set view [stage_file $stage lib]
} else {
    set view $build_dir/$level/$stage/${level}_$corner.lib
}
write_timing_model -library_name ${level}_$corner $view
puts "abstract: wrote the $corner view $view from the $source_stage stage"
