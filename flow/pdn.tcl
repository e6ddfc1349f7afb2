# Power grid

source [file join [file dirname [info script]] setup.tcl]
set stage pdn

read_libraries
read_db [stage_file floorplan odb]

# Tie every supply pin to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "pcs_quad"} {

    # Build rails, M5 and M6 straps, and pins on M6
    define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
    add_pdn_stripe -grid core -layer M1 -width 0.018 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pdn_strap_pitch -offset 0.300
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pdn_strap_pitch -offset 0.513
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

} else {

    # Give M8 and M9 a resistance, which the kit leaves out
    set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.1
    set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.1

    # Build rails and straps in the band, and the M7 to M9 mesh over the whole die
    # M8 carries no signals and runs at half the M9 pitch, which puts two
    # straps of each net across every SRAM.
    define_pdn_grid -name core -voltage_domains CORE -pins M9
    add_pdn_stripe -grid core -layer M1 -width 0.018 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pdn_strap_pitch -offset 0.300
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pdn_strap_pitch -offset 0.513
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $pdn_m7_pitch -offset 1.0
    add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $pdn_m8_pitch -offset 4.0
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $pdn_mesh_pitch -offset 4.0
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

    # Join the quads' M6 pins from the M7 straps
    define_pdn_grid -name quads -macro -cells $partition -voltage_domains CORE
    add_pdn_connect -grid quads -layers {M6 M7} -cut_pitch 0.078

    # Feed each SRAM from M5 and M7 straps of its own
    # An SRAM draws far more current per area than the logic around it, so
    # its grid replaces the core's M5 and M7 over it by denser straps, joined
    # to every M6 and M8 strap that crosses it. M6 is left as it is, because
    # it is the only horizontal routing layer over the SRAMs. The grid's halo
    # is narrower than the rows' own, so that the core's M5 straps still reach
    # the rails of the rows beside each SRAM.
    define_pdn_grid -name srams -macro -cells $sram_cells -voltage_domains CORE -halo $sram_grid_halo
    add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch $sram_m5_pitch -offset 0.300
    add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.544 -pitch $sram_m7_pitch -offset 0.500
    add_pdn_connect -grid srams -layers {M4 M5}
    add_pdn_connect -grid srams -layers {M5 M6}
    add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid srams -layers {M7 M8}
}

pdngen

# Check that every strap and supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $stage
