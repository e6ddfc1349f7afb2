# Clock tree

source [file join [file dirname [info script]] setup.tcl]
set stage cts
file mkdir $build_dir/$level/$stage

load_stage place
set block [ord::get_db_block]

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc iterm_name {iterm} {
    return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

proc clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk}} {
            return $iterm
        }
    }
    return ""
}

# Take the trunk taps and the SRAM clock pins off the tree. The tree
# builder would balance the clk_cfg divider with the registers, which puts
# clk_cfg a whole tree late, and it gives the SRAMs a tree of their own
# that clocks them well before the registers.
set trunk_taps {}
set hung_pins {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    set kind ""
    foreach pattern $cts_trunk_taps {
        if {[string match $pattern $name]} {
            set kind trunk
        }
    }
    if {[[$inst getMaster] getName] in $cts_register_tree_macros} {
        set kind macro
    }
    if {$kind eq ""} {
        continue
    }
    set pin [clock_pin $inst]
    if {$pin eq "" || [$pin getNet] eq "NULL"} {
        continue
    }
    set entry [list $inst [[$pin getMTerm] getName] [[$pin getNet] getName] [$inst isDoNotTouch]]
    $inst setDoNotTouch 0
    $pin disconnect
    if {$kind eq "trunk"} {
        lappend trunk_taps $entry
    } else {
        lappend hung_pins $entry
    }
}

# Take the buffers of forwarded clock ports off the tree too, so that they
# hang on a leaf of it
foreach port $cts_forwarded_ports {
    set net [[$block findBTerm $port] getNet]
    set buffer ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "" || [llength [$net getITerms]] != 1} {
        puts "cts: $port has no buffer of its own"
        exit 1
    }
    set input [[$buffer findITerm A] getNet]
    lappend hung_pins [list $buffer A [$input getName] [$buffer isDoNotTouch]]
    $buffer setDoNotTouch 0
    [$buffer findITerm A] disconnect
}
puts "cts: [llength $trunk_taps] trunk taps and [llength $hung_pins] SRAM clock pins and port buffers taken off the tree"

# Build the trees, with any options that the tool needs to keep the skew budget
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers {*}$cts_tool_options

# Time the trees as built, so that their arrivals can be measured
set ::clock_tree_built 1
estimate_parasitics -placement

# Delay a short tree at its port until its registers meet those of a
# longer tree on average. In shift both trees carry scan_clk, so every
# path between their domains would otherwise miss hold by the difference.
if {[llength $cts_balance]} {
    lassign $cts_balance early late
    set port [$block findBTerm $early]
    set box [$port getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]]
    set gap [expr {[mean_clock_arrival $late slow] - [mean_clock_arrival $early slow]}]
    set step $gap
    set count 0
    while {$gap > $step / 2.0 && $count < 16} {
        insert_buffer -net [[$port getNet] getName] -buffer_cell $cts_delay_buffer -location $location \
            -buffer_name ${early}_delay_$count -net_name ${early}_delay_$count
        estimate_parasitics -placement
        set left [expr {[mean_clock_arrival $late slow] - [mean_clock_arrival $early slow]}]
        set step [expr {$gap - $left}]
        set gap $left
        incr count
    }
    puts [format "cts: %d buffers at the %s port; its registers now lie %.1f ps ahead of those of %s" \
        $count $early $gap $late]
}

# Walk a tree from its root net through its buffers, and give each net
# with whether it drives registers
proc tree_nets {root} {
    set found {}
    set queue [list $root]
    set seen [dict create $root 1]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|CKINV|INV)} $master]} {
                foreach other [$inst getITerms] {
                    set next [$other getNet]
                    if {[$other isOutputSignal] && $next ne "NULL" && ![dict exists $seen $next]} {
                        dict set seen $next 1
                        lappend queue $next
                    }
                }
            } elseif {[regexp {^(SDF|DFF|ASYNC)} $master]} {
                incr registers
            }
        }
        lappend found [list $net [expr {$registers > 0}]]
    }
    return $found
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Late arrival at a pin in the slow corner, in ps
proc pin_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

proc distance_um {iterm other} {
    lassign [$iterm getAvgXY] found x y
    lassign [$other getAvgXY] found other_x other_y
    return [expr {(abs($x - $other_x) + abs($y - $other_y)) / double([$::block getDbUnitsPerMicron])}]
}

