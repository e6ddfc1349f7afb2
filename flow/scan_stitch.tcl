# Scan chain stitching

source [file join [file dirname [info script]] setup.tcl]
set stage scan_stitch
file mkdir $build_dir/$level/$stage

load_stage global_place
set db [ord::get_db]
set block [ord::get_db_block]

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_net {name} {
    return [odb::dbNet_create $::block $name]
}

# Find each scan register's clock and edge in the placement mode
set scan_registers {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [string match SDF* [[$inst getMaster] getName]]} {
        dict set scan_registers $inst 1
    }
}
set clocking {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach edge {rise fall} {
        foreach cell [all_registers -cells -${edge}_clock $clock_name] {
            set inst [sta::sta_to_db_inst $cell]
            if {[dict exists $scan_registers $inst]} {
                dict lappend clocking $inst [list $clock_name $edge]
            }
        }
    }
}

# Take the clocks that reach a register together as its domain, since both
# PHY clocks share the rate clock tree
proc domain_of {inst} {
    set names {}
    set edges {}
    foreach entry [dict get $::clocking $inst] {
        lassign $entry clock_name edge
        lappend names $clock_name
        lappend edges $edge
    }
    if {[llength [lsort -unique $edges]] > 1} {
        puts "scan_stitch: [plain_name $inst] sees both edges of its clocks"
        exit 1
    }
    return [list [join [lsort -unique $names] +] [lindex $edges 0]]
}

# Sort the scan registers by clock domain
set domains {}
foreach inst [dict keys $scan_registers] {
    if {![dict exists $clocking $inst]} {
        puts "scan_stitch: no clock reaches [plain_name $inst] in mode $sdc_mode"
        exit 1
    }
    lassign [domain_of $inst] domain edge
    dict lappend domains $domain [concat $inst $edge [centre $inst]]
}

# Give each domain enough chains, and the spare chains to the longest
set chains_of {}
set used 0
dict for {domain registers} $domains {
    set count [expr {int(ceil([llength $registers] / double($scan_max_length)))}]
    dict set chains_of $domain $count
    incr used $count
}
if {$used > $scan_chain_count} {
    puts "scan_stitch: $used chains needed, $scan_chain_count ports"
    exit 1
}
for {} {$used < $scan_chain_count} {incr used} {
    set longest ""
    set longest_length 0
    dict for {domain count} $chains_of {
        set length [expr {[llength [dict get $domains $domain]] / double($count)}]
        if {$length > $longest_length} {
            set longest $domain
            set longest_length $length
        }
    }
    dict incr chains_of $longest
}

proc is_first_stage {inst} {
    foreach pattern $::scan_first_stage {
        if {[string match $pattern [plain_name $inst]]} {
            return 1
        }
    }
    return 0
}

