#!/usr/bin/env tclsh
# Pin order of both levels

proc usage {} {
    puts stderr "usage: tclsh scripts/pin_order.tcl OUT.rst LEVEL PINS DEF ... (DEF may be -)"
    puts stderr "       tclsh scripts/pin_order.tcl -check LEVEL PINS DEF LEF"
    exit 2
}

proc fail {message} {
    puts "pin_order: FAIL ($message)"
    exit 1
}

# Read a .pins file: edge layer segment pin, west to east on each edge
proc read_pin_file {path} {
    set channel [open $path]
    set pins {}
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[llength $line] != 4} {
            fail "$path: cannot read '$line'"
        }
        lassign $line edge layer segment pin
        lappend pins [list $pin $edge $layer $segment]
    }
    close $channel
    return $pins
}

# Read the die and the PINS section of a DEF, in microns
# Each pin becomes {direction layer xlo ylo xhi yhi}. A supply pin keeps
# every rectangle of its port as {layer xlo ylo xhi yhi}.
proc read_def_pins {path} {
    set channel [open $path]
    set units ""
    set die ""
    set pins [dict create]
    set supplies [dict create]
    set inside 0
    set entry ""
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
                continue
            }
            if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
                set die [list $x0 $y0 $x1 $y1]
                continue
            }
            if {[regexp {^PINS \d+} $line]} {
                set inside 1
            }
            continue
        }
        if {[string match "END PINS*" $line]} {
            break
        }
        append entry " " [string trim $line]
        if {[string index $entry end] ne ";"} {
            continue
        }
        parse_pin_entry $entry $units pins supplies
        set entry ""
    }
    close $channel
    if {$units eq "" || $die eq ""} {
        fail "$path has no UNITS or DIEAREA"
    }
    if {!$inside} {
        fail "$path has no PINS section"
    }
    set die [lmap value $die {expr {double($value) / $units}}]
    return [list $die $pins $supplies]
}

proc parse_pin_entry {entry units pins_name supplies_name} {
    upvar $pins_name pins
    upvar $supplies_name supplies
    if {![regexp {^\s*-\s+(\S+)} $entry -> name]} {
        fail "cannot read the pin entry '[string range $entry 0 80]'"
    }
    set direction ""
    regexp {\+ DIRECTION (\S+)} $entry -> direction
    if {![regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> x y orientation]} {
        fail "$name has no placement"
    }
    if {$orientation ne "N"} {
        fail "$name is placed in orientation $orientation, which this script does not turn"
    }
    set shapes {}
    foreach {all layer x0 y0 x1 y1} [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry] {
        lappend shapes [list $layer \
            [expr {double($x + $x0) / $units}] [expr {double($y + $y0) / $units}] \
            [expr {double($x + $x1) / $units}] [expr {double($y + $y1) / $units}]]
    }
    if {![llength $shapes]} {
        fail "$name has no shape"
    }
    if {[regexp {\+ USE (POWER|GROUND)} $entry]} {
        dict set supplies $name $shapes
        return
    }
    dict set pins $name [concat [list $direction] [lindex $shapes 0]]
}

# Edge that a pin's shape touches, and its centre along that edge
proc pin_edge {die shape} {
    lassign $die dx0 dy0 dx1 dy1
    lassign $shape layer x0 y0 x1 y1
    set tolerance 0.001
    set along_x [expr {($x0 + $x1) / 2.0}]
    set along_y [expr {($y0 + $y1) / 2.0}]
    if {$y0 <= $dy0 + $tolerance} {
        return [list south $along_x]
    }
    if {$y1 >= $dy1 - $tolerance} {
        return [list north $along_x]
    }
    if {$x0 <= $dx0 + $tolerance} {
        return [list west $along_y]
    }
    if {$x1 >= $dx1 - $tolerance} {
        return [list east $along_y]
    }
    return [list inside $along_x]
}

