# Layout delays of the quad for the rate switch bench

set corner $::env(RATE_SWITCH_CORNER)
set layout $::env(RATE_SWITCH_LAYOUT)
set output $::env(RATE_SWITCH_SDF)
set kit_folder $::env(RATE_SWITCH_KIT)/[dict get {slow ss fast ff} $corner]

# Read one corner's libraries and the final layout with its parasitics
foreach library [lsort [glob $kit_folder/*.lib]] {
    read_liberty $library
}
read_db $layout/pcs_quad.odb
read_spef $layout/pcs_quad_$corner.spef

# Read the constraints with all three legs of the switch live, so that
# every arc through the switch gets its delay
set ::SIGNOFF_MODE abstract
set ::clock_tree_built 1
read_sdc $::env(RATE_SWITCH_SDC)

# Write the delays with the hierarchy divider that the netlist's names do
# not use
write_sdf -divider / $output
puts "rate_switch_sdf: wrote $output at the $corner corner"
