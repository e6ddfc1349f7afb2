# Cell models for the scan shift bench

set folder [lindex $argv 0]
set output $folder/cells.v
set library_folder [lindex $argv 1]
set netlists [lrange $argv 2 end]
set yosys [expr {[info exists ::env(YOSYS)] ? $::env(YOSYS) : "yosys"}]

# Write the logic of every cell from its Liberty function
set libraries [lsort [glob -nocomplain $library_folder/*.lib]]
if {[llength $libraries] == 0} {
    puts "scan_models: FAIL (no Liberty files in $library_folder)"
    exit 1
}
set commands {}
foreach library $libraries {
    append commands "read_liberty -ignore_miss_func $library; "
}
append commands "write_verilog -noattr $output"
puts "scan_models: writing models of [llength $libraries] Liberty files"
if {[catch {exec $yosys -q -p $commands 2>@ stderr} message]} {
    puts "scan_models: FAIL ($message)"
    exit 1
}

# Add the clock gates, which have no Liberty function, and the cells that
# carry no logic
set channel [open $output a]
set gates {}
foreach library $libraries {
    set text [read [set input [open $library]]]
    close $input
    foreach {- cell} [regexp -all -inline {cell\s*\(\s*"?(ICG\w+?)"?\s*\)} $text] {
        dict set gates $cell 1
    }
}
foreach cell [dict keys $gates] {
    puts $channel "module $cell (output GCLK, input ENA, input SE, input CLK);"
    puts $channel "  reg enable;"
    puts $channel "  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;"
    puts $channel "  assign GCLK = CLK & enable;"
    puts $channel "endmodule"
}
set empty {}
foreach netlist $netlists {
    set text [read [set input [open $netlist]]]
    close $input
    foreach cell [regexp -all -inline {\m(?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+} $text] {
        dict set empty $cell 1
    }
}
foreach cell [dict keys $empty] {
    puts $channel "module $cell;"
    puts $channel "endmodule"
}
close $channel
puts "scan_models: [dict size $gates] clock gates and [dict size $empty] cells without logic added"

# Copy the netlists, renaming each instance that shares its name with a net
# Verilator refuses such a pair, which the scan stitching makes for the
# scan_en buffers. The names change, the connections do not.
foreach netlist $netlists {
    set text [read [set input [open $netlist]]]
    close $input
    set nets {}
    foreach {- name} [regexp -all -inline -line {^\s*wire\s+(?:\[[^]]*\]\s*)?(\S+)\s*;} $text] {
        dict set nets $name 1
    }
    set renamed 0
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^(\s*\w+\s+)(\S+)(\s+\(.*)$} $line -> head name tail] && [dict exists $nets $name]} {
            set line "$head${name}_cell$tail"
            incr renamed
        }
        lappend lines $line
    }
    set copy $folder/[file tail $netlist]
    set channel [open $copy w]
    puts -nonewline $channel [join $lines \n]
    close $channel
    puts "scan_models: copied [file tail $netlist] with $renamed instances renamed"
}
