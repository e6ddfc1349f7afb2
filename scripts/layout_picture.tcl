# Layout picture

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings/asap7.tcl
set def_file $::env(PICTURE_DEF)
set png_file $::env(PICTURE_PNG)

# Read the kit, any block abstracts, and the layout
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
if {[info exists ::env(PICTURE_LEFS)]} {
    foreach lef $::env(PICTURE_LEFS) {
        read_lef $lef
    }
}
read_def $def_file

# Draw the whole die at about 1,000 pixels across, the width of a README
set width [expr {[[[ord::get_db_block] getDieArea] dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set resolution [expr {max(0.05, $width / 1000.0)}]

# Leave out the supply straps and fill, which hide the cells
save_image -resolution $resolution \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} -display_option [list "Misc/Detailed view" true] $png_file
puts "layout_picture: wrote $png_file"
