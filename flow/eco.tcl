# Timing ECO on the routed layout

source [file join [file dirname [info script]] setup.tcl]
set stage eco
file mkdir $build_dir/$level/$stage

set ::clock_tree_built 1
load_stage route
set block [ord::get_db_block]

# Time the routed wires
extract_routed
report_clock_groups routed

# Sum the setup and hold misses over every group
proc timing_misses {} {
    set result {}
    foreach delay {max min} {
        set total 0.0
        set count 0
        set worst 0.0
        foreach path [find_timing_paths -path_delay $delay -slack_max 0.0 -group_path_count 100000 \
                -endpoint_path_count 1] {
            set slack [get_property $path slack]
            set total [expr {$total + $slack}]
            set worst [expr {min($worst, $slack)}]
            incr count
        }
        lappend result $worst $total $count
    }
    return $result
}

# Note each cell's place, size and nets, to find what a round of changes
# touches
proc note_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
                lappend nets [[$iterm getNet] getName]
            }
        }
        dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] $nets]
    }
    return $cells
}

# Legalize a round of changes, take the wires off every net whose cells
# were added, moved, resized or removed, or that was rewired, and route
# those nets again in detail
proc route_changes {cells_before rewired} {
    set block [ord::get_db_block]
    detailed_placement
    check_placement -verbose
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
                lappend nets [[$iterm getNet] getName]
            }
        }
        if {[dict exists $cells_before $name]} {
            lassign [dict get $cells_before $name] location master old_nets
            dict unset cells_before $name
            if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName] && $old_nets eq $nets} {
                continue
            }
            set nets [concat $nets $old_nets]
        }
        foreach net $nets {
            dict set touched $net 1
        }
    }
    dict for {name entry} $cells_before {
        foreach net [lindex $entry 2] {
            dict set touched $net 1
        }
    }
    foreach net $rewired {
        dict set touched $net 1
    }
    set destroyed 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "eco: [dict size $touched] nets touched, wires taken off $destroyed of them"
    global_route -end_incremental
    detailed_route -output_drc $::build_dir/$::level/$::stage/drc.rpt \
        -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer
    extract_routed
}

# Put a buffer halfway along each wire whose load sees more slew than its
# limit. Setup repair leaves such a wire alone, and repair_design on the
# routed top rebuffered thousands of nets (top-4).
proc mend_slew {} {
    with_output_to_variable text {
        report_check_types -max_slew -violators
    }
    set count 0
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin direction] ne "input"} {
            puts "eco: slew at $name is not at a load, and stays"
            continue
        }
        set block [ord::get_db_block]
        set load [[$block findInst [regsub {/[^/]+$} $name {}]] findITerm [regsub {^.*/} $name {}]]
        set driver ""
        foreach iterm [[$load getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            puts "eco: slew at $name has no driver in the block, and stays"
            continue
        }
        lassign [$load getAvgXY] found x y
        lassign [$driver getAvgXY] found driver_x driver_y
        set dbu [expr {double([$block getDbUnitsPerMicron])}]
        insert_buffer -load_pins $pin -buffer_cell $::eco_slew_buffer \
            -location [list [expr {($x + $driver_x) / 2.0 / $dbu}] [expr {($y + $driver_y) / 2.0 / $dbu}]] \
            -buffer_name slew_mend_$count -net_name slew_mend_$count
        puts "eco: $name takes a buffer halfway along its wire"
        incr count
    }
    return $count
}