# Pick the net of a tree, near a pin, whose driver's arrival lies nearest
# a target, counting each micron of the way as half a picosecond
proc pick_net {nets iterm target} {
    set best ""
    set best_score 0
    foreach net $nets {
        set driver [net_driver $net]
        set distance [distance_um $driver $iterm]
        if {$distance > $::cts_hang_reach} {
            continue
        }
        set score [expr {abs([pin_arrival $driver] - $target) + 0.5 * $distance}]
        if {$best eq "" || $score < $best_score} {
            set best $net
            set best_score $score
        }
    }
    return $best
}

# Tap the trunk where it enters the band, first at its root
foreach entry $trunk_taps {
    lassign $entry inst pin net
    [$inst findITerm $pin] connect [$block findNet $net]
}
if {[llength $trunk_taps]} {
    estimate_parasitics -placement
}

# Then move the taps down the trunk toward where the divided clock's
# registers meet those of its master clock on average, but only as far as
# keeps its latest register at the settings' insertion from the master's
# port. The two clocks cross synchronously, so the divided clock's
# registers share the master's skew budget, while the specification
# bounds the divided clock's insertion.
set divided_insertion $cts_divided_insertion
if {[llength $trunk_taps]} {
    lassign [lindex $trunk_taps 0] inst pin net
    set tap_arrival [pin_arrival [$inst findITerm $pin]]
    set master_mean [mean_clock_arrival $cts_trunk_master slow]
    set divided_mean [mean_clock_arrival $cts_trunk_divided slow]
    set divided_latest 0.0
    foreach sink [all_registers -clock_pins -rise_clock $cts_trunk_divided] {
        set divided_latest [expr {max($divided_latest, [get_property $sink arrival_max_rise])}]
    }
    set target [expr {min($tap_arrival + $master_mean - $divided_mean, \
        $tap_arrival + $divided_insertion - $divided_latest)}]
    set nets {}
    foreach entry [tree_nets [$block findNet $net]] {
        lappend nets [lindex $entry 0]
    }
    set tap [pick_net $nets [$inst findITerm $pin] $target]
    if {$tap eq ""} {
        puts "cts: no net of the trunk within $cts_hang_reach um of [plain_name $inst]"
        exit 1
    }
    foreach entry $trunk_taps {
        lassign $entry inst pin net held
        [$inst findITerm $pin] disconnect
        [$inst findITerm $pin] connect $tap
        $inst setDoNotTouch $held
        puts "cts: [plain_name $inst] taps the trunk at [$tap getName]"
    }
    puts [format "cts: %s registers at %.1f ps, %s at %.1f ps (latest %.1f ps) with the tap at the root; tap aimed at %.1f ps" \
        $cts_trunk_master $master_mean $cts_trunk_divided $divided_mean $divided_latest $target]
    estimate_parasitics -placement

    # Delay the taps where the trunk near them ends too early, until the
    # divided clock's latest register is within half a step of its aim
    set clock_pins {}
    foreach entry $trunk_taps {
        lassign $entry inst pin
        lappend clock_pins [iterm_name [$inst findITerm $pin]]
    }
    set step 20.0
    set count 0
    while {$count < 16} {
        set divided_latest 0.0
        foreach sink [all_registers -clock_pins -rise_clock $cts_trunk_divided] {
            set divided_latest [expr {max($divided_latest, [get_property $sink arrival_max_rise])}]
        }
        if {$divided_insertion - $divided_latest < $step / 2.0} {
            break
        }
        lassign [[[lindex $trunk_taps 0 0] findITerm [lindex $trunk_taps 0 1]] getAvgXY] found x y
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -load_pins [get_pins $clock_pins] -buffer_cell $cts_delay_buffer \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name ${cts_trunk_divided}_tap_delay_$count -net_name ${cts_trunk_divided}_tap_delay_$count
        estimate_parasitics -placement
        set later 0.0
        foreach sink [all_registers -clock_pins -rise_clock $cts_trunk_divided] {
            set later [expr {max($later, [get_property $sink arrival_max_rise])}]
        }
        set step [expr {max(1.0, $later - $divided_latest)}]
        incr count
    }
    puts [format "cts: %d delay buffers at the taps, %s latest at %.1f ps against an aim of %.1f ps" \
        $count $cts_trunk_divided $divided_latest $divided_insertion]
}

