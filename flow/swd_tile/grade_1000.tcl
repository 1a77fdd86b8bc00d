# Window tile, 1,000 MHz grade

set constraint_dir constraints/swd_tile_1000

# Release 1.0's outline, which the netlist synthesised at 1,000 ps fills to 58%
set grade_utilization 0.58
set target_utilization 0.58

# SLVT is read at every stage, but only the stage after routing places it, on
# the cells of the paths that still miss. Repair before it keeps to LVT and RVT.
set cell_flavours {L R SL}
lappend dont_use_cells *_ASAP7_75t_SL

# SLVT swap
set swap_setup_margin 5
set swap_hold_guard 20
set swap_cell_share 0.20
