# Quad constraints with a slow rate switch

source sdc/pcs_quad.sdc

# Give the switch's OR cell 300 ps, as a weak or misplaced switch would take
set_assigned_delay -cell -from [get_pins {u_rate_switch.u_or.u_or3/A u_rate_switch.u_or.u_or3/B u_rate_switch.u_or.u_or3/C}] -to [get_pins u_rate_switch.u_or.u_or3/Y] 300
