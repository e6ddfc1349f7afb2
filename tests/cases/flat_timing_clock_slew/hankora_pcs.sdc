# Top constraints with a clock-path slew limit that no tree meets

source sdc/hankora_pcs.sdc

# Limit every clock path to 5 ps
set_max_transition 5 -clock_path [all_clocks]