# Delay the scan leg of the divided clock's root mux by what the trunk tap
# and the divider add in function between the two roots. In shift both
# roots take scan_clk at the same place, so the two domains then keep the
# offset that they have in function, and one hold repair serves both modes.
# Matching the registers' mean arrivals instead left clk_cfg 110 ps later
# than in function, and the clk_core to clk_cfg paths missed hold in shift
# by up to 41.5 ps (top-5).
if {[llength $cts_scan_leg]} {
    lassign $cts_scan_leg pin divided divided_root master master_root
    set needed [expr {[get_property [get_pins $divided_root] arrival_max_rise] \
        - [get_property [get_pins $master_root] arrival_max_rise]}]
    set count [expr {max(0, int(round($needed / $cts_scan_leg_step)))}]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -load_pins [get_pins $pin] -buffer_cell $cts_delay_buffer \
            -buffer_name scan_leg_delay_$index -net_name scan_leg_delay_$index
    }
    puts [format "cts: %d buffers ahead of %s for %.1f ps" $count $pin $needed]
}

# Hang each SRAM clock pin and port buffer on a leaf of its register tree
# near it, whose arrival is nearest the tree's mean less a lead, since the
# pin's own load and wire bring it later than the leaf's registers
set leaves_of {}
foreach entry $hung_pins {
    lassign $entry inst pin net held
    if {![dict exists $leaves_of $net]} {
        set leaves {}
        set sum 0.0
        foreach tree_entry [tree_nets [$block findNet $net]] {
            lassign $tree_entry leaf drives
            if {$drives} {
                lappend leaves $leaf
                set sum [expr {$sum + [pin_arrival [net_driver $leaf]]}]
            }
        }
        dict set leaves_of $net [list $leaves [expr {$sum / max(1, [llength $leaves])}]]
    }
    lassign [dict get $leaves_of $net] leaves mean
    set iterm [$inst findITerm $pin]
    set best [pick_net $leaves $iterm [expr {$mean - $cts_hang_lead}]]
    if {$best eq ""} {
        puts "cts: no register leaf under $net within $cts_hang_reach um of [plain_name $inst]"
        exit 1
    }
    $iterm connect $best
    $inst setDoNotTouch $held
    puts [format "cts: %s on leaf %s, %.1f um from its driver, %.1f ps against a mean of %.1f ps" \
        [plain_name $inst] [$best getName] [distance_um [net_driver $best] $iterm] \
        [pin_arrival [net_driver $best]] $mean]
}

# Read the constraints again, so that port budgets count from the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement


# Late arrival at a pin in one scene, read from the expanded clock path of
# a path that starts there
proc scene_pin_arrival {pin scene} {
    with_output_to_variable text {
        report_checks -from [get_pins $pin] -path_delay max -scenes $scene -format full_clock_expanded -digits 2
    }
    set pattern [string map {\[ \\\[ \] \\\] . \\.} $pin]
    foreach line [split $text \n] {
        if {[regexp "^\\s*\\S+\\s+(\\S+)\\s+\\S\\s+$pattern " $line -> time]} {
            return $time
        }
    }
    puts "cts: no arrival at $pin in scene $scene"
    exit 1
}

