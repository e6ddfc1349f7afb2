# Timing-driven placement

source [file join [file dirname [info script]] setup.tcl]
set stage place
file mkdir $build_dir/$level/$stage

load_stage scan_stitch

# Release the guide regions, which shaped the first placement, so that
# repair and the clock tree can use the whole core
set block [ord::get_db_block]
foreach region [$block getRegions] {
    if {[string match guide_* [$region getName]]} {
        foreach group [$region getGroups] {
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
    }
}

# Hold the clock cells at their sizes, since the switch's cells must stay
# SLVT and repair would swap them for other threshold voltages
set db [ord::get_db]
dict for {name master} $clock_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "place: no clock cell $name"
        exit 1
    }
    if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [$db findMaster $master]
    }
    $inst setDoNotTouch 1
    puts "place: clock cell $name held as $master"
}

# Split the data loads off the clock path of a generated clock's source,
# size its cells for a clock, and hold them. A divider's output also feeds
# logic, and repair would otherwise buffer the clock path for those loads,
# while the tree builder never sizes a path ahead of a generated clock.
proc split_side_loads {net keep name} {
    set moved {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $keep} {
            lappend moved $iterm
        }
    }
    if {![llength $moved]} {
        return
    }
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::clock_side_buffer] $name]
    set side [odb::dbNet_create $::block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $side
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            lassign [$driver getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            if {[$driver getGroup] ne "NULL"} {
                [$driver getGroup] addInst $buffer
            }
        }
    }
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $side
    }
    puts "place: [llength $moved] data loads of [$net getName] moved behind $name"
}

foreach name $clock_source_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "place: no clock source cell $name"
        exit 1
    }
    set index 0
    while {1} {
        dict for {pattern master} $clock_source_sizes {
            if {[regexp $pattern [[$inst getMaster] getName]]} {
                $inst swapMaster [$db findMaster $master]
            }
        }
        $inst setDoNotTouch 1
        set input [$inst findITerm A]
        set net [$input getNet]
        split_side_loads $net $input clock_side_[incr index]
        $net setDoNotTouch 1
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {[regexp {^(DFF|SDF|DLL|DHL|ICG|ASYNC)} [[$driver getMaster] getName]]} {
            dict for {pattern master} $clock_source_sizes {
                if {[regexp $pattern [[$driver getMaster] getName]]} {
                    $driver swapMaster [$db findMaster $master]
                }
            }
            $driver setDoNotTouch 1
            break
        }
        set inst $driver
    }
    puts "place: clock path into $name held"
}

# Refine the placement with the chains in, weighting the critical nets
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
report_clock_groups global

# Find the clock ports
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# Buffer each south port that meets a quad pin in the strip under the
# quads, right under its pin. A clock port takes the smallest tree buffer
# and gets no tree at the top, because it drives one quad pin, and the
# quad's own tree still starts at that pin. Both nets of every such buffer
# are held from buffer_ports and repair.
if {$level eq "hankora_pcs"} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set quad_y [$core yMax]
    foreach name $partition_instances {
        set quad_y [expr {min($quad_y, [[[$block findInst $name] getBBox] yMin])}]
    }
    set strip_top [expr {$quad_y - round($macro_row_halo * $dbu)}]

    # Open the strip, which the floorplan kept from the first placement, and fence it
    foreach blockage [$block getBlockages] {
        if {[[$blockage getBBox] yMax] <= $strip_top} {
            odb::dbBlockage_destroy $blockage
        }
    }
    set region [odb::dbRegion_create $block fence_port_strip]
    odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] $strip_top
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region fence_port_strip]

    # Put each buffer at the strip's middle row, from where the detailed
    # placement spreads a lane's buffers over the rows
    set strip_middle [expr {([$core yMin] + $strip_top) / 2.0 / $dbu}]
    set strip_cells {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [[$bterm getBBox] yMin] > [[$block getDieArea] yMin]} {
            continue
        }
        set quad_pin ""
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $partition} {
                set quad_pin $iterm
            }
        }
        if {$quad_pin eq ""} {
            continue
        }
        set port [$bterm getName]
        set cell [expr {$port in $clock_ports ? [lindex $cts_buffers 0] : $port_input_buffer}]
        set name [expr {[$bterm getIoType] eq "OUTPUT" ? "output" : "input"}]_[string map {[ _ ] {}} $port]
        set pin_box [$quad_pin getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
        set buffer [sta::sta_to_db_inst [insert_buffer -net [$net getName] -buffer_cell $cell \
            -buffer_name $name -net_name ${name}_net -location [list $x $strip_middle]]]
        $buffer rename $name
        $buffer setDoNotTouch 1
        $group addInst $buffer
        foreach iterm [$buffer getITerms] {
            set buffer_net [$iterm getNet]
            if {$buffer_net eq "NULL" || [$buffer_net getSigType] ne "SIGNAL"} {
                continue
            }
            if {$buffer_net ne [$bterm getNet]} {
                $buffer_net rename ${name}_net
            }
            $buffer_net setDoNotTouch 1
        }
        dict incr strip_cells $cell
    }
    dict for {cell count} $strip_cells {
        puts "place: $count ports that meet a quad pin buffered under it with $cell"
    }
}