# Size up the leaf buffers that drive an SRAM clock pin where their sinks
# see more slew than the tree is built to. The SRAM clock pins are hung on
# register leaves once the tree stands, and their load left those leaves
# at up to 95 ps at the slow corner on the routed wires (top-12).
set rewired_nets {}
set sized 0
if {[info exists cts_max_sink_slew] && [llength $cts_register_tree_macros]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $cts_register_tree_macros} {
            continue
        }
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL"} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] getName] ni $cts_buffers} {
            continue
        }
        set sta_net [get_nets [$net getName]]
        while {1} {
            set worst 0.0
            foreach pin [get_pins -of_objects $sta_net] {
                if {[get_property $pin direction] eq "input"} {
                    set worst [expr {max($worst, [get_property $pin slew_max])}]
                }
            }
            set master [[$driver getMaster] getName]
            set next [lindex $cts_buffers [expr {[lsearch -exact $cts_buffers $master] + 1}]]
            if {$worst <= $cts_max_sink_slew || $next eq ""} {
                break
            }
            puts [format "eco: %s drives %s at %.1f ps of slew, %s in place of %s" \
                [$driver getName] [$net getName] $worst $next $master]
            $driver swapMaster [[ord::get_db] findMaster $next]
            foreach iterm [$driver getITerms] {
                if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
                    lappend rewired_nets [[$iterm getNet] getName]
                }
            }
            incr sized
        }
        puts [format "eco: %s at %.1f ps of slew" [$net getName] $worst]
    }
}
puts "eco: $sized clock buffers sized up for slew"

# Take the clk_cfg divider's registers off the scan port. The stitching
# ends their chain with them, so in shift they drive scan_out about 330 ps
# ahead of the other scan port registers (so-top-7). A lockup latch on
# their clock now follows them, then the chain's register nearest to them,
# which takes over the port. The latch passes their bit half a shift cycle
# later, so the late register takes it without hold delay.
proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc is_buffer {inst} {
    return [expr {[$inst findITerm SI] eq "NULL" && [$inst findITerm A] ne "NULL" && [llength [$inst getITerms]] <= 4}]
}
proc register_behind {net} {
    set inst [net_driver $net]
    while {$inst ne "" && [is_buffer $inst]} {
        set inst [net_driver [[$inst findITerm A] getNet]]
    }
    return $inst
}
proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
set tail_lockups 0
if {[info exists scan_chain_tail] && [llength $scan_chain_tail]} {
    set latch_master [[ord::get_db] findMaster $lockup_latch]
    foreach port [$block getBTerms] {
        if {![regexp {^scan_out_(\d+)$} [$port getName] -> chain]} {
            continue
        }
        if {[$port getNet] eq "NULL"} {
            continue
        }

        # Follow the port's buffers back toward the chain's last register, as
        # far as they serve the port alone. A buffer whose input also feeds
        # the function is where the port's path branches off, and only that
        # buffer may move.
        set buffer ""
        set driver [net_driver [$port getNet]]
        while {$driver ne "" && [is_buffer $driver]} {
            set buffer $driver
            set last_net [[$buffer findITerm A] getNet]
            set loads 0
            foreach iterm [$last_net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads > 1} {
                break
            }
            set driver [net_driver $last_net]
        }
        if {$buffer eq ""} {
            continue
        }
        set last [register_behind $last_net]
        if {$last eq "" || ![matches_any [string map {\\ {}} [$last getName]] $scan_chain_tail]} {
            continue
        }

        # Walk back along the chain for the nearest register that may end it
        lassign [centre_of $last] last_x last_y
        set pick ""
        set pick_distance 0
        set inst $last
        for {set step 0} {$step < 400} {incr step} {
            set scan_in [$inst findITerm SI]
            if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
                break
            }
            set inst [register_behind [$scan_in getNet]]
            if {$inst eq "" || [$inst findITerm SI] eq "NULL"} {
                break
            }
            set name [string map {\\ {}} [$inst getName]]
            if {[matches_any $name $scan_chain_tail] || [matches_any $name $scan_first_stage]} {
                continue
            }
            lassign [centre_of $inst] x y
            set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
            if {$pick eq "" || $distance < $pick_distance} {
                set pick $inst
                set pick_distance $distance
            }
        }
        if {$pick eq ""} {
            puts "eco: no register can end scan chain $chain"
            exit 1
        }

        # Close the chain where the register was, and hang it after the latch
        set pick_in [[$pick findITerm SI] getNet]
        set pick_out [[$pick findITerm QN] getNet]
        set follower ""
        set nets [list $pick_out]
        for {set depth 0} {$depth < 12 && $follower eq "" && [llength $nets]} {incr depth} {
            set next_nets {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set load [$iterm getInst]
                    if {[[$iterm getMTerm] getName] eq "SI" && [$load findITerm SI] ne "NULL"} {
                        set follower $iterm
                    } elseif {[is_buffer $load] && [[$load findITerm Y] getNet] ne "NULL"} {
                        lappend next_nets [[$load findITerm Y] getNet]
                    }
                }
            }
            set nets $next_nets
        }
        if {$follower eq ""} {
            puts "eco: [$pick getName] has no follower on scan chain $chain"
            exit 1
        }
        set old_net [$follower getNet]
        $follower disconnect
        $follower connect $pick_in
        lappend rewired_nets [$old_net getName]

        # Take out the buffers that fed only the follower
        while {$old_net ne $pick_out} {
            set loads 0
            foreach iterm [$old_net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            set driver [net_driver $old_net]
            if {$loads > 0 || $driver eq "" || ![is_buffer $driver]} {
                break
            }
            set input_net [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old_net
            set old_net $input_net
            lappend rewired_nets [$old_net getName]
        }
        set clock_net [[$last findITerm CLK] getNet]
        set latch [odb::dbInst_create $block $latch_master scan_lockup_tail_$chain]
        set latch_net [odb::dbNet_create $block scan_lockup_tail_${chain}_q]
        [$latch findITerm D] connect $last_net
        [$latch findITerm CLK] connect $clock_net
        [$latch findITerm Q] connect $latch_net
        [$pick findITerm SI] disconnect
        [$pick findITerm SI] connect $latch_net
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $pick_out
        $latch setLocation $last_x $last_y
        $latch setPlacementStatus PLACED
        lappend rewired_nets [$pick_in getName] [$pick_out getName] [$last_net getName] \
            [$latch_net getName] [$clock_net getName]
        puts [format "eco: scan chain %d ends at %s, %.1f um from %s, behind the lockup latch %s" \
            $chain [$pick getName] [expr {$pick_distance / double([$block getDbUnitsPerMicron])}] \
            [$last getName] [$latch getName]]
        incr tail_lockups
    }
}
puts "eco: $tail_lockups scan chains given a lockup latch after their tail"

