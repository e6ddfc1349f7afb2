# PHY paths of the top between its pins and the quad's

# The quad's PHY window at its own pins is derived from these delays: the
# data path d from a top pin to the quad pin (receive) or back (transmit),
# and the PHY clock path c from the top's pma pin to the quad's. Each corner
# is measured in a session of its own, with the top's constraints, OCV
# derates and extracted wires, and the worst quad and bit are kept.

set root [file normalize [file join [file dirname [info script]] ..]]
set build [file normalize $::env(PHY_PATHS_BUILD)]
set corner $::env(PHY_PATHS_CORNER)
set out $::env(PHY_PATHS_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set top hankora_pcs
set quad pcs_quad
set folders {slow ss typical tt fast ff}
set views {slow .lib typical _typical.lib fast _fast.lib}
set extraction {slow slow typical slow fast fast}

# Read the top's final layout at one corner
foreach lib [lsort [glob $build/kit/[dict get $folders $corner]/*.lib]] {
    read_liberty $lib
}
read_liberty $platform_dir/lib/NLDM/fakeram7_128x64.lib
read_liberty $build/$quad/abstract/$quad[dict get $views $corner]
read_db $build/$top/final/$top.odb
read_spef $build/$top/final/${top}_[dict get $extraction $corner].spef
set ::clock_tree_built 1

proc arrival {pin side {edges {rise fall}}} {
    set times {}
    foreach edge $edges {
        set time [get_property $pin arrival_${side}_$edge]
        if {[string is double -strict $time] && abs($time) < 1e6} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        puts "phy_paths: no $side arrival at [get_full_name $pin]"
        exit 1
    }
    return [tcl::mathfunc::$side {*}$times]
}

# Measure both rates, each with its own constraints
set figures {}
foreach mode {pcie kr} {
    set ::SIGNOFF_MODE $mode
    set ::env(SIGNOFF_MODE) $mode
    set ::SIGNOFF_CORNER $corner
    set ::env(SIGNOFF_CORNER) $corner
    read_sdc $root/sdc/$top.sdc
    set budget [expr {$mode eq "pcie" ? 350.0 : 543.0}]
    set rx_min 1e9
    set rx_max -1e9
    set tx_min 1e9
    set tx_max -1e9
    set clock_min 1e9
    set clock_max -1e9
    set lanes [llength [get_pins u_quad_0/phy_tx_data_*\[0\]]]
    foreach inst [get_cells u_quad_*] {
        set name [get_full_name $inst]
        set clock_pin [get_pins $name/pma_$mode]
        set clock_min [expr {min($clock_min, [arrival $clock_pin min rise])}]
        set clock_max [expr {max($clock_max, [arrival $clock_pin max rise])}]

        # Receive words, from the top pin with its input delay
        foreach pin [get_pins $name/phy_rx_data_*] {
            set rx_min [expr {min($rx_min, [arrival $pin min])}]
            set rx_max [expr {max($rx_max, [arrival $pin max] - $budget)}]
        }

        # Transmit words, from the quad pin to the top pin
        foreach pin [get_pins $name/phy_tx_data_*] {
            regexp {^u_quad_(\d+)/phy_tx_data_(\d+)\[(\d+)\]$} [get_full_name $pin] -> number lane bit
            set port [get_ports "phy_tx_data_[expr {$number * $lanes + $lane}]\[$bit\]"]
            set tx_min [expr {min($tx_min, [arrival $port min] - [arrival $pin min])}]
            set tx_max [expr {max($tx_max, [arrival $port max] - [arrival $pin max])}]
        }
    }
    dict set figures $mode [list rx_min $rx_min rx_max $rx_max tx_min $tx_min tx_max $tx_max \
        clock_min $clock_min clock_max $clock_max]
    puts [format "phy_paths: %s %s: receive %.1f to %.1f ps, transmit %.1f to %.1f ps, clock %.1f to %.1f ps" \
        $corner $mode $rx_min $rx_max $tx_min $tx_max $clock_min $clock_max]
}

# Write this corner's line
set channel [open $out w]
puts -nonewline $channel "  $corner \{"
dict for {mode values} $figures {
    puts -nonewline $channel " $mode \{"
    foreach {key value} $values {
        puts -nonewline $channel [format " %s %.1f" $key $value]
    }
    puts -nonewline $channel " \}"
}
puts $channel " \}"
close $channel
