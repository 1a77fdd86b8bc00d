# Top layout settings, by stage of the flow

# Floorplan
set site_name asap7sc7p5t
set aspect_ratio 1.6
set edge_margin 20.0
set north_margin 10.0
set tile_channel 10.0
set max_tile_channel 12.0
set sequencer_channel 12.0
set min_south_band 40.0
set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set max_cell_density 0.40
set output_box_width 10.0
set output_box_height 8.0

# Macro origins go on a common multiple of the track pitches (M1, M3, M5 and
# M7 across, M4 and M6 up), so the tiles' and SRAMs' pins sit on the top's
# tracks.
set macro_step_x 0.576
set macro_step_y 0.192

# Pins
set south_pin_layer M5
set south_pin_step 0.192
set west_pin_layer M4
set west_pin_step 0.384
set west_pin_start 4.0
set pin_length 0.4

# Power grid
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set upper_strap_width 1.6
set upper_strap_pitch 12.5
set bump_pitch 50.0
set bump_size 16.0
set source_step 2.0

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
set place_density 0.55
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7*}

# Scan
set tile_chain_count 4
set scan_chain_count 6
set lockup_cell DLLx1_ASAP7_75t_R
set scan_column_width 10.0

# Constraints by mode
set constraint_dir constraints/swd_top

# Timing libraries
set cell_flavours {L R}
set liberty_releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}

# Clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set sram_clock_buffer BUFx4_ASAP7_75t_L
set sram_delay_buffer BUFx2_ASAP7_75t_L
set sram_clock_advance 60.0
set sram_clock_tolerance 25.0
set sram_feed_reach 40.0
set sram_delay_limit 8
set sram_clock_rounds 16

# Repair
set setup_margin 10
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Finish
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# A faster grade changes some of the settings above
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    source $::env(GRADE_SETTINGS)
}
