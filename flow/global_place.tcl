# First global placement

source [file join [file dirname [info script]] setup.tcl]
set stage global_place

load_stage pdn

# Spread the cells by wire length alone, so that the chains can follow their places
global_placement -density $place_density
report_design_area

save_stage $stage
