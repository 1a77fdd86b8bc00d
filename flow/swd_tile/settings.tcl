# Tile layout targets, read by the stages and by the floorplan check

set target_utilization 0.56

# Constraints by mode
set constraint_dir constraints/swd_tile

# Floorplan
set site_name asap7sc7p5t
set core_margin_sites 20
set core_margin_rows 4
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Outline
# The top is 1.6:1 with the tiles in one row: 40 um of margins, eight tiles and
# seven 10 um channels across, and the tile plus 166 um of channel, SRAM band
# and south band up. So the die height is 5 W - 97.25 for a die width W, and
# the core area fixes W through a quadratic. The outline was fixed at RTL
# freeze from the synthesised cell area then (3,915.5 um2 at 56%), so that the
# top's floorplan no longer moves with the netlist.
set core_sites 876
set core_rows 547

# Pins
set eastward_layer M4
set westward_layer M6
set south_layers {M5 M3}
set pin_length 0.4

# Power grid
set supply_pin_layer M6
set m6_strap_width 0.288
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.376
set m5_edge_clearance 2.0
set strap_pin_clearance 0.3

# Routing
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6

# Scan
set scan_chain_count 4

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7*}

# Timing libraries
set cell_flavours {L R}
set liberty_releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}

# Clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Repair
set setup_margin 10
set hold_margin 5
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Finish
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# A faster grade changes some of the settings above
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    source $::env(GRADE_SETTINGS)
}
