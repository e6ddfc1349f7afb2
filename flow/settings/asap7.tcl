# ASAP7 kit

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_lef $platform_dir/lef/fakeram7_128x64.lef
set sram_lib $platform_dir/lib/NLDM/fakeram7_128x64.lib
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules

# Rows and taps
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_row_halo 2.16

# Macro grid, on which block and SRAM pins meet the M4 and M5 tracks
set macro_step_x 0.432
set macro_step_y 2.16

# Corners of the flow, and the folders that make unpacks them to
set flow_corners {slow fast}
set corner_folders {slow LIB_DIR typical TYPICAL_LIB_DIR fast FAST_LIB_DIR}
set partition_views {slow .lib typical _typical.lib fast _fast.lib}

# Cells that repair may not add
# The weakest cells are barred, but hold repair needs the HB delay cells,
# which the same pattern would bar.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* *_SL}
set hold_cell_pattern {^HB[1-4]xp67_ASAP7_75t_[RL]$}
set hold_mend_cell BUFx2_ASAP7_75t_R

# Buffer of an input port that buffer_ports leaves out
set port_input_buffer BUFx3_ASAP7_75t_L
set hold_mend_step 10.0
set hold_mend_slow_step 25.0
set hold_mend_setup_margin 10.0

# Modes timed beside the flow's own once the trees stand
set sdc_extra_modes {shift}
set extra_mode_clocks {shift scan_clk}
set extra_mode_early_inputs {scan_in_*}
set extra_mode_hold_margin 30.0

# Most setup ends that the ECO repairs, its rounds of repair, and the
# worst setup slack that ends them
set eco_setup_ends 100
set eco_repair_rounds 1
set eco_repair_slack 0.0

# Clock layers from M4 up
set min_clock_layer M4

# Fill and antennas
# Each threshold voltage has its own fill, since the rows carry its implant.
set filler_cells {FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*}
set physical_cell_pattern {^(TAPCELL|FILLER|DECAP)}
set antenna_diode ""

# Scan cells
set scan_twin_pattern {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$}
set scan_twin_format {SDFHx%s_ASAP7_75t_%s}
set lockup_latch DLLx1_ASAP7_75t_R
set scan_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 20
set scan_enable_span 120.0
set scan_upper_buffer BUFx12f_ASAP7_75t_R
set scan_out_buffer BUFx2_ASAP7_75t_R

# Buffer that takes the data loads off a clock source
set clock_side_buffer BUFx4_ASAP7_75t_R