# Delay the divided clock's trunk taps by one small buffer where the
# routed wires leave its registers too far ahead of the master clock's
# latest register. The tree stage's delay step of about 20 ps is too
# coarse for the last picoseconds.
if {[info exists eco_divided_skew] && [llength $cts_trunk_taps]} {
    proc is_tap {pin} {
        set inst [regsub {/[^/]+$} [get_full_name $pin] {}]
        foreach pattern $::cts_trunk_taps {
            if {[string match $pattern $inst]} {
                return 1
            }
        }
        return 0
    }
    proc clock_arrival_range {clock} {
        set earliest ""
        set latest ""
        foreach pin [all_registers -clock_pins -rise_clock $clock] {
            if {[is_tap $pin]} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival]} {
                continue
            }
            if {$earliest eq "" || $arrival < $earliest} {
                set earliest $arrival
            }
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
            }
        }
        return [list $earliest $latest]
    }
    set tap_iterms {}
    foreach pin [all_registers -clock_pins -rise_clock $cts_trunk_master] {
        if {[is_tap $pin]} {
            set inst [$block findInst [regsub {/[^/]+$} [get_full_name $pin] {}]]
            lappend tap_iterms [$inst findITerm [regsub {^.*/} [get_full_name $pin] {}]]
        }
    }
    # Read the divided clock at the slow corner alone. With both corners
    # loaded, its arrivals come out 23 ps late (top-12: 446.5 against
    # 423.7 ps at the same register), since its source latency mixes them.
    proc slow_arrival {pin} {
        with_output_to_variable text {
            report_checks -from [get_pins $pin] -path_delay max -scenes [lindex $::loaded_corners 0] \
                -format full_clock_expanded -digits 3
        }
        set pattern [string map {\[ \\\[ \] \\\] . \\. $ \\$} $pin]
        foreach line [split $text \n] {
            if {[regexp "^\\s*\\S+\\s+(\\S+)\\s+\\S\\s+$pattern " $line -> time]} {
                return $time
            }
        }
        puts "eco: no arrival at $pin"
        exit 1
    }
    set reference ""
    foreach pin [all_registers -clock_pins -rise_clock $cts_trunk_divided] {
        if {![is_tap $pin]} {
            set reference [get_full_name $pin]
            break
        }
    }
    proc divided_range {} {
        set error [expr {[get_property [get_pins $::reference] arrival_max_rise] - [slow_arrival $::reference]}]
        lassign [clock_arrival_range $::cts_trunk_divided] earliest latest
        return [list [expr {$earliest - $error}] [expr {$latest - $error}] $error]
    }

    lassign [clock_arrival_range $cts_trunk_master] master_earliest master_latest
    lassign [divided_range] divided_earliest divided_latest divided_error
    puts [format "eco: %s read %.1f ps late with both corners loaded, at %s" $cts_trunk_divided $divided_error $reference]

    set needed [expr {$master_latest - $eco_divided_skew - $divided_earliest}]
    set room [expr {$eco_divided_insertion - $divided_latest}]
    puts [format "eco: %s registers up to %.1f ps, %s at %.1f to %.1f ps, %d taps: %.1f ps of delay needed, %.1f ps of room" \
        $cts_trunk_master $master_latest $cts_trunk_divided $divided_earliest $divided_latest \
        [llength $tap_iterms] $needed $room]

    # Try each buffer, the fastest first, and keep the first that fits
    if {$needed > 0.0 && [llength $tap_iterms]} {
        set tap_net [[lindex $tap_iterms 0] getNet]

        # Free the taps, which the tree stage holds, while the buffer goes in
        set held {}
        foreach iterm $tap_iterms {
            lappend held [[$iterm getInst] isDoNotTouch]
            [$iterm getInst] setDoNotTouch 0
        }
        lassign [[lindex $tap_iterms 0] getAvgXY] found x y
        set dbu [$block getDbUnitsPerMicron]
        set name ${cts_trunk_divided}_tap_trim
        set tap_pins [lmap iterm $tap_iterms {
            format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]
        proc insert_tap_buffer {cell} {
            insert_buffer -load_pins [get_pins $::tap_pins] -buffer_cell $cell \
                -location [list [expr {$::x / double($::dbu)}] [expr {$::y / double($::dbu)}]] \
                -buffer_name $::name -net_name ${::name}_net
            lassign [divided_range] earliest latest
            return [expr {$earliest - $::divided_earliest}]
        }

        # Take the buffer out by the net that it now drives, since the
        # insertion may add a number to the names given
        proc remove_tap_buffer {} {
            set buffer_net [[lindex $::tap_iterms 0] getNet]
            set buffer ""
            foreach iterm [$buffer_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set buffer [$iterm getInst]
                }
            }
            foreach iterm $::tap_iterms {
                $iterm disconnect
                $iterm connect $::tap_net
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $buffer_net
        }

        # Try every buffer and keep the fastest that fits both bounds, or
        # else the slowest that keeps the insertion bound, since the
        # specification's 450 ps is a hard limit and the skew aim has
        # margin. Their delays do not follow the order of the list: on
        # top-20 the RVT buffer added 31.2 ps and the LVT one was never
        # tried.
        set kept ""
        set kept_delay 0.0
        set fallback ""
        set fallback_delay 0.0
        foreach cell $eco_divided_buffers {
            set delay [insert_tap_buffer $cell]
            remove_tap_buffer
            puts [format "eco: %s at the taps adds %.1f ps" $cell $delay]
            if {$delay > $room} {
                continue
            }
            if {$delay >= $needed && ($kept eq "" || $delay < $kept_delay)} {
                set kept $cell
                set kept_delay $delay
            }
            if {$delay > $fallback_delay} {
                set fallback $cell
                set fallback_delay $delay
            }
        }
        if {$kept eq "" && $fallback ne ""} {
            set kept $fallback
            puts [format "eco: %s adds the most, %.1f ps, short of the %.1f ps needed" $fallback $fallback_delay $needed]
        }
        if {$kept ne ""} {
            set delay [insert_tap_buffer $kept]
        }
        foreach iterm $tap_iterms flag $held {
            [$iterm getInst] setDoNotTouch $flag
        }
        if {$kept eq ""} {
            puts "eco: no buffer of $eco_divided_buffers adds between $needed and $room ps"
        } else {
            lappend rewired_nets [$tap_net getName] [[[lindex $tap_iterms 0] getNet] getName]
            lassign [divided_range] divided_earliest divided_latest
            puts [format "eco: %s at the taps, %s now at %.1f to %.1f ps, %.1f ps ahead of %s's latest register" \
                $kept $cts_trunk_divided $divided_earliest $divided_latest \
                [expr {$master_latest - $divided_earliest}] $cts_trunk_master]
        }
    }
}

