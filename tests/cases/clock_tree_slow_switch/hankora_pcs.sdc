# Top constraints with a slow rate switch in quad 2

source sdc/hankora_pcs.sdc

# Give quad 2's OR cell 300 ps, as a weak or misplaced switch would take
set_assigned_delay -cell -from [get_pins {u_quad_2/u_rate_switch.u_or.u_or3/A u_quad_2/u_rate_switch.u_or.u_or3/B u_quad_2/u_rate_switch.u_or.u_or3/C}] -to [get_pins u_quad_2/u_rate_switch.u_or.u_or3/Y] 300
