# Clock tree skew and insertion

set check_name clock_tree
source [file join [file dirname [file normalize [info script]]] views.tcl]
set out [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "$build/checks"}]/clock_tree
set corner slow

# Targets of the specification, in ps
set rate_skew_limit 60.0
set rate_insertion_limit 380.0
set core_skew_limit 120.0
set core_insertion_limit 650.0
set cfg_skew_limit 60.0
set cfg_insertion_limit 450.0

# Output of the rate switch, where the quad's rate clock tree starts
set switch_output u_rate_switch.u_or.u_or3/Y

# The clk_cfg divider's own registers, which are the source of clk_cfg
# and no sinks of clk_core
set divider_registers {u_clk_div.*}

# Start one session for each level and functional mode
if {![info exists ::env(CHECK_LEVEL)]} {
    file mkdir $out
    set sessions {}
    set levels [expr {[info exists ::env(CHECK_LEVELS)] ? $::env(CHECK_LEVELS) : [list $quad $top]}]
    foreach level $levels {
        foreach mode {pcie kr} {
            file delete $out/${level}_$mode.rows
            lappend sessions [list "$level in mode $mode" [list CHECK_LEVEL $level CHECK_MODE $mode]]
        }
    }
    set failed [run_sessions [file normalize [info script]] $sessions $session_limit_s]

    # Gather the rows into one short report
    set table [open $out/clock_tree.rpt w]
    set header [format "%-5s %-9s %-22s %6s %15s %6s %8s %6s  %s" \
        mode clock "measured from" sinks "insertion ps" limit "skew ps" limit verdict]
    puts $table "Clock trees of the final layouts at the slow corner (SS), late arrivals with OCV derates"
    puts $table $header
    puts $header
    foreach session $sessions {
        lassign [lindex $session 1] - level - mode
        set rows $out/${level}_$mode.rows
        if {![file readable $rows]} {
            puts "$check_name: $level $mode left no figures"
            if {[lsearch -exact $failed [lindex $session 0]] < 0} {
                lappend failed [lindex $session 0]
            }
            continue
        }
        set channel [open $rows]
        set text [string trimright [read $channel]]
        close $channel
        puts $text
        puts $table $text
    }
    close $table
    if {[llength $failed] > 0} {
        puts "$check_name: FAIL in [llength $failed] of [llength $sessions] sessions; report in $out/clock_tree.rpt"
        exit 1
    }
    puts "$check_name: pass, every tree within its skew and insertion; report in $out/clock_tree.rpt"
    exit 0
}

set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
if {$level eq $quad} {
    read_level $quad $corner
} else {
    read_flat $corner
}
set sdc_dir [expr {[info exists ::env(CHECK_SDC_DIR)] ? $::env(CHECK_SDC_DIR) : "$root/sdc"}]
read_mode_constraints $sdc_dir/$level.sdc $mode $corner

# Arrival of each register clock pin of a clock, at its active edge
proc sink_arrivals {clock} {
    set arrivals {}
    foreach {edge property} {rise arrival_max_rise fall arrival_max_fall} {
        foreach pin [all_registers -clock_pins -${edge}_clock $clock] {
            dict set arrivals [get_full_name $pin] [get_property $pin $property]
        }
    }
    return $arrivals
}

set rows [open $out/${level}_$mode.rows w]
set failures 0

# Judge one tree and write its row
proc judge {clock reference origin_name arrivals insertion_limit skew_limit} {
    if {[dict size $arrivals] == 0} {
        puts "$::check_name: $::level $::mode: no registers on $clock"
        incr ::failures
        return
    }
    set origin [get_property [get_ports $reference] arrival_max_rise]
    set values [lsort -real [dict values $arrivals]]
    set low [expr {[lindex $values 0] - $origin}]
    set high [expr {[lindex $values end] - $origin}]
    set skew [expr {$high - $low}]
    set ok [expr {$high <= $insertion_limit && $skew <= $skew_limit}]
    if {!$ok} {
        incr ::failures
        dict for {name arrival} $arrivals {
            if {$arrival == [lindex $values end]} {
                puts "$::check_name: $::level $::mode: latest $clock sink $name"
                break
            }
        }
    }
    set row [format "%-5s %-9s %-22s %6d %7.1f..%6.1f %6.0f %8.1f %6.0f  %s" \
        $::mode $clock $origin_name [dict size $arrivals] $low $high $insertion_limit \
        $skew $skew_limit [expr {$ok ? "pass" : "FAIL"}]]
    puts $::rows $row
    puts "$::check_name: $row"
}

if {$level eq $quad} {

    # Rate clock of the quad, behind the switch
    set clock pma_$mode
    set behind {}
    foreach pin [get_fanout -from [get_pins $switch_output] -flat -endpoints_only -trace_arcs all] {
        dict set behind [get_full_name $pin] 1
    }
    set arrivals {}
    set raw 0
    dict for {name arrival} [sink_arrivals $clock] {
        if {[dict exists $behind $name]} {
            dict set arrivals $name $arrival
        } else {
            incr raw
        }
    }
    puts "$check_name: $level $mode: $raw registers on raw $clock, off the switch, are left out"
    judge $clock $clock "quad pin $clock" $arrivals $rate_insertion_limit $rate_skew_limit

} else {

    # clk_core over the top and every quad, and clk_cfg, both from the
    # clk_core port. clk_cfg crosses to clk_core synchronously, so its
    # registers count in clk_core's skew as well, while the divider's own
    # registers are the source of clk_cfg and count in neither.
    set core_arrivals {}
    set dropped {}
    dict for {name arrival} [sink_arrivals clk_core] {
        set divider 0
        foreach pattern $divider_registers {
            if {[string match $pattern $name]} {
                set divider 1
            }
        }
        if {$divider} {
            lappend dropped $name
        } else {
            dict set core_arrivals $name $arrival
        }
    }
    puts "$check_name: $level $mode: [llength $dropped] divider registers left out: [join $dropped {, }]"
    set cfg_arrivals [sink_arrivals clk_cfg]
    judge clk_core clk_core "port, clk_cfg joined" [dict merge $core_arrivals $cfg_arrivals] $core_insertion_limit $core_skew_limit
    judge clk_cfg clk_core "clk_core port" $cfg_arrivals $cfg_insertion_limit $cfg_skew_limit

    # Split clk_core between the top's own registers and each quad's
    set origin [get_property [get_ports clk_core] arrival_max_rise]
    set parts {}
    dict for {name arrival} $core_arrivals {
        set part [expr {[regexp {^(u_quad_\d+)/} $name -> instance] ? $instance : "top"}]
        dict lappend parts $part [expr {$arrival - $origin}]
    }
    foreach part [lsort [dict keys $parts]] {
        set values [lsort -real [dict get $parts $part]]
        set line [format "%-5s clk_core  in %-19s %6d %7.1f..%6.1f" $mode $part [llength $values] \
            [lindex $values 0] [lindex $values end]]
        puts $rows $line
        puts "$check_name: $line"
    }
}
close $rows

if {$failures > 0} {
    puts "$check_name: $level $mode: FAIL"
    exit 1
}
exit 0
