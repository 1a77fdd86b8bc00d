# Clock tree of the window tile, then setup and hold repair on it

source [file join [file dirname [info script]] corners.tcl]

read_db $build/3_place.odb
read_tile_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Tree
# The root clock gate stands beside the clk pin and drives every register, so
# the whole tree hangs below it.
set cts_args {}
if {[info exists ::env(CTS_ARGS)]} {
    set cts_args $::env(CTS_ARGS)
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$cts_args
global_connect

# Port budgets follow the tree
set ::clock_tree_built 1
read_tile_constraints
estimate_parasitics -placement

# Repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold

detailed_placement
optimize_mirroring
global_connect
check_placement

estimate_parasitics -placement
report_stage cts

write_db $build/4_cts.odb