# Pull the latest clk_core sinks in toward the divided clock's registers,
# since both clocks share one skew budget and the divided clock may not
# come later. The tree cells above each late sink take the fastest
# threshold voltage, up to a level whose cell reaches more sinks than the
# settings allow. The flavours share their layout, so no wire changes.
# Moving or sizing a tree cell instead changes the load and the wires of
# the net above it, which delays every sink below that net.
if {[info exists eco_core_skew] && [llength $cts_trunk_taps]} {

    # Route the changes so far, so that the clock is read on its wires
    global_route -start_incremental
    route_changes [note_cells] $rewired_nets
    set rewired_nets {}

    proc clock_input {inst} {
        foreach name {A CLK} {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                return $iterm
            }
        }
        return ""
    }
    proc clock_output {inst} {
        foreach name {Y GCLK} {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                return $iterm
            }
        }
        return ""
    }
    proc is_tree_cell {inst} {
        return [expr {$inst ne "" && [regexp {^(BUF|ICG)} [[$inst getMaster] getName]]}]
    }

    # Count the clock pins that a net reaches through tree cells
    set sink_counts {}
    proc sinks_below {net} {
        if {[dict exists $::sink_counts [$net getName]]} {
            return [dict get $::sink_counts [$net getName]]
        }
        set count 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_tree_cell $inst] && [clock_output $inst] ne "" && [[$iterm getMTerm] getName] in {A CLK}} {
                incr count [sinks_below [[clock_output $inst] getNet]]
            } else {
                incr count
            }
        }
        dict set ::sink_counts [$net getName] $count
        return $count
    }
    proc fast_flavour {master} {
        set name [regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL}]
        if {$name eq $master || [[ord::get_db] findMaster $name] eq "NULL"} {
            return ""
        }
        return $name
    }

    lassign [divided_range] divided_earliest divided_latest
    set aim [expr {$divided_earliest + $eco_core_skew}]
    set swapped {}
    for {set pass 0} {$pass < $eco_core_passes} {incr pass} {
        set late {}
        set latest 0.0
        foreach pin [all_registers -clock_pins -rise_clock $cts_trunk_master] {
            if {[is_tap $pin]} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            if {[string is double -strict $arrival] && $arrival > $aim} {
                lappend late $pin
                set latest [expr {max($latest, $arrival)}]
            }
        }
        if {![llength $late]} {
            puts [format "eco: pass %d, no %s sink later than %.1f ps" $pass $cts_trunk_master $aim]
            break
        }
        puts [format "eco: pass %d, %d %s sinks later than %.1f ps, the latest at %.1f ps" \
            $pass [llength $late] $cts_trunk_master $aim $latest]
        set count 0
        foreach pin $late {
            set sink [$block findInst [get_full_name [sta::Pin_instance $pin]]]
            set cell [net_driver [[$sink findITerm [regsub {^.*/} [get_full_name $pin] {}]] getNet]]
            while {[is_tree_cell $cell] && [sinks_below [[clock_output $cell] getNet]] <= $eco_core_swap_sinks} {
                set fast [fast_flavour [[$cell getMaster] getName]]
                if {$fast ne ""} {
                    dict set swapped [$cell getName] [[$cell getMaster] getName]
                    set held [$cell isDoNotTouch]
                    $cell setDoNotTouch 0
                    $cell swapMaster [[ord::get_db] findMaster $fast]
                    $cell setDoNotTouch $held
                    incr count
                }
                set input [clock_input $cell]
                set cell [expr {$input eq "" ? "" : [net_driver [$input getNet]]}]
            }
        }
        puts "eco: pass $pass, $count tree cells take the fastest flavour"
        if {!$count} {
            break
        }
    }
    puts [format "eco: %d tree cells in the fastest flavour, for %s within %.1f ps of %s" \
        [dict size $swapped] $cts_trunk_master $eco_core_skew $cts_trunk_divided]
}

