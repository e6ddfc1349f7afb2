# Floorplan

source [file join [file dirname [info script]] setup.tcl]
set stage floorplan
file mkdir $build_dir/$level/$stage

read_libraries
read_db [stage_file scan_swap odb]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
        }
    }
    return $area
}

proc find_insts {patterns {excluded {}}} {
    set found {}
    foreach inst [$::block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set skip 0
        foreach pattern $excluded {
            if {[string match $pattern $name]} {
                set skip 1
                break
            }
        }
        if {$skip} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# Hold cells inside a region of one or more boxes
proc fence {name insts boxes {type EXCLUSIVE}} {
    if {[llength [lindex $boxes 0]] == 1} {
        set boxes [list $boxes]
    }
    set region [odb::dbRegion_create $::block $name]
    set room 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
        set room [expr {$room + ($x1 - $x0) * ($y1 - $y0)}]
    }
    $region setRegionType $type
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    set area [cell_area $insts]
    puts [format "floorplan: region %-14s %6d cells, %7.1f um2 in %7.1f um2 (%2.0f%%), %d boxes from %.2f %.2f" \
        $name [llength $insts] $area $room [expr {100.0 * $area / max($room, 1e-6)}] [llength $boxes] \
        {*}[lrange [lindex $boxes 0] 0 1]]
}

# Cut a hole out of each box of a list
proc cut_boxes {boxes hole} {
    lassign $hole hx0 hy0 hx1 hy1
    set result {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
            lappend result $box
            continue
        }
        if {$hy0 > $y0} {
            lappend result [list $x0 $y0 $x1 $hy0]
        }
        if {$hy1 < $y1} {
            lappend result [list $x0 $hy1 $x1 $y1]
        }
        set y_lo [expr {max($y0, $hy0)}]
        set y_hi [expr {min($y1, $hy1)}]
        if {$hx0 > $x0} {
            lappend result [list $x0 $y_lo $hx0 $y_hi]
        }
        if {$hx1 < $x1} {
            lappend result [list $hx1 $y_lo $x1 $y_hi]
        }
    }
    return $result
}

proc is_sequential {inst} {
    return [regexp {^(DFF|SDF|DLL|DHL|ICG|ASYNC)} [[$inst getMaster] getName]]
}

# Give each unnamed gate to the group of the nearest register, counting
# steps through gates. Synthesis names registers but not gates, so a group
# found by name alone would hold no logic. Registers of no group keep
# their gates free.
proc grow_groups {seeds} {
    set label {}
    set queue {}
    dict for {group insts} $seeds {
        foreach inst $insts {
            dict set label $inst $group
            lappend queue $inst
        }
    }
    foreach inst [$::block getInsts] {
        if {[is_sequential $inst] && ![dict exists $label $inst]} {
            dict set label $inst ""
            lappend queue $inst
        }
    }
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set inst [lindex $queue $index]
        set group [dict get $label $inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 32} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {![dict exists $label $neighbour] && ![[$neighbour getMaster] isBlock]} {
                    dict set label $neighbour $group
                    lappend queue $neighbour
                }
            }
        }
    }
    set groups {}
    dict for {inst group} $label {
        if {$group ne ""} {
            dict lappend groups $group $inst
        }
    }
    return $groups
}

