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

# Refine the placement with the chains in, weighting the critical nets
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
report_clock_groups global

# Leave ports that meet a quad pin unbuffered, since no row lies between them
set partition_nets 0
if {$level eq "hankora_pcs"} {
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $partition} {
                $net setDoNotTouch 1
                incr partition_nets
                break
            }
        }
    }
    puts "place: $partition_nets port nets run straight to a quad pin"
}

# Buffer the ports
buffer_ports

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

# Repair slew, load and fanout
repair_design

# Legalize and tidy the placement
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_groups detailed
report_worst_slack -max
report_worst_slack -min

save_stage $stage