set misses_before [timing_misses]
lassign $misses_before setup_worst setup_total setup_count

# Take delay cells back off the paths that miss setup or come near it,
# where every mode leaves hold room on the early paths through them. Hold
# repair at global route estimates the wires and padded the top's core_tx
# inputs with up to 176 ps of delay cells, which the extracted wires show
# as not needed (so-top-3t: setup -13.9 ps, hold +60.8 ps at FF). The room
# is judged on the worst early path through each cell, since the worst
# early path to the end may run through another input (top-20: core_tx_valid
# at +44.8 ps beside core_tx_start at +45.7 ps, whose cells stayed).
set scene_names [lmap scene [sta::scenes] {$scene name}]
set trimmed {}
set late_paths {}
if {[info exists eco_trim_setup_margin]} {
    set late_paths [find_timing_paths -path_delay max -slack_max $eco_trim_setup_margin \
        -group_path_count 1000 -endpoint_path_count 1]
}

# Find the worst early path through a cell's output over every mode and
# corner, with its slack, the cell's own delay on it and the cells on it
proc early_through {instance} {
    set worst ""
    foreach mode [concat $::sdc_mode $::sdc_extra_modes] {
        set_mode $mode
        foreach early [find_timing_paths -path_delay min -through [get_pins $instance/Y] -scenes $::scene_names] {
            if {$worst eq "" || [get_property $early slack] < [get_property $worst slack]} {
                set worst $early
            }
        }
    }
    set_mode $::sdc_mode
    if {$worst eq ""} {
        return ""
    }
    set cells {}
    set delay 0.0
    set previous ""
    foreach point [get_property $worst points] {
        set name [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        set cell [lindex [split $name /] 0]
        if {$previous ne ""} {
            lassign $previous previous_name previous_arrival
            if {[lindex [split $previous_name /] 0] eq $cell} {
                dict set cells $cell 1
                if {$cell eq $instance} {
                    set delay [expr {$arrival - $previous_arrival}]
                }
            }
        }
        set previous [list $name $arrival]
    }
    return [list [expr {[get_property $worst slack] - $::hold_margin - $::eco_trim_hold_margin}] $delay [dict keys $cells]]
}

foreach path $late_paths {

    # Gather the delay cells of the late path that drive it alone
    set candidates {}
    foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        set instance [lindex [split $name /] 0]
        if {![string match hold* $instance] || [dict exists $trimmed $instance]
                || [lsearch -exact -index 0 $candidates $instance] >= 0} {
            continue
        }
        set cell [$block findInst $instance]
        set master [[$cell getMaster] getName]
        if {![regexp $hold_cell_pattern $master] && $master ne $hold_mend_cell
                && !([info exists eco_trim_buffers] && [regexp $eco_trim_buffers $master])} {
            continue
        }
        set output NULL
        foreach iterm [$cell getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        if {$output eq "NULL" || [llength [$output getITerms]] != 2} {
            continue
        }
        set early [early_through $instance]
        if {$early eq ""} {
            continue
        }
        lappend candidates [concat $instance $early]
    }

    # Take them, the slowest first, while the room on the early path of
    # each one taken, and of each cell taken before on the same early
    # path, lasts
    foreach candidate [lsort -real -decreasing -index 2 $candidates] {
        lassign $candidate instance room delay cells
        foreach cell $cells {
            if {[dict exists $trimmed $cell]} {
                set room [expr {$room - [lindex [dict get $trimmed $cell] 0]}]
            }
        }
        set fits [expr {$delay > 0.0 && $delay < $room}]
        dict for {other entry} $trimmed {
            lassign $entry other_delay other_room other_cells
            if {$instance in $other_cells && $other_room < $delay} {
                set fits 0
            }
        }
        if {!$fits} {
            continue
        }
        dict for {other entry} $trimmed {
            lassign $entry other_delay other_room other_cells
            if {$instance in $other_cells} {
                dict set trimmed $other [list $other_delay [expr {$other_room - $delay}] $other_cells]
            }
        }
        dict set trimmed $instance [list $delay [expr {$room - $delay}] $cells]
    }
}
if {[dict size $trimmed]} {
    remove_buffers {*}[dict keys $trimmed]
}
puts "eco: [dict size $trimmed] delay cells chosen to come off paths near a setup miss"

# Note the cells, to find what the repairs touch
set cells_before [note_cells]

# Repair slew and load only where a limit is broken, since repair on a
# routed layout would otherwise buffer long wires that meet their limits,
# then setup and hold on the extracted wires. Repeat the round on its
# routed wires while the worst setup slack stays under the settings' aim,
# up to their count of rounds, since the routed wires of a repair can take
# back a few picoseconds of it (top-20: one core_tx end at -2.6 ps after
# the first round).
for {set round 0} {$round < $eco_repair_rounds} {incr round} {
    if {$round > 0} {
        set worst_path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
        if {$worst_path eq "" || [get_property $worst_path slack] >= $eco_repair_slack} {
            break
        }
        lassign [timing_misses] setup_worst setup_total setup_count
        set cells_before [note_cells]
    }
    global_route -start_incremental
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    puts "eco: round $round, $limits slew, load and fanout violations, $setup_count setup ends miss"

    # Leave setup to the RTL or the placement where more ends miss than the
    # settings allow, since rerouting the many nets that repair then touches
    # costs more than it wins. Run repair_design only where setup is met,
    # since on a routed top it rebuffered thousands of nets without regard
    # to timing and turned -50.1 ps into -210.0 ps. Where setup misses, a
    # wire over its slew limit gets its own buffer instead.
    if {$setup_count <= $eco_setup_ends} {
        if {$limits > 0 && $setup_count == 0} {
            repair_design
        } elseif {$limits > 0 && [info exists eco_slew_buffer]} {
            mend_slew
        }
        repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_tool_options
    } else {
        puts "eco: more than $eco_setup_ends setup ends miss, so the ECO mends hold alone"
    }
    repair_hold
    mend_hold

    # Route the repairs in detail
    route_changes $cells_before $rewired_nets
    set rewired_nets {}
}
report_clock_groups repaired
report_worst_slack -max
report_worst_slack -min

# Keep the routed layout where the ECO left timing worse
set misses_after [timing_misses]
puts [format "eco: setup %.1f ps worst, %.1f ps in all; hold %.1f ps worst, before" {*}[lrange $misses_before 0 1] [lindex $misses_before 3]]
puts [format "eco: setup %.1f ps worst, %.1f ps in all; hold %.1f ps worst, after" {*}[lrange $misses_after 0 1] [lindex $misses_after 3]]
if {[lindex $misses_after 1] < 1.01 * [lindex $misses_before 1] - 1.0
        || [lindex $misses_after 3] < min(0.0, [lindex $misses_before 3])} {
    puts "eco: the ECO left timing worse, so the routed layout stands"
    file mkdir $build_dir/$level/$stage
    file copy -force [stage_file route odb] [stage_file $stage odb]
    file copy -force [stage_file route def] [stage_file $stage def]
} else {
    save_stage $stage
}
