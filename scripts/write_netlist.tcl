# Netlist of a layout stage

source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
set stage route
if {[info exists ::env(NETLIST_STAGE)] && $::env(NETLIST_STAGE) ne ""} {
    set stage $::env(NETLIST_STAGE)
}

read_libraries
read_db [stage_file $stage odb]
set block [ord::get_db_block]

# Find the physical-only cells
# A master with no signal pin carries no logic (taps, fill and decaps), so
# it is left out of the netlist whatever its name.
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0} {
            lappend physical_cells [$master getName]
        }
    }
}

# Count what stays and what goes
set physical_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical_cells} {
        incr physical_count
    }
}
puts "write_netlist: $level $stage, [llength [$block getInsts]] instances, $physical_count of them physical-only"

write_verilog -remove_cells $physical_cells [stage_file $stage v]
puts "write_netlist: wrote [stage_file $stage v]"
