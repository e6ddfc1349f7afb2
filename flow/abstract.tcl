# Partition abstract and timing view

source [file join [file dirname [info script]] setup.tcl]
set stage abstract
set source_stage $::env(ABSTRACT_SOURCE)
file mkdir $build_dir/$level/$stage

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

# Load the layout at the slow corner alone, with its tree if it has one
if {$source_stage in {cts route}} {
    set ::clock_tree_built 1
}
load_stage $source_stage
if {$source_stage eq "route"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
} else {
    estimate_parasitics -placement
}

# Write the abstract and the slow-corner timing view
write_abstract_lef -bloat_occupied_layers [stage_file $stage lef]
write_timing_model -library_name ${level}_slow [stage_file $stage lib]
puts "abstract: wrote [stage_file $stage lef] and [stage_file $stage lib] from the $source_stage stage"