if {$level eq "pcs_quad"} {

    # Size the core for the target utilization, scan twins included
    set area [cell_area [$block getInsts]]
    set core_area [expr {$area / ($core_utilization / 100.0)}]
    set core_width [snap_up [expr {sqrt($core_area / $core_aspect)}] [expr {4 * $site_width}]]
    set core_height [snap_up [expr {$core_area / $core_width}] [expr {2 * $row_height}]]
    set die_width [expr {$core_width + 2 * $core_margin}]
    set die_height [expr {$core_height + 2 * $core_margin}]
    puts [format "floorplan: cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
        $area $core_width $core_height $die_width $die_height]
    initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] \
            [expr {$die_height - $core_margin}]]

} else {

    # Size the die from four quads in a row over their port buffer strip,
    # and the band above them
    set quad_master [[ord::get_db] findMaster $partition]
    set quad_width [expr {[$quad_master getWidth] / double($dbu)}]
    set quad_height [expr {[$quad_master getHeight] / double($dbu)}]
    set quad_x {}
    foreach name $partition_instances {
        set x [expr {$core_margin + [llength $quad_x] * ($quad_width + $quad_channel)}]
        lappend quad_x [expr {round($x / $macro_step_x) * $macro_step_x}]
    }
    set die_width [snap_up [expr {[lindex $quad_x end] + $quad_width + $core_margin}] $macro_step_x]
    set die_height [snap_up [expr {2 * $core_margin + $port_strip_height + $quad_height + $band_height}] \
        $macro_step_y]
    puts [format "floorplan: quad %.3f x %.3f um, die %.3f x %.3f um" \
        $quad_width $quad_height $die_width $die_height]
    initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] \
            [expr {$die_height - $core_margin}]]
}
source $tracks_script

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

if {$level eq "hankora_pcs"} {

    # Place the quads along the south edge over the port buffer strip, quad 0 at the west
    set quad_y [expr {$core_y0 + $port_strip_height}]
    foreach name $partition_instances x $quad_x {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            puts "floorplan: no instance $name"
            exit 1
        }
        $inst setOrient R0
        $inst setLocation [um $x] [um $quad_y]
        $inst setPlacementStatus FIRM
        puts [format "floorplan: %s at %.3f %.3f" $name $x $quad_y]
    }

    # Take the rows out of the quads' row, channels and the strip's halo
    # included. The channels carry the wires between the band and the south
    # edge, and cells there would crowd them.
    set strip_top [expr {$quad_y - $macro_row_halo}]
    set quad_top [expr {$quad_y + $quad_height}]
    set removed 0
    foreach row [$block getRows] {
        set y [expr {[lindex [$row getOrigin] 1] / double($dbu)}]
        if {$y > $strip_top - 1e-6 && $y < $quad_top - 1e-6} {
            odb::dbRow_destroy $row
            incr removed
        }
    }
    puts [format "floorplan: %d rows removed beside the quads, strip of %d rows up to %.3f um" \
        $removed [expr {round(($strip_top - $core_y0) / $row_height)}] $strip_top]

    # Place each lane's SRAM at the north edge of its lane column, pins facing the column
    set srams {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $sram_cells [[$inst getMaster] getName]] >= 0} {
            if {![regexp $sram_lane_pattern [string map {\\ {}} [$inst getName]] -> lane]} {
                puts "floorplan: no lane in the name of [$inst getName]"
                exit 1
            }
            lappend srams [list $lane $inst]
        }
    }
    set lanes [expr {4 * [llength $partition_instances]}]
    if {[llength $srams] != $lanes} {
        puts "floorplan: [llength $srams] SRAMs found, $lanes expected"
        exit 1
    }
    set column_width [expr {$quad_width / 4.0}]
    foreach entry [lsort -integer -index 0 $srams] {
        lassign $entry lane inst
        set master [$inst getMaster]
        set width [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]
        set column_x [expr {[lindex $quad_x [expr {$lane / 4}]] + ($lane % 4) * $column_width}]
        set y [snap_down [expr {$core_y1 - $height}] $macro_step_y]
        if {$lane < $lanes / 2} {
            set x [expr {$column_x + $sram_halo}]
            set orient MY
        } else {
            set x [expr {$column_x + $column_width - $sram_halo - $width}]
            set orient R0
        }
        set x [snap_down $x $macro_step_x]
        $inst setOrient $orient
        $inst setLocation [um $x] [um $y]
        $inst setPlacementStatus FIRM
        dict set sram_box $lane [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
        puts [format "floorplan: lane %2d SRAM %s at %.3f %.3f %s" $lane [$inst getName] $x $y $orient]
    }
}

