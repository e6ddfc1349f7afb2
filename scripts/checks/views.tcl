# Final views for the sign-off checks

set checks_dir [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $checks_dir]]
set build [file normalize [expr {[info exists ::env(CHECK_BUILD)] ? $::env(CHECK_BUILD) : "$root/build"}]]
set kit [file normalize [expr {[info exists ::env(CHECK_KIT)] ? $::env(CHECK_KIT) : "$build/kit"}]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sram_lib $platform_dir/lib/NLDM/fakeram7_128x64.lib
set quad pcs_quad
set top hankora_pcs
set quad_instances {u_quad_0 u_quad_1 u_quad_2 u_quad_3}
set threads [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 2}]
set session_limit_s [expr {[info exists ::env(CHECK_SESSION_S)] ? $::env(CHECK_SESSION_S) : 1200}]

# Stop the check with a failure
proc fail {message} {
    puts "$::check_name: FAIL ($message)"
    exit 1
}

proc need_file {path} {
    if {![file readable $path]} {
        fail "missing $path"
    }
    return $path
}

proc final_file {level suffix} {
    return [need_file $::build/$level/final/$level$suffix]
}

# Read the kit's Liberty files of one corner (slow, typical or fast)
proc read_corner_libraries {corner} {
    set folder $::kit/[dict get {slow ss typical tt fast ff} $corner]
    set libraries [lsort [glob -nocomplain $folder/*.lib]]
    if {[llength $libraries] == 0} {
        fail "no Liberty files in $folder (make kit unpacks them)"
    }
    foreach library $libraries {
        read_liberty $library
    }
    read_liberty [need_file $::sram_lib]
}

# Link one level from its final netlist and parasitics
proc read_level {level corner} {
    read_corner_libraries $corner
    read_verilog [final_file $level .v]
    link_design $level
    read_spef [final_file $level _$corner.spef]
    puts "$::check_name: $level linked with its $corner parasitics"
}

# Link the top with every quad's netlist and parasitics in place
proc read_flat {corner} {
    read_corner_libraries $corner
    read_verilog [final_file $::quad .v]
    read_verilog [final_file $::top .v]
    link_design $::top
    read_spef [final_file $::top _$corner.spef]
    set quad_spef [final_file $::quad _$corner.spef]
    foreach instance $::quad_instances {
        read_spef -path $instance $quad_spef
    }
    puts "$::check_name: $::top linked flat with [llength $::quad_instances] quads, $corner parasitics"
}

# Read a level's constraints in one mode, with the clock tree built
proc read_mode_constraints {sdc mode corner} {
    set ::SIGNOFF_MODE $mode
    set ::SIGNOFF_CORNER $corner
    set ::env(SIGNOFF_MODE) $mode
    set ::env(SIGNOFF_CORNER) $corner
    set ::clock_tree_built 1
    read_sdc [need_file $sdc]
    puts "$::check_name: $sdc read in mode $mode"
}

# Run each session of a check in a process of its own, bounded in time
# A session is a label and the environment variables that it sets.
proc run_sessions {script sessions limit_s} {
    set failed {}
    foreach session $sessions {
        lassign $session label settings
        foreach {name value} $settings {
            set ::env($name) $value
        }
        puts "$::check_name: $label"
        set status [catch {
            exec timeout $limit_s [info nameofexecutable] -no_init -no_splash -exit \
                -threads $::threads $script >@ stdout 2>@ stderr
        } message options]
        if {$status} {
            set code [lindex [dict get $options -errorcode] end]
            if {$code eq "124"} {
                puts "$::check_name: $label: FAIL (timed out after $limit_s s)"
            } else {
                puts "$::check_name: $label: FAIL"
            }
            lappend failed $label
        }
    }
    return $failed
}
