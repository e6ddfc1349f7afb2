# Flat timing across the hierarchy

set check_name flat_timing
source [file join [file dirname [file normalize [info script]]] views.tcl]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$root/sdc/$top.sdc"}]
set judge_slack [expr {![info exists ::env(CHECK_SLACK)] || $::env(CHECK_SLACK)}]
set out [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "$build/checks"}]/[expr {$judge_slack ? "flat_timing" : "shift_clocks"}]

# Start one session for each mode and corner
if {![info exists ::env(CHECK_MODE)]} {
    set modes [expr {[info exists ::env(CHECK_MODES)] ? $::env(CHECK_MODES) : "pcie kr shift"}]
    set corners [expr {[info exists ::env(CHECK_CORNERS)] ? $::env(CHECK_CORNERS) : "slow fast"}]
    file mkdir $out
    set sessions {}
    foreach mode $modes {
        foreach corner $corners {
            file delete $out/${mode}_$corner.summary
            lappend sessions [list "$mode at the $corner corner" [list CHECK_MODE $mode CHECK_CORNER $corner]]
        }
    }
    set failed [run_sessions [file normalize [info script]] $sessions $session_limit_s]

    # Gather the sessions' figures into one table
    puts [format "%-6s %-5s %-12s %10s %6s %10s %6s" mode corner group "setup ps" fail "hold ps" fail]
    foreach mode $modes {
        foreach corner $corners {
            set summary $out/${mode}_$corner.summary
            if {![file readable $summary]} {
                puts "$check_name: $mode $corner left no figures"
                if {[lsearch -exact $failed "$mode at the $corner corner"] < 0} {
                    lappend failed "$mode at the $corner corner"
                }
                continue
            }
            set channel [open $summary]
            puts -nonewline [read $channel]
            close $channel
        }
    }
    if {[llength $failed] > 0} {
        puts "$check_name: FAIL in [llength $failed] of [llength $sessions] sessions; reports in $out"
        exit 1
    }
    if {$judge_slack} {
        puts "$check_name: pass, [llength $sessions] sessions with no negative slack and nothing unconstrained"
    } else {
        puts "$check_name: pass, [llength $sessions] sessions with nothing unclocked or unconstrained"
    }
    exit 0
}

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
read_flat $corner
read_mode_constraints $sdc $mode $corner
set report [open $out/${mode}_$corner.rpt w]
set failing_endpoints 0
set over_limit 0

# Check the constraints
with_output_to_variable setup_text {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
puts $report "check_setup in mode $mode\n$setup_text"

# Set forwarded clocks apart: an output port on which a clock is defined
# carries that clock, not data, and the clock tree check judges it
set forwarded {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set name [get_full_name $source]
        set port [get_ports -quiet $name]
        if {[llength $port] && [get_property $port direction] eq "output"} {
            dict set forwarded $name 1
        }
    }
}
set warnings 0
set listed {}
set section ""
set pending 0
foreach line [concat [split $setup_text \n] [list "Warning: end"]] {
    if {[string match Warning* $line]} {
        # Count a section whose items were not listed as a whole
        incr warnings [expr {max(0, $pending)}]
        if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> pending section]} {
            continue
        }
        set section ""
        set pending 0
        if {$line ne "Warning: end"} {
            puts "$check_name: $mode $corner: $line"
            incr warnings
        }
        continue
    }
    if {$section eq "" || [string trim $line] eq ""} {
        continue
    }
    incr pending -1
    if {[regexp {^  (\S+)$} $line -> name] && [string match "unconstrained endpoint*" $section] \
            && [dict exists $forwarded $name]} {
        puts "$check_name: $mode $corner: $name is a forwarded clock, no data endpoint"
        continue
    }
    incr warnings
    lappend listed "[string trim $line] ($section)"
}
if {$warnings > 0} {
    puts "$check_name: $mode $corner: $warnings unclocked, unconstrained or looped items; first of them: [join [lrange $listed 0 4] {, }]"
} else {
    puts "$check_name: $mode $corner: check_setup is clean, no unclocked or unconstrained endpoint"
}

# Measure the slew on clock paths where the constraints limit it
set channel [open $sdc]
set limit_lines [regexp -all -inline -line {^\s*set_max_transition\M.*-clock_path.*$} [read $channel]]
close $channel
if {[llength $limit_lines] > 0} {
    set slew_limit ""
    foreach line $limit_lines {
        if {![regexp {set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)} $line -> value]} {
            fail "cannot read the limit in '$line'"
        }
        if {$slew_limit eq "" || $value < $slew_limit} {
            set slew_limit $value
        }
    }
    set sources {}
    foreach clock [all_clocks] {
        lappend sources {*}[get_property $clock sources]
    }
    set tree {}
    foreach pin [get_fanout -from $sources -flat -trace_arcs all] {
        if {[sta::is_clock $pin]} {
            lappend tree $pin
        }
    }
    set over {}
    set worst 0.0
    foreach pin $tree {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $slew_limit} {
            lappend over [list [get_full_name $pin] $slew]
        }
    }
    puts $report [format "clock-path slew: %d pins, worst %.1f ps, limit %.1f ps, %d over" \
        [llength $tree] $worst $slew_limit [llength $over]]
    foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 199] {
        puts $report [format "  %-60s %.1f ps" {*}$entry]
    }
    puts [format "%s: %s %s: clock-path slew worst %.1f ps on %d pins, limit %.1f ps, %d over" \
        $check_name $mode $corner $worst [llength $tree] $slew_limit [llength $over]]
    if {[llength $tree] == 0} {
        fail "no clock tree pins found for the slew limit"
    }
    set over_limit [llength $over]
}

# Measure setup and hold in each path group
proc group_slack {group delay} {
    set worst [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1]
    if {[llength $worst] == 0} {
        return [list "" 0]
    }
    set failing [find_timing_paths -path_group [list $group] -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
    set count 0
    foreach path $failing {
        if {[get_property $path slack] < 0.0} {
            incr count
        }
    }
    return [list [get_property [lindex $worst 0] slack] $count]
}

proc show {value} {
    return [expr {$value eq "" ? "none" : [format %.1f $value]}]
}

set summary [open $out/${mode}_$corner.summary w]
foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
        continue
    }
    lassign [group_slack $group max] setup setup_failing
    lassign [group_slack $group min] hold hold_failing
    if {$setup eq "" && $hold eq ""} {
        continue
    }
    set line [format "%-6s %-5s %-12s %10s %6d %10s %6d" $mode $corner $group \
        [show $setup] $setup_failing [show $hold] $hold_failing]
    puts $summary $line
    puts $report $line
    if {$judge_slack} {
        incr failing_endpoints [expr {$setup_failing + $hold_failing}]
    }
}
close $summary
if {[llength [all_clocks]] == 0 || ![info exists line]} {
    puts "$check_name: $mode $corner: FAIL (no clock or no timed path in this mode)"
    exit 1
}

# Keep the worst paths for diagnosis
with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
}
puts $report $paths
close $report

if {$warnings + $failing_endpoints + $over_limit > 0} {
    puts "$check_name: $mode $corner: FAIL ($warnings check_setup warnings, $failing_endpoints failing endpoints,\
        $over_limit clock pins over the slew limit; see $out/${mode}_$corner.rpt)"
    exit 1
}
puts "$check_name: $mode $corner: pass"
exit 0
