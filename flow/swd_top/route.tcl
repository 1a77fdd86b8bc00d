# Routing of the top, M2 to M7, with repair on the global routes

source [file join [file dirname [info script]] corners.tcl]

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_top_constraints
read_shift_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route
global_route -congestion_report_file $build/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_route

# Detailed route
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -output_drc $build/reports/route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $build/reports/route_antennas.rpt

write_db $build/5_route.odb

# Timing on extracted wires
# The database is written first, since extraction drops the router's patches.
# The kit has one set of extraction rules, so one file serves every scene.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
read_spef $build/5_route.spef
report_stage route
