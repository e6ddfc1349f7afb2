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

# Cells that repair may not add
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* *_SL}

# Scan cells
set scan_twin_pattern {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$}
set scan_twin_format {SDFHx%s_ASAP7_75t_%s}
set lockup_latch DLLx1_ASAP7_75t_R
set scan_buffer BUFx4_ASAP7_75t_R
set scan_out_buffer BUFx2_ASAP7_75t_R
