# pcs_quad settings

# Netlist
set sdc_file sdc/pcs_quad.sdc
set sdc_mode flow

# Scan
set scan_chain_count 12
set scan_max_length 1500
set scan_keep_off {u_rate_switch.u_sync_* u_rst_* *.u_rst_*}
set scan_raw_clocks {pma_pcie pma_kr}
set scan_first_stage [list {*.stage1$*} {*.stage1\[*}]

# Floorplan
set core_utilization 68.0
set core_aspect 0.80
set core_margin 1.08
set pin_file flow/pins/pcs_quad.pins
set pin_centre_width 8.0
set pin_phy_share 0.40
set rate_switch_cells {u_rate_switch.*}
set rate_switch_width 6.0
set lane_bands [list \
    rate [list {g_lane\[%d\].u_rx_lane.*} {g_lane\[%d\].u_tx_lane.*}] \
    fifo [list {g_lane\[%d\].u_rx_fifo.*} {g_lane\[%d\].u_tx_fifo.*}]]
set guide_fill 0.50
set clock_cells {
    u_rate_switch.u_gate_pcie.u_icg ICGx2_ASAP7_75t_SL
    u_rate_switch.u_gate_kr.u_icg ICGx2_ASAP7_75t_SL
    u_rate_switch.u_gate_scan.u_icg ICGx2_ASAP7_75t_SL
    u_rate_switch.u_or.u_or3 OR3x4_ASAP7_75t_SL
}
set clock_source_cells {}
set clock_source_sizes {}
set min_routing_layer M2
set max_routing_layer M6

# Power grid
set pdn_pin_layer M6
set pdn_strap_pitch 5.4

# Placement
set place_density 0.74

# Clock tree
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_max_skew 40
# Clock pins may see at most 60 ps of slew at the typical corner, the
# sign-off limit on ASAP7. The trees are built to it at the slow corner,
# where edges are slower, so the typical corner keeps a margin.
set cts_max_sink_slew 60.0
set cts_trunk_taps {}
set cts_register_tree_macros {}
set cts_forwarded_ports {}
set cts_trunk_master {}
set cts_trunk_divided {}
set cts_divided_insertion 0.0
set cts_hang_reach 40.0
set cts_hang_lead 0.0
set cts_balance {clk_core pma_pcie}
set cts_delay_buffer BUFx4_ASAP7_75t_L
set cts_scan_leg {}
set cts_scan_leg_step 23.0
set hold_margin 6
# Hold repair keeps to buffers here. The PHY receive paths need about the
# tree's insertion of delay at both corners, and buffer chains track the
# tree across corners far better than HB cells, whose slow-corner delay left
# no setup slack once fast-corner hold was met.
set hold_cell_pattern {^$}

# Routing
set route_adjustment 0.25
set eco_setup_margin 5

# Time the routed wires in the scenes of shift as well as in the flow's own
set spef_every_scene 1

# Views
set view_mode abstract
