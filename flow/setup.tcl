# Flow set-up

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set build_dir [file normalize $::env(BUILD_DIR)]
source $flow_dir/settings/asap7.tcl
source $flow_dir/settings/$level.tcl

# Take options that only one tool knows from its hook file
set cts_tool_options {}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}
set_thread_count $::env(NUM_CORES)

proc stage_file {stage extension {design ""}} {
    if {$design eq ""} {
        set design $::level
    }
    return $::build_dir/$design/$stage/$design.$extension
}

proc read_libraries {} {
    foreach lib [lsort [glob $::env(LIB_DIR)/*.lib]] {
        read_liberty $lib
    }
    if {$::level eq "hankora_pcs"} {
        read_liberty $::sram_lib
        read_liberty [stage_file abstract lib $::partition]
    }
}

proc read_constraints {} {
    if {![info exists ::sdc_corner]} {
        set ::sdc_corner slow
    }
    set ::env(SIGNOFF_MODE) $::sdc_mode
    set ::env(SIGNOFF_CORNER) $::sdc_corner
    set ::SIGNOFF_MODE $::sdc_mode
    set ::SIGNOFF_CORNER $::sdc_corner
    if {![info exists ::clock_tree_built]} {
        set ::clock_tree_built 0
    }
    read_sdc $::sdc_file
    source $::rc_script
    set_dont_use $::dont_use_cells
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
        -clock M4-$::max_routing_layer
}

proc load_stage {stage} {
    puts "flow: loading the $stage checkpoint of $::level"
    read_libraries
    read_db [stage_file $stage odb]
    read_constraints
}

proc save_stage {stage} {
    file mkdir $::build_dir/$::level/$stage
    write_db [stage_file $stage odb]
    write_def [stage_file $stage def]
    puts "flow: wrote [stage_file $stage odb] and its DEF"
}

# Worst and total negative setup slack of each clock group
proc report_clock_groups {label} {
    set report [open [file dirname [stage_file $::stage odb]]/timing_$label.rpt w]
    set clocks {}
    foreach clock [all_clocks] {
        lappend clocks [get_name $clock]
    }
    foreach clock [lsort $clocks] {
        set ends [find_timing_paths -path_group $clock -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
        set worst ""
        set total 0.0
        set failing 0
        foreach end $ends {
            set slack [get_property $end slack]
            if {$worst eq ""} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        if {$worst eq ""} {
            set line [format "%-10s %-10s no paths" $label $clock]
        } else {
            set line [format "%-10s %-10s WNS %8.1f ps  TNS %10.1f ps  failing %d" \
                $label $clock $worst $total $failing]
        }
        puts "timing: $line"
        puts $report $line
    }
    close $report
    report_design_area
}