# Compare a level's pin order with its DEF
# Returns one row a pin: index pin direction edge layer position, and the
# problems found. A pin must sit on its file's edge and layer, and the pins
# of one edge must run west to east (south to north) in the file's order.
proc placed_order {order die pins} {
    set rows {}
    set problems {}
    set last [dict create]
    set index [dict create]
    foreach entry $order {
        lassign $entry pin edge layer segment
        dict incr index $edge
        if {$die eq ""} {
            lappend rows [list [dict get $index $edge] $pin "" $edge $layer "" $segment]
            continue
        }
        if {![dict exists $pins $pin]} {
            lappend problems "$pin is in the pin file but not in the layout"
            continue
        }
        set shape [lrange [dict get $pins $pin] 1 end]
        lassign [pin_edge $die $shape] placed_edge position
        set placed_layer [lindex $shape 0]
        if {$placed_edge ne $edge || $placed_layer ne $layer} {
            lappend problems "$pin is on the $placed_edge edge on $placed_layer, the file says $edge on $layer"
        }
        if {[dict exists $last $edge] && $position <= [lindex [dict get $last $edge] 1]} {
            lappend problems [format "%s at %.3f um is not beyond %s at %.3f um" \
                $pin $position {*}[dict get $last $edge]]
        }
        dict set last $edge [list $pin $position]
        set direction [string tolower [lindex [dict get $pins $pin] 0]]
        lappend rows [list [dict get $index $edge] $pin $direction $edge $layer [format %.3f $position] $segment]
    }
    if {$die ne ""} {
        set listed [dict create]
        foreach entry $order {
            dict set listed [lindex $entry 0] 1
        }
        foreach pin [dict keys $pins] {
            if {![dict exists $listed $pin]} {
                lappend problems "$pin is in the layout but not in the pin file"
            }
        }
    }
    return [list $rows $problems]
}

# Straps of a supply pin, by layer: count, first and last centre, pitch
proc strap_summary {shapes} {
    set by_layer [dict create]
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {($x1 - $x0) > ($y1 - $y0)} {
            dict lappend by_layer $layer [list horizontal [expr {($y0 + $y1) / 2.0}] [expr {$y1 - $y0}]]
        } else {
            dict lappend by_layer $layer [list vertical [expr {($x0 + $x1) / 2.0}] [expr {$x1 - $x0}]]
        }
    }
    set summary {}
    dict for {layer straps} $by_layer {
        set centres [lsort -real [lmap strap $straps {lindex $strap 1}]]
        set pitch ""
        if {[llength $centres] > 1} {
            set pitch [format %.3f [expr {([lindex $centres end] - [lindex $centres 0]) / ([llength $centres] - 1)}]]
        }
        lappend summary [list $layer [lindex $straps 0 0] [llength $centres] \
            [format %.3f [lindex $centres 0]] [format %.3f [lindex $centres end]] $pitch \
            [format %.3f [lindex $straps 0 2]]]
    }
    return $summary
}

# Write a paragraph wrapped at 76 columns
proc paragraph {channel text} {
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "" && [string length "$line $word"] > 76} {
            puts $channel $line
            set line $word
        } elseif {$line eq ""} {
            set line $word
        } else {
            append line " " $word
        }
    }
    if {$line ne ""} {
        puts $channel $line
    }
    puts $channel ""
}

proc rst_table {channel header rows} {
    puts $channel ".. list-table::"
    puts $channel "   :header-rows: 1"
    puts $channel ""
    foreach row [concat [list $header] $rows] {
        set first 1
        foreach cell $row {
            puts $channel [expr {$first ? "   * - $cell" : "     - $cell"}]
            set first 0
        }
    }
    puts $channel ""
}

