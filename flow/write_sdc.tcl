# Constraints of one mode, as the final layout resolves them

source [file join [file dirname [info script]] setup.tcl]
set stage views
set sdc_mode $::env(VIEW_MODE)
set sdc_extra_modes {}
set ::clock_tree_built 1

# Read the layout at the slow corner with its parasitics, so that the
# reference pins of the port budgets are those that sign-off finds
read_libraries slow
read_db [stage_file final odb]
read_spef $build_dir/$level/final/${level}_slow.spef
read_constraints
write_sdc -map_hpins $::env(VIEW_SDC)
puts "views: wrote the $sdc_mode constraints to $::env(VIEW_SDC)"
