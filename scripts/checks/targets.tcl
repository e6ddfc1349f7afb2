# Targets that the sign-off command does not measure

set check_name targets
source [file join [file dirname [file normalize [info script]]] views.tcl]
set out [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "$build/checks"}]/targets
set reports [expr {[info exists ::env(CHECK_SIGNOFF_REPORTS)] ? $::env(CHECK_SIGNOFF_REPORTS) : "$root/build/signoff"}]

# Targets of the specification
set utilization_target 68.0
set utilization_tolerance 1.0
set channel_limit 12.0
set slvt_limit 28.0
set ir_limit 3.0

# The specification gives about 280,000 instances for the design as
# synthesized: four quads, the top's own cells and its SRAMs. Layout adds
# taps and port, scan, clock tree, hold and repair buffers, so its count is
# shown beside the synthesized one and not judged. A count a quarter off
# the estimate means that the logic is not the one planned.
set instance_estimate 280000
set instance_tolerance 0.25

# Measure one layout in a session of its own
if {[info exists ::env(CHECK_DEF)]} {
    set level $::env(CHECK_LEVEL)
    read_lef [need_file $platform_dir/lef/asap7_tech_1x_201209.lef]
    foreach flavour {R L SL} {
        read_lef [need_file $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef]
    }
    if {$level eq $top} {
        read_lef [need_file $platform_dir/lef/fakeram7_128x64.lef]
        read_lef [need_file $build/$quad/abstract/$quad.lef]
    }
    read_def [need_file $::env(CHECK_DEF)]
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set figures [open $::env(CHECK_FIGURES) w]

    # Count cells by kind and area
    set cells 0
    set slvt 0
    set cell_area 0.0
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            lappend macros $inst
            continue
        }
        if {[regexp {^(FILLER|DECAP)} $name]} {
            continue
        }
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        if {[string match TAPCELL* $name]} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
    puts $figures "cells $cells"
    puts $figures "slvt $slvt"
    puts $figures "cell_area $cell_area"
    puts $figures "core_area $core_area"
    puts $figures "srams [llength [lsearch -all -inline -not [lmap inst $macros {[$inst getMaster] getName}] $quad]]"

    # Measure the channels between neighbouring quads, west to east
    set quads {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $quad} {
            set box [$inst getBBox]
            lappend quads [list [$box xMin] [$box xMax]]
        }
    }
    set channels {}
    set quads [lsort -integer -index 0 $quads]
    for {set index 1} {$index < [llength $quads]} {incr index} {
        lappend channels [expr {([lindex $quads $index 0] - [lindex $quads $index-1 1]) / $dbu}]
    }
    puts $figures "quads [llength $quads]"
    puts $figures "channels {$channels}"
    close $figures
    puts "$check_name: measured $::env(CHECK_DEF)"
    exit 0
}

# Measure the quad's floorplan and both final layouts
file mkdir $out
set layouts [list \
    quad_floorplan $quad $build/$quad/floorplan/$quad.def \
    quad_final $quad $build/$quad/final/$quad.def \
    top_final $top $build/$top/final/$top.def]
set sessions {}
foreach {label level def} $layouts {
    file delete $out/$label.figures
    lappend sessions [list "reading $def" [list CHECK_LEVEL $level CHECK_DEF $def CHECK_FIGURES $out/$label.figures]]
}
set failed [run_sessions [file normalize [info script]] $sessions $session_limit_s]
foreach {label level def} $layouts {
    if {![file readable $out/$label.figures]} {
        fail "no figures from $def"
    }
    set channel [open $out/$label.figures]
    while {[gets $channel line] >= 0} {
        dict set figures $label [lindex $line 0] [lindex $line 1]
    }
    close $channel
}
unset ::env(CHECK_DEF)

set rows {}
set failures 0
proc row {target measured limit ok} {
    if {$ok eq "0"} {
        incr ::failures
    }
    set verdict [dict get {1 pass 0 FAIL info info} $ok]
    lappend ::rows [list $target $measured $limit $verdict]
    puts [format "%s: %-34s %-26s %-22s %s" $::check_name $target $measured $limit $verdict]
}
proc figure {label name} {
    return [dict get $::figures $label $name]
}

# Judge the quad's utilization at the floorplan and show it at the end
set planned [expr {100.0 * [figure quad_floorplan cell_area] / [figure quad_floorplan core_area]}]
row "quad utilization at floorplan" [format "%.1f%%" $planned] \
    [format "%.0f%% within %.0f" $utilization_target $utilization_tolerance] \
    [expr {abs($planned - $utilization_target) <= $utilization_tolerance}]
