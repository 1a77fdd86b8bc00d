# SLVT on the cells of the top's paths that still miss after routing

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. common vt_swap.tcl]

read_db $build/5_route.odb
set ::clock_tree_built 1
read_top_constraints
read_shift_constraints
read_spef $build/5_route.spef

swap_to_slvt $swap_setup_margin $swap_hold_guard $swap_cell_share $build/reports/swap_cells.rpt
report_stage swap

write_db $build/5_swap.odb