# Read the pin order and check it against the ports
set pin_order {}
set channel [open $pin_file]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line edge layer segment pin
    if {[$block findBTerm $pin] eq "NULL"} {
        puts "floorplan: $pin_file names $pin, which is no port"
        exit 1
    }
    if {[dict exists $pin_order $pin]} {
        puts "floorplan: $pin_file names $pin twice"
        exit 1
    }
    dict set pin_order $pin [list $edge $layer $segment]
    dict lappend segments [list $edge $layer $segment] $pin
}
close $channel
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && ![dict exists $pin_order [$bterm getName]]} {
        puts "floorplan: port [$bterm getName] is missing from $pin_file"
        exit 1
    }
}

# Work out where each segment lies along its edge
proc lane_slice {x0 width lane centre_width} {
    set slice [expr {($width - $centre_width) / 4.0}]
    set lo [expr {$x0 + $lane * $slice + ($lane >= 2 ? $centre_width : 0.0)}]
    return [list $lo [expr {$lo + $slice}]]
}

proc segment_span {segment edge} {
    set middle [expr {$::die_width / 2.0}]
    if {$::level eq "pcs_quad"} {
        if {[regexp {^(phy|core)_(\d+)$} $segment -> kind lane]} {
            lassign [lane_slice $::core_x0 [expr {$::core_x1 - $::core_x0}] $lane $::pin_centre_width] lo hi
            if {$kind eq "phy"} {
                set hi [expr {$lo + $::pin_phy_share * ($hi - $lo)}]
            }
            return [list $lo $hi]
        }
        return [list [expr {$middle - $::pin_centre_width / 2.0}] [expr {$middle + $::pin_centre_width / 2.0}]]
    }
    if {[regexp {^core_(\d+)$} $segment -> lane]} {
        return [dict get $::core_span $lane]
    }
    if {$segment eq "centre" && $edge eq "south"} {
        return [list [expr {$middle - $::pin_clock_width / 2.0}] [expr {$middle + $::pin_clock_width / 2.0}]]
    }
    return [list [expr {$middle - $::pin_centre_width / 2.0}] [expr {$middle + $::pin_centre_width / 2.0}]]
}

proc track_x {layer x} {
    set layer [[ord::get_db_tech] findLayer $layer]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set origin [expr {[lindex [$grid getGridPatternX 0] 0] / double($::dbu)}]
    set pitch [expr {[lindex [$grid getGridPatternX 0] 2] / double($::dbu)}]
    return [expr {$origin + round(($x - $origin) / $pitch) * $pitch}]
}

# Pins that meet a quad pin at the top lie exactly over it
proc quad_pin_x {pin} {
    set net [[$::block findBTerm $pin] getNet]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $::partition} {
            set box [$iterm getBBox]
            return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
        }
    }
    return ""
}

