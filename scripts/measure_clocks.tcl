# Clock arrivals at the block's pins and registers

set check_name measure_clocks
source [file join [file dirname [file normalize [info script]]] checks views.tcl]
set sdc $root/sdc/$top.sdc
set mode pcie
set out [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "$build/checks"}]/measure_clocks

# Start one session for each corner
if {![info exists ::env(CHECK_CORNER)]} {
    set corners [expr {[info exists ::env(CHECK_CORNERS)] ? $::env(CHECK_CORNERS) : "slow fast"}]
    file mkdir $out
    set sessions {}
    foreach corner $corners {
        file delete $out/$corner.txt
        lappend sessions [list "$mode at the $corner corner" [list CHECK_CORNER $corner]]
    }
    set failed [run_sessions [file normalize [info script]] $sessions $session_limit_s]
    foreach corner $corners {
        if {![file readable $out/$corner.txt]} {
            puts "$check_name: $corner left no figures"
            continue
        }
        set channel [open $out/$corner.txt]
        puts -nonewline [read $channel]
        close $channel
    }
    if {[llength $failed]} {
        puts "$check_name: FAIL in [llength $failed] of [llength $sessions] sessions"
        exit 1
    }
    puts "$check_name: figures of every corner in $out"
    exit 0
}

set corner $::env(CHECK_CORNER)
read_flat $corner
read_mode_constraints $sdc $mode $corner
set figures [open $out/$corner.txt w]

proc report {text} {
    set line "$::check_name: $::corner: $text"
    puts $line
    puts $::figures $line
}

# Clock arrival midway between early and late, as the port budgets take it
proc midway {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc spread {label pins} {
    if {![llength $pins]} {
        report "$label: no pins found"
        return ""
    }
    set times {}
    set late {}
    foreach pin $pins {
        lappend times [list [midway $pin] [get_full_name $pin]]
        lappend late [get_property $pin arrival_max_rise]
    }
    set times [lsort -real -index 0 $times]
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $times {lindex $entry 0}]] / [llength $times]}]
    report [format "%s: %d pins, mean %.1f ps, %.1f ps (%s) to %.1f ps (%s), late %.1f to %.1f ps" \
        $label [llength $pins] $mean {*}[lindex $times 0] {*}[lindex $times end] \
        [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
    return $mean
}

# Sort the register clock pins of a clock into the top's own and the quads'
# The divider's registers are the source of clk_cfg and sinks of neither
# tree. The SRAM clock pins count with the top's registers.
proc register_pins {clock} {
    set own {}
    set quads {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[string match u_clk_div.* [get_full_name $pin]]} {
            continue
        }
        if {[string match u_quad_* [get_full_name $pin]]} {
            lappend quads $pin
        } else {
            lappend own $pin
        }
    }
    return [list $own $quads]
}

# clk_core, which the core lane words count from
lassign [register_pins clk_core] own quads
set mean [spread "clk_core at the top's own registers and SRAMs" $own]
spread "clk_core at the quads' registers" $quads
set srams [get_cells -quiet -hierarchical -filter "ref_name == fakeram7_128x64"]
spread "clk_core at the SRAM clock pins" [lmap sram $srams {get_pins [get_full_name $sram]/clk}]
set reference [lindex [top_mean_arrival clk_core] 3]
report [format "clk_core at the core words' reference register %s: %.1f ps (early %.1f, late %.1f, %.1f ps from the mean)" \
    [get_full_name $reference] [midway $reference] [get_property $reference arrival_min_rise] \
    [get_property $reference arrival_max_rise] [expr {[midway $reference] - $mean}]]

# clk_cfg and its forwarded copy for the AXI4-Lite master
lassign [register_pins clk_cfg] own quads
spread "clk_cfg at its registers" $own
set port_pin [sta::get_port_pin [get_ports clk_cfg_out]]
report [format "clk_cfg_out at its pin: %.1f ps rise (early %.1f, late %.1f)" [midway $port_pin] \
    [get_property $port_pin arrival_min_rise] [get_property $port_pin arrival_max_rise]]

# PHY clocks from the block's pin to each quad's pin and registers
foreach instance $quad_instances {
    set quad [string range $instance end end]
    set pin [get_pins $instance/pma_pcie]
    set registers {}
    foreach register [lindex [register_pins pma_pcie_$quad] 1] {
        if {[string match $instance/* [get_full_name $register]]} {
            lappend registers $register
        }
    }
    report [format "pma_pcie_%s at %s/pma_pcie: %.1f ps" $quad $instance [midway $pin]]
    spread "pma_pcie_$quad at the registers of $instance" $registers
}
close $figures
exit 0
