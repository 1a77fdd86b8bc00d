# Tile layout targets, read by the stages and by the floorplan check

set target_utilization 0.56

# Floorplan
set site_name asap7sc7p5t
set core_margin_sites 20
set core_margin_rows 4
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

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