# Check a level's abstract against its layout: die size and every pin's place
if {[lindex $argv 0] eq "-check"} {
    if {[llength $argv] != 5} {
        usage
    }
    lassign $argv flag level pin_file def lef
    lassign [read_def_pins $def] die pins supplies
    set problems [lindex [placed_order [read_pin_file $pin_file] $die $pins] 1]

    # Read the abstract's size and its signal pins' first rectangles
    set channel [open $lef]
    set size ""
    set lef_pins [dict create]
    set pin ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*SIZE ([0-9.]+) BY ([0-9.]+)} $line -> width height]} {
            set size [list $width $height]
        } elseif {[regexp {^\s*PIN (\S+)} $line -> pin]} {
            continue
        } elseif {$pin ne "" && ![dict exists $lef_pins $pin] && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
            dict set lef_pins $pin [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
        } elseif {[regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        }
    }
    close $channel
    lassign $die dx0 dy0 dx1 dy1
    if {$size eq ""} {
        lappend problems "$lef has no SIZE"
    } elseif {abs([lindex $size 0] - ($dx1 - $dx0)) > 0.001 || abs([lindex $size 1] - ($dy1 - $dy0)) > 0.001} {
        lappend problems [format "the abstract is %s by %s um, the layout %.3f by %.3f um" {*}$size \
            [expr {$dx1 - $dx0}] [expr {$dy1 - $dy0}]]
    }
    set moved 0
    set first_moved ""
    dict for {pin shape} $pins {
        lassign $shape direction layer x0 y0 x1 y1
        if {![dict exists $lef_pins $pin]} {
            lappend problems "$pin is in the layout but not in the abstract"
            continue
        }
        lassign [dict get $lef_pins $pin] lx ly
        if {abs($lx - ($x0 + $x1) / 2.0) > 0.001 || abs($ly - ($y0 + $y1) / 2.0) > 0.001} {
            incr moved
            if {$first_moved eq ""} {
                set first_moved [format "%s at %.3f %.3f in the abstract, %.3f %.3f in the layout" \
                    $pin $lx $ly [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
            }
        }
    }
    if {$moved} {
        lappend problems "$moved pins sit elsewhere in the abstract, first $first_moved"
    }
    foreach problem [lrange $problems 0 9] {
        puts "pin_order: $level: $problem"
    }
    if {[llength $problems]} {
        puts "pin_order: $level: FAIL, [llength $problems] disagreements between [file tail $def] and [file tail $lef]"
        exit 1
    }
    puts "pin_order: $level: [dict size $pins] pins and the die of [file tail $lef] agree with [file tail $def]"
    exit 0
}

if {[llength $argv] < 4 || ([llength $argv] - 1) % 3 != 0} {
    usage
}
set out [lindex $argv 0]
set levels [lrange $argv 1 end]
set source [expr {[info exists ::env(PIN_ORDER_SOURCE)] ? $::env(PIN_ORDER_SOURCE) : "the final layouts of the build folder"}]

# Read every level first, so that a disagreement writes nothing
set sections {}
set failed 0
foreach {level pin_file def} $levels {
    set order [read_pin_file $pin_file]
    set die ""
    set pins {}
    set supplies {}
    if {$def ne "-"} {
        puts "pin_order: reading the pins of [file tail $def]"
        lassign [read_def_pins $def] die pins supplies
    }
    lassign [placed_order $order $die $pins] rows problems
    foreach problem [lrange $problems 0 19] {
        puts "pin_order: $level: $problem"
    }
    if {[llength $problems]} {
        puts "pin_order: $level: [llength $problems] disagreements with $pin_file"
        set failed 1
    }
    lappend sections [list $level $pin_file $die $rows $supplies]
}
if {$failed} {
    fail "the layout and the pin files disagree"
}

# Write the document
set channel [open $out w]
puts $channel ".. Generated by scripts/pin_order.tcl (make pin-order) from flow/pins/"
puts $channel "   and $source. Do not edit it by hand."
puts $channel ""
puts $channel "Pin order"
puts $channel "---------"
puts $channel ""
paragraph $channel "The tables below are generated by ``scripts/pin_order.tcl`` (``make\
    pin-order``). The pin files in ``flow/pins/`` set the order, and $source set\
    the positions. A position is the centre of the pin in um from the south-west\
    corner of the level, along its edge (x on the south and north edges, y on the\
    west and east edges). The index counts the pins of each edge from west to\
    east, or from south to north."

foreach section $sections {
    lassign $section level pin_file die rows supplies
    set title "``$level``"
    puts $channel $title
    puts $channel [string repeat ^ [string length $title]]
    puts $channel ""
    if {$die eq ""} {
        paragraph $channel "No layout was given, so the positions are empty."
    } else {
        lassign $die dx0 dy0 dx1 dy1
        paragraph $channel [format "The die is %.3f by %.3f um and has %d signal pins, here by\
            segment of the pin file and then one by one." [expr {$dx1 - $dx0}] [expr {$dy1 - $dy0}] [llength $rows]]
    }

    # Segments of the pin file
    set segments {}
    foreach row $rows {
        lassign $row index pin direction edge layer position segment
        set key [list $edge $segment]
        if {![dict exists $segments $key]} {
            dict set segments $key [list $edge $segment $layer 0 "``$pin``" "" $position $position]
        }
        set entry [dict get $segments $key]
        lset entry 3 [expr {[lindex $entry 3] + 1}]
        lset entry 5 "``$pin``"
        lset entry 7 $position
        dict set segments $key $entry
    }
    rst_table $channel {edge segment layer pins first last from to} [dict values $segments]

    # Supplies
    if {[dict size $supplies]} {
        set supply_rows {}
        dict for {name shapes} $supplies {
            foreach strap [strap_summary $shapes] {
                lassign $strap layer direction count first last pitch width
                lappend supply_rows [list "``$name``" $layer "$count $direction" $width $first $last $pitch]
            }
        }
        paragraph $channel "The supply pins are straps across the die, given by their\
            centres:"
        rst_table $channel {pin layer straps width from to pitch} $supply_rows
    }

    # Every pin in order
    puts $channel ".. csv-table::"
    puts $channel "   :header: edge, index, pin, direction, layer, position"
    puts $channel ""
    foreach row $rows {
        lassign $row index pin direction edge layer position segment
        puts $channel "   $edge, $index, ``$pin``, $direction, $layer, $position"
    }
    puts $channel ""
    puts "pin_order: $level: [llength $rows] pins written"
}
close $channel
puts "pin_order: wrote $out"