if {$level eq "hankora_pcs"} {
    # Give each lane's core words the rest of its column over the quad
    set quad_south {}
    foreach inst_name $partition_instances {
        set inst [$block findInst $inst_name]
        foreach iterm [$inst getITerms] {
            set box [$iterm getBBox]
            if {[$iterm getNet] ne "NULL" && [$box yMin] == [[$inst getBBox] yMin]} {
                lappend quad_south [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
    }
    set quad_south [lsort -real $quad_south]
    for {set lane 0} {$lane < 16} {incr lane} {
        set last 0
        foreach pin [dict get $segments [list south M5 phy_$lane]] {
            set last [expr {max($last, [quad_pin_x $pin])}]
        }
        set quad_end [expr {[lindex $quad_x [expr {$lane / 4}]] + $quad_width}]
        set next $quad_end
        foreach x $quad_south {
            if {$x > $last + 0.001} {
                set next [expr {min($x, $quad_end)}]
                break
            }
        }
        dict set core_span $lane [list [expr {$last + 1.0}] [expr {$next - 1.0}]]
    }
}

# Place the pins, each segment's pins evenly in the listed order. The
# placer reports every pin that it centres on its edge, so that note is off.
suppress_message PPL 70
dict for {key pins} $segments {
    lassign $key edge layer segment
    set y [expr {$edge eq "south" ? 0.0 : $die_height}]
    if {$level eq "hankora_pcs" && [regexp {^(phy|clock)_} $segment]} {
        foreach pin $pins {
            set x [quad_pin_x $pin]
            place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
        }
        continue
    }
    lassign [segment_span $segment $edge] lo hi
    set step [expr {($hi - $lo) / [llength $pins]}]
    set index 0
    foreach pin $pins {
        set x [track_x $layer [expr {$lo + ($index + 0.5) * $step}]]
        place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
    puts [format "floorplan: %-5s %-3s %-8s %4d pins over %.2f to %.2f um" $edge $layer $segment [llength $pins] $lo $hi]
}

# Guide the placement by the data flow
if {$level eq "pcs_quad"} {

    # Find the rate switch and each lane's rate logic and FIFOs by name
    set seeds {}
    dict set seeds fence_rate_switch [find_insts $rate_switch_cells]
    foreach {band patterns} $lane_bands {
        for {set lane 0} {$lane < 4} {incr lane} {
            set lane_patterns {}
            foreach pattern $patterns {
                lappend lane_patterns [string map [list %d $lane] $pattern]
            }
            dict set seeds guide_${band}_$lane [find_insts $lane_patterns]
        }
    }
    dict for {group insts} $seeds {
        if {[llength $insts] == 0} {
            puts "floorplan: no cell matches the names of $group"
            exit 1
        }
    }
    set groups [grow_groups $seeds]

    # Put the rate switch at the south centre, just north of the PHY clock pins
    set middle [expr {$die_width / 2.0}]
    set switch [dict get $groups fence_rate_switch]
    set switch_height [snap_up [expr {[cell_area $switch] / $guide_fill / $rate_switch_width}] $row_height]
    fence fence_rate_switch $switch [list [expr {$middle - $rate_switch_width / 2.0}] $core_y0 \
        [expr {$middle + $rate_switch_width / 2.0}] [expr {$core_y0 + $switch_height}]]

    # Stack the lane bands from the south, rate logic first, each as tall as
    # its share of the area, so that the FIFOs reach the clk_core pins
    set band_area {}
    foreach {band patterns} $lane_bands {
        set area 0.0
        for {set lane 0} {$lane < 4} {incr lane} {
            set area [expr {$area + [cell_area [dict get $groups guide_${band}_$lane]]}]
        }
        dict set band_area $band $area
    }
    set total [tcl::mathop::+ {*}[dict values $band_area]]
    set band_y $core_y0
    dict for {band area} $band_area {
        set height [snap_up [expr {($core_y1 - $core_y0) * $area / $total}] $row_height]
        set top [expr {min($core_y1, $band_y + $height)}]
        for {set lane 0} {$lane < 4} {incr lane} {
            lassign [lane_slice $core_x0 [expr {$core_x1 - $core_x0}] $lane $pin_centre_width] lo hi
            fence guide_${band}_$lane [dict get $groups guide_${band}_$lane] [list $lo $band_y $hi $top]
        }
        set band_y $top
    }

} else {

    # Find the register block with the lane counters that it reads, and the
    # clock roots with the clk_cfg divider
    set seeds {}
    dict set seeds guide_gap [find_insts [concat $gap_logic $counter_logic]]
    dict set seeds fence_trunk [find_insts $trunk_logic]

    # Find each lane's logic by name, less the relays of the reversed legs
    set lanes [expr {4 * [llength $partition_instances]}]
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set patterns {}
        foreach pattern $lane_logic {
            lappend patterns [string map [list %d $lane] $pattern]
        }
        dict set seeds guide_lane_$lane [find_insts $patterns [concat $relay_logic $counter_logic]]
    }
    dict set seeds guide_relay [find_insts $relay_logic]

    # Find the link logic of deskew and lane control, which serves every lane
    set taken {}
    dict for {group insts} $seeds {
        foreach inst $insts {
            dict set taken $inst 1
        }
    }
    set link_cells {}
    foreach inst [find_insts $link_logic] {
        if {![dict exists $taken $inst]} {
            lappend link_cells $inst
        }
    }
    dict set seeds guide_link $link_cells
    dict for {group insts} $seeds {
        if {[llength $insts] == 0} {
            puts "floorplan: no cell matches the names of $group"
            exit 1
        }
    }
    set groups [grow_groups $seeds]

    # Fence the clock roots and the divider where the clk_core trunk enters
    # the band from its port, so that clk_cfg can tap the trunk there
    set middle [expr {$die_width / 2.0}]
    set trunk_cells [dict get $groups fence_trunk]
    set trunk_y0 [expr {$quad_top + $macro_row_halo}]
    set trunk_height [snap_up [expr {max(4 * $row_height, [cell_area $trunk_cells] / $guide_fill / $trunk_width)}] $row_height]
    set trunk_box [list [expr {$middle - $trunk_width / 2.0}] $trunk_y0 \
        [expr {$middle + $trunk_width / 2.0}] [expr {$trunk_y0 + $trunk_height}]]
    fence fence_trunk $trunk_cells $trunk_box

    # Keep the register block and the counters in the gap between the SRAMs
    set gap_cells [dict get $groups guide_gap]
    set west [dict get $sram_box [expr {$lanes / 2 - 1}]]
    set east [dict get $sram_box [expr {$lanes / 2}]]
    set x0 [expr {[lindex $west 2] + $sram_halo}]
    set x1 [expr {[lindex $east 0] - $sram_halo}]
    set height [snap_up [expr {[cell_area $gap_cells] / $guide_fill / ($x1 - $x0)}] $row_height]
    set height [expr {max($height, $core_y1 - [lindex $west 1] + $sram_halo)}]
    set gap_box [list $x0 [expr {$core_y1 - $height}] $x1 $core_y1]
    fence guide_gap $gap_cells $gap_box

    # Put the link logic in the channel between the middle quads, under the
    # gap, where it is equally far from both ends of the band
    set link_cells [dict get $groups guide_link]
    set link_height [snap_up [expr {[cell_area $link_cells] / $guide_fill / $quad_channel}] $row_height]
    set link_box [list [expr {$middle - $quad_channel / 2.0}] [expr {[lindex $gap_box 1] - $link_height}] \
        [expr {$middle + $quad_channel / 2.0}] [lindex $gap_box 1]]
    fence guide_link $link_cells $link_box

    # Keep a street along the foot of the band for the relays, where they
    # settle along their wires between the lane columns that they join
    set relay_cells [dict get $groups guide_relay]
    set street_height [snap_up [expr {[cell_area $relay_cells] / $guide_fill / ($core_x1 - $core_x0)}] $row_height]
    set street_box [list $core_x0 $trunk_y0 $core_x1 [expr {$trunk_y0 + $street_height}]]
    fence guide_relay $relay_cells [cut_boxes [list $street_box] $trunk_box]

    # Give each lane the band above its quad's lane slice, around its SRAM
    set column_width [expr {$quad_width / 4.0}]
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set column_x [expr {[lindex $quad_x [expr {$lane / 4}]] + ($lane % 4) * $column_width}]
        set boxes [list [list $column_x $trunk_y0 [expr {$column_x + $column_width}] $core_y1]]
        lassign [dict get $sram_box $lane] sx0 sy0 sx1 sy1
        set holes [list $gap_box $link_box $trunk_box $street_box \
            [list [expr {$sx0 - $sram_halo}] [expr {$sy0 - $sram_halo}] [expr {$sx1 + $sram_halo}] $core_y1]]
        foreach hole $holes {
            set boxes [cut_boxes $boxes $hole]
        }
        fence guide_lane_$lane [dict get $groups guide_lane_$lane] $boxes $lane_guide_type
    }
    set free 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]} {
            incr free
        }
    }
    puts "floorplan: $free cells in no region"
}

# Cut rows around the macros and place the taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# Keep the first placement out of the strip under the quads. The placement
# stage opens it for the port buffers alone.
if {$level eq "hankora_pcs"} {
    odb::dbBlockage_create $block [um $core_x0] [um $core_y0] [um $core_x1] [um $strip_top]
    puts [format "floorplan: strip %.3f to %.3f um blocked for the port buffers" $core_y0 $strip_top]
}

save_stage $stage