# Buffer the other ports
buffer_ports

# Buffer the inputs that buffer_ports passes over, such as an asynchronous
# reset, except the clocks and the ports already buffered
set extra_inputs 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isDoNotTouch]
            || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
        continue
    }
    set loads [$net getITerms]
    set clocked 0
    foreach iterm $loads {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set clocked 1
        }
    }
    if {$clocked} {
        continue
    }

    # Keep a buffer that synthesis put there, which repair would take away
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        [[lindex $loads 0] getInst] setDoNotTouch 1
        continue
    }
    set name input_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    insert_buffer -net [$net getName] -buffer_cell $port_input_buffer -buffer_name $name
    incr extra_inputs
}
puts "place: $extra_inputs more input ports buffered"

# Keep the port buffers through the later repairs, which otherwise take a
# buffer off a short port net (rst_pma_n lost its buffer in the tree stage)
set port_buffers 0
foreach inst [$block getInsts] {
    if {[regexp {^(input|output)([0-9]+|_\w+)$} [$inst getName]]} {
        $inst setDoNotTouch 1
        incr port_buffers
    }
    if {[regexp {^input([0-9]+|_\w+)$} [$inst getName]]} {
        [[$inst findITerm A] getNet] setDoNotTouch 1
    }
}
puts "place: $port_buffers port buffers kept from repair"

# Move the buffers of the south ports over the quads to the foot of the
# band above their pins, where the nearest rows are
if {$level eq "hankora_pcs"} {
    set band_foot 0
    foreach name $partition_instances {
        set band_foot [expr {max($band_foot, [[[$block findInst $name] getBBox] yMax])}]
    }
    set band_foot [expr {$band_foot + round(($macro_row_halo + $row_height) * [$block getDbUnitsPerMicron])}]
    set moved 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        set box [$bterm getBBox]
        if {$net eq "NULL" || [$net isDoNotTouch] || [$box yMin] > [[$block getDieArea] yMin]} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
            set buffer [[lindex $iterms 0] getInst]
            $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $band_foot
            incr moved
        }
    }
    puts "place: $moved port buffers moved to the foot of the band"
}

# Repair slew, load and fanout, also on the nets of ports that case
# analysis holds where the level names them. The scan_en tree is built by
# location before the timing-driven placement moves its loads, and a held
# net gets no wire in the estimate, so its slew stays hidden until the
# routed wires are extracted.
if {[info exists place_repair_held_ports]} {
    dict for {port value} $place_repair_held_ports {
        unset_case_analysis [get_ports $port]
    }
    estimate_parasitics -placement
}
repair_design
if {[info exists place_repair_held_ports]} {
    dict for {port value} $place_repair_held_ports {
        set_case_analysis $value [get_ports $port]
    }
}

# Legalize and tidy the placement
detailed_placement
improve_placement

# Repair setup before the tree where the level asks for it. At the top,
# repair_design buffers the long wires between lane columns with chains of
# small buffers, blind to timing, which cost up to 250 ps on the steering
# relays and the reset fan-out.
if {[info exists place_setup_repair] && $place_setup_repair} {
    repair_timing -setup {*}$repair_tool_options
    detailed_placement
}
check_placement -verbose
estimate_parasitics -placement
report_clock_groups detailed
report_worst_slack -max
report_worst_slack -min

save_stage $stage
