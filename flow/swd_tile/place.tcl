# Placement of the window tile

source [file join [file dirname [info script]] setup.tcl]
source $repository/flow/common/scan.tcl

read_db $build/2_scan.odb
read_tile_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# First placement for the scan order
# The density stays below the usual 0.70, which packed the two columns into
# clumps and left a bare corridor down the middle of the tile.
set placement_density 0.66
global_placement -density $placement_density

# Scan chains
# The tile has one clock tree, so a chain needs no lockup latch anywhere.
set in_ports {}
set out_ports {}
for {set k 0} {$k < $scan_chain_count} {incr k} {
    lappend in_ports "scan_in\[$k\]"
    lappend out_ports "scan_out\[$k\]"
}
set chains [stitch_scan_chains $in_ports $out_ports]
report_scan_chains $chains $build/reports/scan_chains.rpt

# Spare cells, off the chains
if {[info exists spare_masters]} {
    source $repository/flow/common/spares.tcl
    set core [[ord::get_db_block] getCoreArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set points [spare_grid [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
        [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}] $spare_columns $spare_rows]
    set spares [place_spare_groups spare_ $spare_masters $spare_tie $points]
    set_dont_touch [get_nets spare_*_tie]
    report_spare_groups $spares $build/reports/spare_cells.rpt
}

# Port buffers
# Sign-off wants a buffer between every switching port and the registers
# behind it. They go in ahead of the timing-driven pass, which places them.
# seq_en keeps exactly its one port buffer in front of the root clock gate;
# dont_touch on both of its nets stops later repairs from adding more.
buffer_ports -inputs -outputs
set enable_port [[ord::get_db_block] findBTerm seq_en]
set enable_buffer [[lindex [[$enable_port getNet] getITerms] 0] getInst]
if {![string match BUF* [[$enable_buffer getMaster] getName]]} {
    error "seq_en has no port buffer"
}
set_dont_touch [get_nets -of_objects [get_ports seq_en]]
set_dont_touch [get_nets [[[$enable_buffer getFirstOutput] getNet] getName]]

# Timing-driven placement with the chains in
global_placement -timing_driven -incremental -density $placement_density

# Slew, load and fanout, including the scan_en tree
estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# Reports at the slow corner
estimate_parasitics -placement
set timing $build/reports/place_timing.rpt
report_worst_slack -max > $timing
report_wns -max >> $timing
report_tns -max >> $timing
report_checks -path_delay max -group_path_count 10 -format end >> $timing
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} >> $timing

set interfaces {
    "lane inputs"    -from {east_in* west_in*}
    "lane outputs"   -to   {east_out* west_out*}
    "round data"     -from {round_data* round_load}
    "sequencer"      -from {seq_cmd* rst_n cfg_*}
    "root gate"      -from {seq_en}
    "flags"          -to   {seq_settled seq_peeled seq_fault}
    "correction"     -to   {corr_data*}
}
foreach {title direction ports} $interfaces {
    set report [open $timing a]
    puts $report "\n# $title"
    close $report
    report_checks -path_delay max $direction [get_ports $ports] -format full_clock >> $timing
}
report_design_area > $build/reports/place_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/place_area.rpt

write_verilog $build/3_place.v
write_def $build/3_place.def
write_db $build/3_place.odb

# Congestion estimate
# The routes are only measured here and are not kept in the saved database.
global_route -allow_congestion -verbose -congestion_report_file $build/reports/place_congestion.rpt
