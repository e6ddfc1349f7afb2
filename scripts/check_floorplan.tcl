# Floorplan and scan check

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]

# Check each level in a session of its own
if {![info exists ::env(CHECK_LEVEL)]} {
    set failed {}
    foreach level {pcs_quad hankora_pcs} {
        set ::env(CHECK_LEVEL) $level
        if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit $script >@ stdout 2>@ stderr}]} {
            lappend failed $level
        }
    }
    if {[llength $failed] > 0} {
        puts "check_floorplan: FAIL in $failed"
        exit 1
    }
    puts "check_floorplan: both levels pass"
    exit 0
}

set level $::env(CHECK_LEVEL)
set build [expr {[info exists ::env(CHECK_BUILD)] ? $::env(CHECK_BUILD) : "$root/build"}]
source $root/flow/settings/asap7.tcl
source [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "$root/flow/settings/$level.tcl"}]
set pin_file [expr {[info exists ::env(CHECK_PINS)] ? $::env(CHECK_PINS) : "$root/$pin_file"}]
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build/$level/place/$level.def"}]

# Targets of the specification
set chain_limit 1500
set halo_limit 2.0
if {$level eq "pcs_quad"} {
    set target_utilization 68.0
    set utilization_growth 8.0
    set target_top_layer M6
    set target_chains 12
} else {
    set channel_limit 12.0
    set target_top_layer M7
    set target_chains 20
}

set passed 0
set failed 0
proc check {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "check_floorplan: $::level $name: pass ($detail)"
    } else {
        incr ::failed
        puts "check_floorplan: $::level $name: FAIL ($detail)"
    }
}

proc layer_number {name} {
    return [string range $name 1 end]
}

# Hold the settings to the targets
check "routing layers" [expr {$max_routing_layer eq $target_top_layer && [layer_number $min_routing_layer] >= 1}] \
    "signal routing $min_routing_layer to $max_routing_layer, target up to $target_top_layer"
check "chain settings" [expr {$scan_max_length <= $chain_limit && $scan_chain_count == $target_chains}] \
    "$scan_chain_count chains of at most $scan_max_length registers"
if {$level eq "pcs_quad"} {
    check "utilization setting" [expr {abs($core_utilization - $target_utilization) < 0.01}] \
        "core sized for $core_utilization%, target $target_utilization%"
} else {
    check "channel setting" [expr {$quad_channel <= $channel_limit}] \
        "$quad_channel um between quads, at most $channel_limit um"
}

