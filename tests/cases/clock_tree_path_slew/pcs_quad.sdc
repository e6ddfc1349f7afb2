# Quad constraints with a clock-path slew limit that no tree meets

source sdc/pcs_quad.sdc

# Limit every clock path to 20 ps
set_max_transition 20 -clock_path [all_clocks]