# Feed the quads' scan clock pins. In shift a quad takes scan_clk at two
# pins, through the top's clk_core root mux and tree at its clk_core pin,
# and straight at its scan_clk pin for the rate switch, and the quad is
# timed with both at one time. Placement repair buffers the scan_clk net
# as data, which left the pins 90 to 260 ps apart, so the net is rebuilt
# as one buffer chain a quad and padded to the clk_core pin's arrival.
if {[info exists cts_scan_feed] && [llength $cts_scan_feed]} {
    lassign $cts_scan_feed port_name pin_name reference_name
    set dbu [$block getDbUnitsPerMicron]
    set port_net [[$block findBTerm $port_name] getNet]

    # Take the repair buffers off the net, but keep the port buffer and the
    # scan leg's delay
    set old_buffers {}
    foreach entry [tree_nets $port_net] {
        set driver [net_driver [lindex $entry 0]]
        if {$driver eq "" || [$driver getInst] eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {![$inst isDoNotTouch] && ![string match scan_leg_delay_* [plain_name $inst]]} {
            lappend old_buffers [plain_name $inst]
        }
    }
    foreach name $old_buffers {
        set inst [$block findInst $name]
        set input_net [[$inst findITerm A] getNet]
        set output_net [[$inst findITerm Y] getNet]
        foreach iterm [$output_net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $input_net
            }
        }
        odb::dbInst_destroy $inst
        if {![llength [$output_net getBTerms]]} {
            odb::dbNet_destroy $output_net
        }
    }
    puts "cts: [llength $old_buffers] repair buffers taken off $port_name"

    # Root the chains at the port buffer's output, and size that buffer
    # for the load of four chains and the root muxes
    set root_net [[[$block findInst [lindex $partition_instances 0]] findITerm $pin_name] getNet]
    set root [net_driver $root_net]
    set root_inst [$root getInst]
    if {[regexp {^BUF} [[$root_inst getMaster] getName]]} {
        set held [$root_inst isDoNotTouch]
        $root_inst setDoNotTouch 0
        $root_inst swapMaster [[ord::get_db] findMaster $cts_scan_feed_buffer]
        $root_inst setDoNotTouch $held
    }
    lassign [$root getAvgXY] found port_x port_y
    set port_x [expr {$port_x / double($dbu)}]
    set port_y [expr {$port_y / double($dbu)}]

    # Lay a chain from the port to each quad pin, down to the band foot and
    # along it, a buffer every step
    set heads {}
    foreach name $partition_instances {
        set iterm [[$block findInst $name] findITerm $pin_name]
        if {[$iterm getNet] ne $root_net} {
            puts "cts: $name/$pin_name is not on the net of the other quads' $pin_name"
            exit 1
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set pin_x [expr {$pin_x / double($dbu)}]
        set pin_y [expr {$pin_y / double($dbu)}]
        set foot_y [expr {$pin_y + $cts_scan_feed_rise}]
        set down [expr {$port_y - $foot_y}]
        set across [expr {abs($port_x - $pin_x)}]
        set length [expr {$down + $across + $cts_scan_feed_rise}]
        set load $iterm
        set index 0
        for {set distance 0.0} {$distance < $length} {set distance [expr {$distance + $cts_scan_feed_step}]} {
            set left [expr {$length - $distance}]
            if {$left <= $down} {
                set location [list $port_x [expr {$port_y - $left}]]
            } elseif {$left <= $down + $across} {
                set location [list [expr {$port_x + ($pin_x > $port_x ? 1 : -1) * ($left - $down)}] $foot_y]
            } else {
                set location [list $pin_x $foot_y]
            }
            set buffer scan_feed_${name}_$index
            insert_buffer -load_pins [get_pins [iterm_name $load]] -buffer_cell $cts_scan_feed_buffer -location $location \
                -buffer_name $buffer -net_name ${buffer}_net
            set load [[[net_driver [$load getNet]] getInst] findITerm A]
            incr index
        }
        lappend heads [iterm_name $load]
        puts [format "cts: %d buffers on %.1f um from %s to %s/%s" $index $length $port_name $name $pin_name]
    }
    estimate_parasitics -placement

    # Pad the chains, first together at the port, then each at its pin
    set scene [lindex $cts_scan_feed_scenes 0]
    set common 0
    while {$common < 20} {
        set short {}
        foreach name $partition_instances {
            lappend short [expr {[scene_pin_arrival $name/$reference_name $scene] - [scene_pin_arrival $name/$pin_name $scene]}]
        }
        if {[tcl::mathfunc::min {*}$short] < $cts_scan_leg_step} {
            break
        }
        insert_buffer -load_pins [get_pins $heads] -buffer_cell $cts_delay_buffer -location [list $port_x [expr {$port_y - 2.0}]] \
            -buffer_name scan_feed_delay_$common -net_name scan_feed_delay_${common}_net
        estimate_parasitics -placement
        incr common
    }
    puts "cts: $common delay buffers shared by the scan feeds"
    foreach name $partition_instances {
        set pads 0
        set pin $name/$pin_name
        lassign [[[$block findInst $name] findITerm $pin_name] getAvgXY] found pin_x pin_y
        while {$pads < 20} {
            set gap [expr {[scene_pin_arrival $name/$reference_name $scene] - [scene_pin_arrival $pin $scene]}]
            if {$gap < $cts_scan_leg_step / 2.0} {
                break
            }
            insert_buffer -load_pins [get_pins $pin] -buffer_cell $cts_delay_buffer \
                -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) + $cts_scan_feed_rise}]] \
                -buffer_name scan_feed_${name}_pad_$pads -net_name scan_feed_${name}_pad_${pads}_net
            estimate_parasitics -placement
            incr pads
        }
        foreach check_scene $cts_scan_feed_scenes {
            puts [format "cts: %s at %.1f ps, %s at %.1f ps in %s, %d pads" $pin [scene_pin_arrival $pin $check_scene] \
                $reference_name [scene_pin_arrival $name/$reference_name $check_scene] $check_scene $pads]
        }
    }

    # Hold the chains through repair
    foreach inst [$block getInsts] {
        if {[string match scan_feed_* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
}
report_clock_groups tree
report_clock_trees tree

# Repair setup, then hold at both corners
repair_timing -setup {*}$repair_tool_options
repair_hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_groups repaired
report_clock_trees repaired

save_stage $stage