# Read the layout
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
foreach lib [lsort [glob $::env(LIB_DIR)/*.lib]] {
    read_liberty $lib
}
if {$level eq "hankora_pcs"} {
    read_lef $build/$partition/abstract/$partition.lef
    read_liberty $sram_lib
    read_liberty $build/$partition/abstract/$partition.lib
}
if {![file exists $def_file]} {
    puts "check_floorplan: $level: no layout at $def_file"
    exit 1
}
read_def $def_file
set ::SIGNOFF_MODE $sdc_mode
set ::env(SIGNOFF_MODE) $sdc_mode
set ::clock_tree_built 0
read_sdc $root/$sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc centre_x {box} {
    return [expr {([$box xMin] + [$box xMax]) / 2.0}]
}

# Measure the utilization: cells and taps over the rows, and macros over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set utilization [expr {100.0 * $cell_area / $row_area}]
if {$level eq "pcs_quad"} {
    check "utilization" [expr {$utilization >= $target_utilization - 1.0 && $utilization <= $target_utilization + $utilization_growth}] \
        [format "%.1f%% placed, target %.0f%% before repair, at most %.0f%% after" $utilization $target_utilization [expr {$target_utilization + $utilization_growth}]]
} else {
    puts [format "check_floorplan: %s utilization %.1f%% of the rows, macros %.1f%% of the die" \
        $level $utilization [expr {100.0 * $macro_area / ([$die dx] * double([$die dy]))}]]
}

# Read the pin order
set order {}
set channel [open $pin_file]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lappend order $line
}
close $channel

# Hold every port to its edge, layer and place in the order
set misplaced {}
set listed {}
set last_x {}
set out_of_order {}
foreach line $order {
    lassign $line edge layer segment name
    dict set listed $name 1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        lappend misplaced "$name is no port"
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend misplaced "$name has no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set pin_layer [[$box getTechLayer] getName]
    if {[$box yMin] == [$die yMin]} {
        set pin_edge south
    } elseif {[$box yMax] == [$die yMax]} {
        set pin_edge north
    } elseif {[$box xMin] == [$die xMin]} {
        set pin_edge west
    } elseif {[$box xMax] == [$die xMax]} {
        set pin_edge east
    } else {
        set pin_edge inside
    }
    if {$pin_edge ne $edge || $pin_layer ne $layer} {
        lappend misplaced "$name on $pin_edge $pin_layer, listed $edge $layer"
    }
    set x [centre_x $box]
    if {[dict exists $last_x $pin_edge] && $x <= [dict get $last_x $pin_edge]} {
        lappend out_of_order $name
    }
    dict set last_x $pin_edge $x
    dict set pin_x $name $x
    dict set pin_segment $name $segment
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && ![dict exists $listed [$bterm getName]]} {
        lappend misplaced "[$bterm getName] is not in the pin order"
    }
}
check "pin sides" [expr {[llength $misplaced] == 0}] \
    "[llength $order] ports, [llength $misplaced] off their edge or layer[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"
check "pin order" [expr {[llength $out_of_order] == 0}] \
    "[llength $out_of_order] ports out of the west to east order[expr {[llength $out_of_order] ? ": [lrange $out_of_order 0 4]" : ""}]"

# Check the routing layers of pins and wires
set high_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set number [layer_number [[$box getTechLayer] getName]]
            if {[$bterm getSigType] eq "SIGNAL" && ($number > [layer_number $target_top_layer] || $number < 1)} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
set high_wires {}
set def [open $def_file]
set in_nets 0
while {[gets $def line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        set in_nets 0
    } elseif {$in_nets && [regexp {(?:ROUTED|NEW) M(\d+)} $line -> number]} {
        if {$number > [layer_number $target_top_layer]} {
            lappend high_wires M$number
        }
    }
}
close $def
check "pin and wire layers" [expr {[llength $high_pins] == 0 && [llength $high_wires] == 0}] \
    "[llength $high_pins] signal pins and [llength $high_wires] wire segments above $target_top_layer"

# Find the macros
set quads {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[$master getName] eq "pcs_quad"} {
        lappend quads $inst
    } else {
        lappend srams $inst
    }
}

# Keep cells out of the halo around every macro
set halo [expr {round($halo_limit * $dbu)}]
set intruders 0
foreach macro [concat $quads $srams] {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            incr intruders
        }
    }
}
if {[llength [concat $quads $srams]] > 0} {
    check "macro halos" [expr {$intruders == 0}] "$intruders cells within $halo_limit um of a macro"
}

if {$level eq "hankora_pcs"} {

    # Hold the quads to a row along the south edge over the port buffer strip, quad 0 at the west
    set row [lsort -real -index 1 [lmap quad $quads {list $quad [[$quad getBBox] xMin]}]]
    set problems {}
    set gaps {}
    set previous ""
    set index 0
    foreach entry $row {
        set quad [lindex $entry 0]
        set box [$quad getBBox]
        if {[plain_name $quad] ne "u_quad_$index"} {
            lappend problems "[plain_name $quad] is quad $index from the west"
        }
        if {[$quad getOrient] ne "R0"} {
            lappend problems "[plain_name $quad] is [$quad getOrient]"
        }
        set lift [um [expr {[$box yMin] - [$core yMin]}]]
        if {abs($lift - $port_strip_height) > 0.001} {
            lappend problems "[plain_name $quad] is $lift um off the south edge, where the strip takes $port_strip_height um"
        }
        if {$previous ne ""} {
            set gap [um [expr {[$box xMin] - [$previous xMax]}]]
            lappend gaps [format %.2f $gap]
            if {$gap <= 0 || $gap > $channel_limit} {
                lappend problems "channel of $gap um"
            }
        }
        set previous $box
        incr index
    }
    check "quads" [expr {[llength $quads] == 4 && [llength $problems] == 0}] \
        "[llength $quads] quads, channels $gaps um[expr {[llength $problems] ? ", [join $problems {, }]" : ""}]"

    # Keep the strip for the buffers of the ports that meet a quad pin
    set strip_top [expr {[$core yMin] + round($port_strip_height * $dbu)}]
    set strip_buffers 0
    set strangers {}
    set worst_offset 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced] || [[$inst getBBox] yMin] >= $strip_top
                || [regexp $physical_cell_pattern [$master getName]]} {
            continue
        }
        set quad_pin ""
        if {[regexp {^(input|output)_} [plain_name $inst]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach other [[$iterm getNet] getITerms] {
                    if {[[[$other getInst] getMaster] getName] eq $partition} {
                        set quad_pin $other
                    }
                }
            }
        }
        if {$quad_pin eq ""} {
            lappend strangers [plain_name $inst]
            continue
        }
        incr strip_buffers
        set offset [um [expr {abs([centre_x [$inst getBBox]] - [centre_x [$quad_pin getBBox]])}]]
        set worst_offset [expr {max($worst_offset, $offset)}]
    }
    set unbuffered {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [[$bterm getBBox] yMin] > [$die yMin]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $partition} {
                lappend unbuffered [$bterm getName]
                break
            }
        }
    }
    check "port buffer strip" [expr {[llength $strangers] == 0 && [llength $unbuffered] == 0}] \
        [format "%d port buffers under the quads, at most %.2f um beside their quad pin, %d other cells there, %d ports straight to a quad pin%s" \
            $strip_buffers $worst_offset [llength $strangers] [llength $unbuffered] \
            [expr {[llength $strangers] + [llength $unbuffered] ? ": [lrange [concat $strangers $unbuffered] 0 4]" : ""}]]

    # Keep each lane's pins over its quad
    set quad_span {}
    foreach entry $row {
        set box [[lindex $entry 0] getBBox]
        lappend quad_span [list [$box xMin] [$box xMax]]
    }
    set stray {}
    dict for {name segment} $pin_segment {
        if {[regexp {^(phy|core)_(\d+)$} $segment -> kind lane]} {
            set quad [expr {$lane / 4}]
        } elseif {[regexp {^clock_(\d+)$} $segment -> quad]} {
        } else {
            continue
        }
        lassign [lindex $quad_span $quad] lo hi
        set x [dict get $pin_x $name]
        if {$x < $lo || $x > $hi} {
            lappend stray $name
        }
    }
    check "lane pins over their quad" [expr {[llength $stray] == 0}] \
        "[llength $stray] pins outside their quad[expr {[llength $stray] ? ": [lrange $stray 0 4]" : ""}]"

    # Hold the SRAMs to the north edge in lane order, pins facing their lane column
    set problems {}
    set lanes {}
    foreach sram $srams {
        if {![regexp $sram_lane_pattern [plain_name $sram] -> lane]} {
            lappend problems "no lane in [plain_name $sram]"
            continue
        }
        lappend lanes [list $lane $sram]
    }
    set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set previous_x ""
    set quad_width [expr {[lindex $quad_span 0 1] - [lindex $quad_span 0 0]}]
    foreach entry [lsort -integer -index 0 $lanes] {
        lassign $entry lane sram
        set box [$sram getBBox]
        set centre [centre_x $box]
        if {$previous_x ne "" && $centre <= $previous_x} {
            lappend problems "lane $lane out of order"
        }
        set previous_x $centre
        if {($lane < 8) != ($centre < $middle)} {
            lappend problems "lane $lane on the wrong side of the gap"
        }
        if {[$core yMax] - [$box yMax] > round($row_height * $dbu)} {
            lappend problems "lane $lane not at the north edge"
        }
        set pin_sum 0.0
        set pin_count 0
        foreach iterm [$sram getITerms] {
            if {[$iterm getSigType] eq "SIGNAL"} {
                set pin_sum [expr {$pin_sum + [centre_x [$iterm getBBox]]}]
                incr pin_count
            }
        }
        set pin_side [expr {$pin_sum / $pin_count > $centre ? 1 : -1}]
        set column [expr {[lindex $quad_span [expr {$lane / 4}] 0] + ($lane % 4 + 0.5) * $quad_width / 4.0}]
        set column_side [expr {$column > $centre ? 1 : -1}]
        if {$pin_side != $column_side} {
            lappend problems "lane $lane ([$sram getOrient]) faces away from its column"
        }
    }
    check "SRAM placement" [expr {[llength $lanes] == 16 && [llength $problems] == 0}] \
        "[llength $lanes] SRAMs[expr {[llength $problems] ? ", [join [lrange $problems 0 4] {, }]" : ""}]"

} else {

    # Keep the rate switch at the south centre, just north of the PHY clock pins
    set switch {}
    foreach inst [$block getInsts] {
        if {[string match $rate_switch_cells [plain_name $inst]] && [regexp {^(ICG|OR)} [[$inst getMaster] getName]]} {
            lappend switch $inst
        }
    }
    set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set reach [expr {$pin_centre_width / 2.0 * $dbu}]
    set far {}
    foreach inst $switch {
        set box [$inst getBBox]
        if {abs([centre_x $box] - $middle) > $reach || [$box yMax] - [$core yMin] > 0.1 * [$core dy]} {
            lappend far [plain_name $inst]
        }
    }
    check "rate switch" [expr {[llength $switch] > 0 && [llength $far] == 0}] \
        "[llength $switch] clock cells, [llength $far] away from the south centre"

    # Hold each lane's rate logic to its slice, south of its FIFOs
    set problems {}
    set slice [expr {([$core dx] - $pin_centre_width * $dbu) / 4.0}]
    for {set lane 0} {$lane < 4} {incr lane} {
        foreach {band patterns} $lane_bands {
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach inst [$block getInsts] {
                set name [plain_name $inst]
                foreach pattern $patterns {
                    if {[string match [string map [list %d $lane] $pattern] $name]} {
                        set box [$inst getBBox]
                        set sum_x [expr {$sum_x + [centre_x $box]}]
                        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
                        incr count
                        break
                    }
                }
            }
            if {$count == 0} {
                lappend problems "no cell of lane $lane $band"
                continue
            }
            dict set centroid $band [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
        lassign [dict get $centroid rate] rate_x rate_y
        lassign [dict get $centroid fifo] fifo_x fifo_y
        set lo [expr {[$core xMin] + $lane * $slice + ($lane >= 2 ? $pin_centre_width * $dbu : 0)}]
        if {$rate_x < $lo || $rate_x > $lo + $slice} {
            lappend problems "lane $lane rate logic centred at [format %.1f [um $rate_x]] um"
        }
        if {$rate_y >= $fifo_y || $rate_y > ([$core yMin] + [$core yMax]) / 2.0} {
            lappend problems "lane $lane rate logic not south of its FIFOs"
        }
    }
    check "lane slices" [expr {[llength $problems] == 0}] \
        "rate logic centred in its slice and south of its FIFOs[expr {[llength $problems] ? ": [join $problems {, }]" : ""}]"
}

# Trace the scan chains from their ports
set scan_registers {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict set scan_registers $inst 1
    }
}
set clocking {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach edge {rise fall} {
        foreach cell [all_registers -cells -${edge}_clock $clock_name] {
            set inst [sta::sta_to_db_inst $cell]
            dict lappend clocking $inst "$clock_name $edge"
        }
    }
}

proc first_stage {inst} {
    foreach pattern $::scan_first_stage {
        if {[string match $pattern [plain_name $inst]]} {
            return 1
        }
    }
    return 0
}

# Find what a chain net feeds next, through any buffers or inverter pairs
# that repair added. A register's scan output can share a repair tree of
# hundreds of nets with its functional loads, so the search goes far.
proc scan_successor {net chain} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets] && $index < 4096} {incr index} {
        set net [lindex $nets $index]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out_$chain"} {
                return [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [dict exists $::scan_registers $inst]} {
                return [list register $inst]
            }
            if {$pin eq "D" && [string match scan_lockup_* [plain_name $inst]]} {
                return [list latch $inst]
            }
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return {}
}

set problems {}
set on_chain {}
set report {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set port_in [$block findBTerm scan_in_$chain]
    if {$port_in eq "NULL" || [$port_in getNet] eq "NULL"} {
        lappend problems "no scan_in_$chain"
        continue
    }
    set net [$port_in getNet]
    set length 0
    set domains {}
    set last ""
    set ended 0
    while {$length <= 2 * $chain_limit} {
        lassign [scan_successor $net $chain] kind object
        if {$kind eq "port"} {
            set ended 1
            break
        } elseif {$kind eq "register"} {
            incr length
            dict set on_chain $object $chain
            set last $object
            set names {}
            if {[dict exists $clocking $object]} {
                foreach entry [dict get $clocking $object] {
                    lappend names [lindex $entry 0]
                }
            }
            lappend domains [expr {[llength $names] ? [join [lsort -unique $names] +] : "none"}]
            set net [[$object findITerm QN] getNet]
        } elseif {$kind eq "latch"} {
            set net [[$object findITerm Q] getNet]
        } else {
            break
        }
        if {$net eq "NULL"} {
            break
        }
    }
    set domains [lsort -unique $domains]
    if {!$ended} {
        lappend problems "chain $chain does not reach scan_out_$chain"
    }
    if {$length == 0 || $length > $chain_limit} {
        lappend problems "chain $chain holds $length registers"
    }
    if {[llength $domains] != 1 || $domains eq "none"} {
        lappend problems "chain $chain spans the domains $domains"
    }
    if {$last ne "" && [first_stage $last]} {
        lappend problems "chain $chain ends on the first stage [plain_name $last]"
    }
    lappend report [format "chain %2d  %-16s %5d registers" $chain [join $domains ,] $length]
}
set missing [expr {[dict size $scan_registers] - [dict size $on_chain]}]
if {$missing > 0} {
    lappend problems "$missing scan registers on no chain"
}
foreach line $report {
    puts "check_floorplan: $level $line"
}
check "scan chains" [expr {[llength $problems] == 0}] \
    "[dict size $on_chain] registers on $target_chains chains[expr {[llength $problems] ? ": [join [lrange $problems 0 5] {, }]" : ""}]"

# Look for a buffer tree on scan_en
set enable_loads 0
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        incr enable_loads
    }
}
check "scan_en tree" [expr {$enable_loads <= 32}] "$enable_loads loads on the scan_en port"

puts "check_floorplan: $level: $passed passed, $failed failed"
exit [expr {$failed > 0}]