# Cut each domain into vertical strips and snake through each strip
set band [expr {round(4 * $row_height * [$block getDbUnitsPerMicron])}]
set chains {}
foreach domain [lsort [dict keys $domains]] {
    set registers [lsort -integer -index 2 [dict get $domains $domain]]
    set count [dict get $chains_of $domain]
    set size [expr {int(ceil([llength $registers] / double($count)))}]
    for {set strip 0} {$strip < $count} {incr strip} {
        set members [lrange $registers [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
        set rows {}
        foreach member $members {
            dict lappend rows [expr {[lindex $member 3] / $band}] $member
        }
        set ordered {}
        set flip 0
        foreach row [lsort -integer -decreasing [dict keys $rows]] {
            set sorted [lsort -integer -index 2 [dict get $rows $row]]
            if {$flip} {
                set sorted [lreverse $sorted]
            }
            set ordered [concat $ordered $sorted]
            set flip [expr {!$flip}]
        }

        # Shift falling-edge registers to the front, so one lockup latch covers the change
        set falling [lsearch -all -inline -index 1 $ordered fall]
        set rising [lsearch -all -inline -index 1 $ordered rise]
        set ordered [concat $falling $rising]

        # Keep a synchronizer's first stage off the end of the chain
        set last [expr {[llength $ordered] - 1}]
        if {[is_first_stage [lindex $ordered $last 0]]} {
            for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
                if {![is_first_stage [lindex $ordered $index 0]]} {
                    set moved [lindex $ordered $index]
                    lset ordered $index [lindex $ordered $last]
                    lset ordered $last $moved
                    break
                }
            }
        }
        # Move the registers that the settings name to the end of the chain.
        # The clk_cfg divider's registers take the clock at the trunk's root,
        # far ahead of every other register, and a hop from them to a later
        # neighbour would need hundreds of picoseconds of hold delay in shift.
        if {[info exists ::scan_chain_tail] && [llength $::scan_chain_tail]} {
            set body {}
            set tail {}
            foreach member $ordered {
                set name [plain_name [lindex $member 0]]
                set last 0
                foreach pattern $::scan_chain_tail {
                    if {[string match $pattern $name]} {
                        set last 1
                    }
                }
                if {$last} {
                    lappend tail $member
                } else {
                    lappend body $member
                }
            }
            set ordered [concat $body $tail]
        }
        lappend chains [list $domain $ordered]
    }
}

# Stitch each chain from its scan_in port to its scan_out port
set report [open $build_dir/$level/$stage/chains.rpt w]
puts $report [format "%-6s %-16s %6s %7s  %-s" chain domain length lockups "first register / last register"]
set latch_master [$db findMaster $lockup_latch]
set buffer_master [$db findMaster $scan_out_buffer]
set chain 0
foreach entry $chains {
    lassign $entry domain ordered
    set port_in [$block findBTerm scan_in_$chain]
    set previous [$port_in getNet]
    if {$previous eq "NULL"} {
        set previous [new_net scan_in_$chain]
        $port_in connect $previous
    }
    if {[llength [$previous getITerms]] > 0} {
        puts "scan_stitch: scan_in_$chain already drives logic"
        exit 1
    }
    set lockups 0
    set previous_edge ""
    set previous_inst ""
    set index 0
    foreach member $ordered {
        lassign $member inst edge
        if {$previous_edge ne "" && $edge ne $previous_edge} {
            set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_${lockups}_latch]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            set previous [new_net scan_lockup_${chain}_$lockups]
            [$latch findITerm Q] connect $previous
            lassign [centre $inst] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            incr lockups
        }
        set scan_in [$inst findITerm SI]
        if {[$scan_in getNet] ne "NULL"} {
            $scan_in disconnect
        }
        $scan_in connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [new_net scan_${chain}_$index]
            $output connect $previous
        }
        set previous_edge $edge
        set previous_inst $inst
        incr index
    }

    # Drive the scan_out port from the last register through a buffer
    set port_out [$block findBTerm scan_out_$chain]
    set out_net [$port_out getNet]
    set drivers {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    foreach iterm $drivers {
        set driver [$iterm getInst]
        $iterm disconnect
        set idle 1
        foreach other [$driver getITerms] {
            if {[$other getNet] ne "NULL" && [$other isOutputSignal]} {
                set idle 0
            }
        }
        if {$idle} {
            odb::dbInst_destroy $driver
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [centre $previous_inst] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set first [plain_name [lindex $ordered 0 0]]
    set last [plain_name [lindex $ordered end 0]]
    puts $report [format "%-6d %-16s %6d %7d  %s / %s" $chain $domain [llength $ordered] $lockups $first $last]
    puts [format "scan_stitch: chain %2d  %-16s %5d registers, %d lockup latches" $chain $domain [llength $ordered] $lockups]
    incr chain
}
close $report

# Buffer scan_en as a tree over tiles of growing size, with strong buffers
# above the leaves, until its port drives a few loads close together
set enable_net [[$block findBTerm scan_en] getNet]
set buffer_master [$db findMaster $scan_buffer]
set upper_master [$db findMaster $scan_upper_buffer]
set tile [expr {10.0 * [$block getDbUnitsPerMicron]}]
set level_count 0
while {1} {
    set loads {}
    foreach iterm [$enable_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
    if {[llength $loads] <= $scan_enable_fanout && $span <= $scan_enable_span} {
        break
    }
    set tiles {}
    foreach iterm $loads {
        lassign [centre [$iterm getInst]] x y
        dict lappend tiles [list [expr {int($x / $tile)}] [expr {int($y / $tile)}]] [list $iterm $x $y]
    }

    # Cut each tile's loads into runs along x, none longer than the fanout limit
    set groups {}
    dict for {key members} $tiles {
        set members [lsort -integer -index 1 $members]
        for {set first 0} {$first < [llength $members]} {incr first $scan_enable_fanout} {
            lappend groups [lrange $members $first [expr {$first + $scan_enable_fanout - 1}]]
        }
    }
    set index 0
    foreach members $groups {
        set name scan_en_${level_count}_$index
        set master [expr {$level_count == 0 ? $buffer_master : $upper_master}]
        set buffer [odb::dbInst_create $block $master ${name}_buffer]
        set net [new_net $name]
        [$buffer findITerm A] connect $enable_net
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign $member iterm x y
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        incr index
    }
    puts "scan_stitch: scan_en level $level_count, $index buffers over [expr {$tile / [$block getDbUnitsPerMicron]}] um tiles"
    set tile [expr {$tile * 4}]
    incr level_count
}

save_stage $stage
