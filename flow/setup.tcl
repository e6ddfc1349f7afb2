# Flow set-up

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set build_dir [file normalize $::env(BUILD_DIR)]
source $flow_dir/settings/asap7.tcl
source $flow_dir/settings/$level.tcl

# Take options that only one tool knows from its hook file
set cts_tool_options {}
set repair_tool_options {}
set eco_tool_options {}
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

# Liberty files of one corner: the kit's, the SRAM's and the quad's view
proc corner_libraries {corner} {
    set folder $::env([dict get $::corner_folders $corner])
    set libs [lsort [glob $folder/*.lib]]
    if {$::level eq "hankora_pcs"} {
        lappend libs $::sram_lib
        lappend libs $::build_dir/$::partition/abstract/$::partition[dict get $::partition_views $corner]
    }
    return $libs
}

# Read the corners of the flow, or one corner alone
proc read_libraries {{corners ""}} {
    if {$corners eq ""} {
        set corners $::flow_corners
    }
    set ::loaded_corners $corners
    if {[llength $corners] == 1} {
        foreach lib [corner_libraries $corners] {
            read_liberty $lib
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libraries $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# Bar the cells that repair may not add
proc bar_cells {} {
    set barred {}
    foreach pattern $::dont_use_cells {
        lappend barred {*}[get_lib_cells -quiet */$pattern]
    }
    set_dont_use $barred
}

# Repair hold with the HB delay cells, which the weak-cell bar holds back
# from every other repair
proc repair_hold {args} {
    set delay_cells {}
    foreach cell [get_lib_cells -quiet */HB*] {
        if {[regexp $::hold_cell_pattern [get_name $cell]]} {
            lappend delay_cells $cell
        }
    }
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $::hold_margin {*}$::repair_tool_options {*}$args
    set_dont_use $delay_cells
}

# Put delay buffers ahead of the endpoints that hold repair left, about
# one a step of the slack, which mends the few ends that it gives up on
proc mend_hold {} {
    set mended {}
    set count 0
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max 0.0 -sort_by_slack] {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        if {[dict exists $mended $name]} {
            continue
        }
        dict set mended $name 1
        set buffers [expr {int(ceil(-[get_property $path slack] / $::hold_mend_step)) + 1}]

        # Keep the setup slack that the slow corner leaves
        set late [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
        if {$late ne ""} {
            set room [expr {int(floor(([get_property $late slack] - $::hold_mend_setup_margin) / $::hold_mend_slow_step))}]
            set buffers [expr {max(0, min($buffers, $room))}]
        }
        for {set index 0} {$index < $buffers} {incr index} {
            insert_buffer -load_pins [list $pin] -buffer_cell $::hold_mend_cell \
                -buffer_name hold_mend_$count -net_name hold_mend_$count
            incr count
        }
    }
    puts "flow: $count delay buffers ahead of [dict size $mended] endpoints that hold repair left"
}