set final [expr {100.0 * [figure quad_final cell_area] / [figure quad_final core_area]}]
row "quad utilization at the end" [format "%.1f%%" $final] "grows with the tree and repair" info

# Judge the channels
set channels [figure top_final channels]
set wide {}
foreach width $channels {
    if {$width <= 0.0 || $width > $channel_limit} {
        lappend wide $width
    }
}
row "channels between quads" "[join [lmap width $channels {format %.2f $width}] { }] um" \
    "at most $channel_limit um" [expr {[figure top_final quads] == 4 && [llength $wide] == 0}]

# Judge the SLVT share of each level and of the whole design
set quad_count [llength $quad_instances]
foreach {label name} [list quad_final $quad top_final $top] {
    set share [expr {100.0 * [figure $label slvt] / [figure $label cells]}]
    row "SLVT share of $name" [format "%.1f%% of %d cells" $share [figure $label cells]] \
        "at most $slvt_limit%" [expr {$share <= $slvt_limit}]
}
set all_cells [expr {[figure top_final cells] + $quad_count * [figure quad_final cells]}]
set all_slvt [expr {[figure top_final slvt] + $quad_count * [figure quad_final slvt]}]
set share [expr {100.0 * $all_slvt / $all_cells}]
row "SLVT share of the whole design" [format "%.1f%% of %d cells" $share $all_cells] \
    "at most $slvt_limit%" [expr {$share <= $slvt_limit}]

# Judge the synthesized instance count of the whole design
proc synthesized_cells {level} {
    set report $::build/$level/synth/cells.rpt
    set channel [open [need_file $report]]
    set text [read $channel]
    close $channel
    if {![regexp -line {^cells\s+(\d+)\s*$} $text -> cells]} {
        fail "no cell count in $report"
    }
    return $cells
}
set channel [open [need_file $build/$top/synth/synth.v]]
set srams [llength [regexp -all -inline -line "^\\s*[file rootname [file tail $sram_lib]]\\s" [read $channel]]]
close $channel
set synthesized [expr {$quad_count * [synthesized_cells $quad] + [synthesized_cells $top] + $srams}]
set low [expr {round($instance_estimate * (1.0 - $instance_tolerance))}]
set high [expr {round($instance_estimate * (1.0 + $instance_tolerance))}]
row "instances of the whole design" "$synthesized synthesized" "$low to $high" \
    [expr {$synthesized >= $low && $synthesized <= $high}]

# Show the layout's count beside it
set instances [expr {$all_cells + [figure top_final srams]}]
row "instances at layout" [format "%d (%+.1f%%)" $instances [expr {100.0 * ($instances - $synthesized) / $synthesized}]] \
    "not judged" info

# Sum the static IR drop of the two levels from their sign-off reports
set drops {}
set ir_ok 1
foreach level [list $quad $top] {
    set report $reports/$level/report.json
    if {[catch {exec python3 $checks_dir/ir_drop.py $report [final_file $level .def] 2>@ stderr} drop]} {
        puts "$check_name: no IR drop figure for $level"
        set ir_ok 0
        lappend drops "-"
    } else {
        lappend drops $drop
    }
}
if {$ir_ok} {
    set total [expr {[lindex $drops 0] + [lindex $drops 1]}]
    row "static IR drop of both levels" [format "%.2f%% + %.2f%% = %.2f%%" {*}$drops $total] \
        "at most $ir_limit%" [expr {$total <= $ir_limit}]
} else {
    row "static IR drop of both levels" "no figure" "at most $ir_limit%" 0
}

# Report whether the constraints limit the slew on clock paths
set limited {}
foreach level [list $quad $top] {
    set channel [open [need_file $root/sdc/$level.sdc]]
    if {[regexp -line {^\s*set_max_transition\M.*-clock_path} [read $channel]]} {
        lappend limited $level
    }
    close $channel
}
if {[llength $limited] > 0} {
    row "clock-path slew limit" "set for [join $limited {, }]" "measured by check-flat-timing" info
} else {
    row "clock-path slew limit" "not set in either SDC" "nothing to measure" info
}

# Keep the table
set table [open $out/targets.rpt w]
puts $table [format "%-34s %-26s %-22s %s" target measured limit verdict]
foreach entry $rows {
    puts $table [format "%-34s %-26s %-22s %s" {*}$entry]
}
close $table
if {$failures > 0 || [llength $failed] > 0} {
    puts "$check_name: FAIL ($failures targets missed; table in $out/targets.rpt)"
    exit 1
}
puts "$check_name: pass; table in $out/targets.rpt"
exit 0
