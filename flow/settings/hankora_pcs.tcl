# hankora_pcs settings

# Netlist
set sdc_file sdc/hankora_pcs.sdc
set sdc_mode pcie
set partition pcs_quad
set partition_instances {u_quad_0 u_quad_1 u_quad_2 u_quad_3}

# Scan
set scan_chain_count 20
set scan_max_length 1500
set scan_keep_off {u_rst_* *.u_rst_*}
set scan_raw_clocks {}
set scan_first_stage [list {*.stage1$*} {*.stage1\[*}]
set scan_chain_tail {u_clk_div.*}

# Floorplan
set quad_channel 10.0
set band_height 80.0
set core_margin 2.16
# Strip under the quads for their port buffers, eight rows and the row halo
set port_strip_height 4.32
set pin_file flow/pins/hankora_pcs.pins
set pin_centre_width 40.0
set pin_clock_width 6.0
set pin_phy_share 0.40
set sram_cells {fakeram7_128x64}
set sram_halo 2.16
set sram_lane_pattern {g_lane\[(\d+)\]}
set guide_fill 0.60
set gap_logic [list {u_regs.*} {u_rst_cfg_sync*}]
set counter_logic [list {g_lane\[*\].u_corrected_counter.*} {g_lane\[*\].u_uncorrectable_counter.*}]
set lane_logic [list \
    {g_first_row\[%d\].*} {first_rx_valid\[%d\]*} {first_tx_ready\[%d\]*} {first_block_lock\[%d\]*} \
    {u_rx_steering.g_source\[%d\].*} {u_rx_steering.g_lane\[%d\].*} \
    {g_lane\[%d\].u_rx_lane.*} {lane_rst\[%d\]*} \
    {u_deskew.g_lane\[%d\].*} {u_deskew.head_valid_q\[%d\]*} {u_deskew.head_skp_q\[%d\]*} \
    {u_deskew.overflow_q\[%d\]*} {u_deskew.head_valid_held\[%d\]*} {u_deskew.head_skp_held\[%d\]*} \
    {u_deskew.parked\[%d\]*} {u_deskew.pop\[%d\]*} {u_lane_control.g_lane\[%d\].*} \
    {g_tx_port\[%d\].*} {tx_port_ready\[%d\]*} {tx_port_valid\[%d\]*} \
    {u_tx_steering.g_source\[%d\].*} {u_tx_steering.g_lane\[%d\].*}]
set relay_logic [list \
    {u_?x_steering.g_lane\[*\].pair_bus\[*} {u_?x_steering.g_lane\[*\].pair_valid*} \
    {u_?x_steering.g_lane\[*\].all_bus\[*} {u_?x_steering.g_lane\[*\].all_valid\[*} \
    {u_?x_steering.g_lane\[*\].u_pair_gate*} {u_?x_steering.g_lane\[*\].u_all_gate_*} \
    {u_tx_steering.g_lane\[*\].far_ready_q\[0\]*}]
set link_logic [list {u_deskew.*} {u_lane_control.*}]
set lane_guide_type INCLUSIVE
set trunk_logic [list {u_clk_core_mux.*} {u_clk_div.*} {u_clk_cfg_mux.*}]
set trunk_width 8.0
set clock_cells {}
set clock_source_cells {u_clk_div.u_buffer}
set clock_source_sizes {
    {^SDFHx} SDFHx4_ASAP7_75t_R
    {^INVx} INVx4_ASAP7_75t_L
    {^BUFx} BUFx8_ASAP7_75t_L
}
set min_routing_layer M2
set max_routing_layer M7

# Power grid
set pdn_strap_pitch 5.4
set pdn_m7_pitch 10.8
set pdn_m8_pitch 10.8
set pdn_mesh_pitch 21.6
set sram_m5_pitch 1.44
set sram_m7_pitch 4.32
set sram_grid_halo 1.08

# Placement
set place_density 0.60
set place_setup_repair 1
set place_repair_held_ports {scan_en 0 scan_mode 0}

# Clock tree
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_max_skew 45
# Clock pins may see at most 60 ps of slew at the typical corner, the
# sign-off limit on ASAP7. The trees are built to it at the slow corner,
# where edges are slower, so the typical corner keeps a margin.
set cts_max_sink_slew 60.0
set cts_trunk_taps {u_clk_div.*}
set cts_register_tree_macros {fakeram7_128x64}
set cts_forwarded_ports {clk_cfg_out}
set cts_trunk_master {clk_core}
set cts_trunk_divided {clk_cfg}
# clk_cfg ends within the specification's 450 ps from the clk_core port,
# as near it as a few picoseconds of margin allow, so that its registers
# lie within clk_core's 120 ps of skew (about 490 to 560 ps at the slow
# corner). Aimed at 440 ps, they ended at 432 to 435 ps (top-9), and the
# step of one delay buffer, about 20 ps, would pass 450 ps.
set cts_divided_insertion 440.0
set cts_hang_reach 40.0
# SRAM clock pins hang on leaves this far ahead of the tree's mean. Hung
# at the mean they ended up to 58 ps after the registers' mean (top-9); a
# lead of 25 ps with clk_cfg aimed at 446 ps cut the skew from 137.5 to
# 131.4 ps but left setup 14 ps worse (top-10), so neither is taken.
set cts_hang_lead 0.0
set cts_balance {}
set cts_delay_buffer BUFx4_ASAP7_75t_L
set cts_scan_leg {*u_clk_cfg_mux*u_mux/B1 clk_cfg u_clk_cfg_mux.u_mux/Y clk_core u_clk_core_mux.u_mux/Y}
set cts_scan_leg_step 23.0
set cts_scan_feed {scan_clk scan_clk clk_core}
set cts_scan_feed_buffer BUFx12f_ASAP7_75t_L
set cts_scan_feed_step 60.0
set cts_scan_feed_rise 3.0
set cts_scan_feed_scenes {shift_slow shift_fast}
set hold_margin 5

# Routing
set route_adjustment 0.25

# Time the routed wires in the scenes of shift as well as in pcie
set spef_every_scene 1

# The ECO repairs setup to a margin, and takes delay cells off paths within
# a wider one, because sign-off reads the core_tx inputs up to 20 ps later
# than the flow. With both corners loaded the port budget counts from a
# register that the slow corner reaches 10 ps earlier, and sign-off's
# extraction gives the port wires about 5 ps more.
set eco_setup_margin 15
# The clk_cfg tap delay moves about 50 clk_cfg to clk_core ends past zero
# on the routed top (top-20: 64 ends routed, 117 after the taps), and the
# delay cells that the trim takes off leave few of them for repair
set eco_setup_ends 200
set eco_repair_rounds 3
# Sign-off read core_tx ends 4.4 and 6.5 ps worse than the flow (+3.4 and
# +6.1 ps), so the rounds go on until every end has this much
set eco_repair_slack 12.0
# A reversal bus wire of top-20 reached its load at 480 ps of slew against
# the library's 320 ps, so it gets a buffer halfway
set eco_slew_buffer BUFx4_ASAP7_75t_R
set eco_trim_setup_margin 35.0
set eco_trim_hold_margin 5.0
# Hold repair pads with plain buffers as well as delay cells, and the
# core_tx inputs of top-20 carried four BUFx4 of them (170 ps at SS) where
# the trim took delay cells alone, so buffers that hold repair placed may
# come off too, in any size that setup repair gave them
set eco_trim_buffers {^BUFx[0-9]+f?_ASAP7_75t_[RL]$}
# The ECO delays the clk_cfg taps by one buffer, the fastest that fits,
# where the routed clk_cfg registers lie further than this from clk_core's
# latest register of the top. The specification allows 120 ps over both
# levels, and the quads' registers stayed 2 ps inside the top's (checks-7).
set eco_divided_skew 114.0
# The ECO reads clk_cfg about 3 ps later than the final layout gives it
# (top-20: 437.9 against 434.7 ps, top-21: 443.5 against 440.2 ps), so
# this aim keeps about 4 ps under the specification's 450 ps
set eco_divided_insertion 449.0
set eco_divided_buffers {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_L}
# The ECO then gives the clk_core tree cells above every sink further than
# this after the earliest clk_cfg register the fastest flavour, up to a
# cell that reaches more sinks than the next figure. The specification
# allows 120 ps, and the rest covers the routing of the repairs after it.
set eco_core_skew 115.0
set eco_core_passes 2
set eco_core_swap_sinks 400

# Views
set view_mode pcie