# Repair slew and load on the nets of the held test ports alone. Case
# analysis hides them from the other repairs, and their routed wires broke
# the slew limit at clock gate test pins by up to 1.2 ns (so-top-2). Every
# other net is held for this repair, so that no timing path is rebuffered.
proc repair_held_nets {} {
    if {![info exists ::place_repair_held_ports]} {
        return
    }
    set block [ord::get_db_block]
    set queue {}
    dict for {port value} $::place_repair_held_ports {
        lappend queue [[$block findBTerm $port] getNet]
        unset_case_analysis [get_ports $port]
    }
    set test_nets {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        dict set test_nets [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL" && ![dict exists $test_nets [$next getName]]} {
                lappend queue $next
            }
        }
    }
    set held {}
    foreach net [$block getNets] {
        if {![dict exists $test_nets [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    repair_design
    foreach net $held {
        $net setDoNotTouch 0
    }
    dict for {port value} $::place_repair_held_ports {
        set_case_analysis $value [get_ports $port]
    }
    puts "flow: slew and load repaired on [dict size $test_nets] nets of the held test ports"
}

proc read_constraints {} {
    if {![info exists ::sdc_corner]} {
        set ::sdc_corner [lindex $::loaded_corners 0]
    }
    set ::env(SIGNOFF_MODE) $::sdc_mode
    set ::env(SIGNOFF_CORNER) $::sdc_corner
    set ::SIGNOFF_MODE $::sdc_mode
    set ::SIGNOFF_CORNER $::sdc_corner
    if {![info exists ::clock_tree_built]} {
        set ::clock_tree_built 0
    }
    if {!$::clock_tree_built || ![llength $::sdc_extra_modes]} {
        read_sdc $::sdc_file
    } else {
        read_sdc -mode $::sdc_mode $::sdc_file
        read_extra_modes
    }
    source $::rc_script
    bar_cells
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
        -clock $::min_clock_layer-$::max_routing_layer
}

# Time the other modes beside the flow's once the trees stand, each with a
# scene a corner, so that repair sees their hold checks too. The early
# inputs of these modes are taken earlier still, since the flow and
# sign-off may pick another register for a port budget's mean arrival.
proc read_extra_modes {} {
    foreach mode $::sdc_extra_modes {
        set_mode $mode
        foreach corner $::loaded_corners {
            if {[llength $::loaded_corners] > 1} {
                define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
            }
        }
        set ::env(SIGNOFF_MODE) $mode
        set ::SIGNOFF_MODE $mode
        read_sdc -mode $mode $::sdc_file
        set outside [at_mean_arrival [dict get $::extra_mode_clocks $mode]]
        set_input_delay {*}$outside -min [expr {-$::extra_mode_hold_margin}] -add_delay \
            [get_ports $::extra_mode_early_inputs]
    }
    set_mode $::sdc_mode
    set ::env(SIGNOFF_MODE) $::sdc_mode
    set ::SIGNOFF_MODE $::sdc_mode
}

proc load_stage {stage} {
    puts "flow: loading the $stage checkpoint of $::level"
    read_libraries
    read_db [stage_file $stage odb]

    # Give the clocks their wires before the constraints are read, since the
    # port budgets count from the register nearest the mean clock arrival.
    # Chosen on a layout without wires, that register was a routed layout's
    # worst choice, and the flow read the core_tx inputs 11 ps better than
    # sign-off (top-9).
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set spef [stage_file $stage spef]
        if {[file exists $spef] && [llength $::loaded_corners] > 1} {
            foreach corner $::loaded_corners {
                read_spef -corner $corner $spef
            }
        } elseif {[file exists $spef]} {
            read_spef $spef
        } else {
            source $::rc_script
            set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
                -clock $::min_clock_layer-$::max_routing_layer
            estimate_parasitics -placement
        }
    }
    read_constraints
}

proc save_stage {stage} {
    file mkdir $::build_dir/$::level/$stage
    write_db [stage_file $stage odb]
    write_def [stage_file $stage def]
    puts "flow: wrote [stage_file $stage odb] and its DEF"
}

# Extract the routed wires and time them through SPEF, as sign-off does,
# since the extractor's own hand-over to the timer read hold up to 30 ps
# better. The kit has one set of rules, so every corner gets the same file.
# A read for the flow's corners leaves the scenes of the other modes
# without wires, so read it into every scene where the settings ask.
proc extract_routed {{spef ""}} {
    if {$spef eq ""} {
        set spef $::build_dir/$::level/$::stage/$::level.spef
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $spef
    set scenes $::loaded_corners
    if {$::spef_every_scene} {
        set scenes [lmap scene [sta::scenes] {$scene name}]
    }
    if {[llength $scenes] > 1} {
        foreach scene $scenes {
            read_spef -corner $scene $spef
        }
    } else {
        read_spef $spef
    }
}

# Worst and total negative slack of each clock group, setup and hold
proc report_clock_groups {label} {
    set report [open [file dirname [stage_file $::stage odb]]/timing_$label.rpt w]
    set clocks {}
    foreach clock [all_clocks] {
        lappend clocks [get_name $clock]
    }
    foreach clock [concat [lsort $clocks] {{path delay} asynchronous}] {
        set line [format "%-10s %-12s" $label $clock]
        foreach {check delay} {setup max hold min} {
            if {[catch {find_timing_paths -path_group $clock -path_delay $delay \
                    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack} ends]} {
                set ends {}
            }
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
                append line [format "  %s no paths%26s" $check ""]
            } else {
                append line [format "  %s WNS %7.1f TNS %9.1f (%d)" $check $worst $total $failing]
            }
        }
        puts "timing: $line"
        puts $report $line
    }
    foreach mode $::sdc_extra_modes {
        set scenes [lsearch -all -inline [lmap scene [sta::scenes] {$scene name}] ${mode}_*]
        if {!$::clock_tree_built || ![llength $scenes]} {
            continue
        }
        set line [format "%-10s %-12s" $label $mode]
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -path_delay $delay -scenes $scenes -group_path_count 1 -sort_by_slack]
            append line [format "  %s WNS %7.1f" $check [get_property [lindex $paths 0] slack]]
        }
        puts "timing: $line"
        puts $report $line
    }
    close $report
    report_design_area
}

# Insertion and skew of each clock at each corner
proc report_clock_trees {label} {
    set file [file dirname [stage_file $::stage odb]]/clocks_$label.rpt
    foreach corner $::loaded_corners {
        if {[llength $::loaded_corners] > 1} {
            report_clock_latency -scenes $corner > $file.$corner
            report_clock_skew -scenes $corner >> $file.$corner
        } else {
            report_clock_latency > $file.$corner
            report_clock_skew >> $file.$corner
        }
        puts "clocks: $label at the $corner corner"
        puts [exec cat $file.$corner]
    }
}
