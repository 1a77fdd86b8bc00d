# Top placement: timing-driven global placement around the fixed tiles and SRAMs, repair, legal rows

source [file join [file dirname [info script]] setup.tcl]

read_db $build/2_scan.odb
read_top_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density

# Slew, load and fanout, including the scan_en tree
estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v

# Timing at the slow corner, ideal clocks
estimate_parasitics -placement
set timing $build/reports/place_timing.rpt
report_worst_slack -max > $timing
report_tns -max >> $timing
report_worst_slack -min >> $timing
report_checks -path_delay max -format slack_only >> $timing
report_checks -path_delay max -group_path_count 20 -format end >> $timing
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} >> $timing

set interfaces [list \
    "cluster input"     -from [get_ports {cl_valid cl_first cl_data*}] \
    "cluster ready"     -to [get_ports cl_ready] \
    "correction output" -to [get_ports {pf_valid pf_first pf_data*}] \
    "correction ready"  -from [get_ports pf_ready] \
    "AHB inputs"        -from [get_ports -filter "direction == input" ahb_*] \
    "AHB outputs"       -to [get_ports -filter "direction == output" ahb_*] \
    "SRAM read data"    -from [get_pins *u_macro/clk] \
    "SRAM inputs"       -to [get_pins {*u_macro/ce_in *u_macro/we_in *u_macro/addr_in* *u_macro/wd_in*}]]
if {$tile_timed} {
    lappend interfaces \
        "tile commands"     -to [get_pins {u_tile_*/seq_* u_tile_*/rst_n u_tile_*/cfg_*}] \
        "tile round data"   -to [get_pins {u_tile_*/round_*}] \
        "tile flags"        -through [get_pins {u_tile_*/seq_settled u_tile_*/seq_peeled u_tile_*/seq_fault}] \
        "tile corrections"  -through [get_pins u_tile_*/corr_data*] \
        "lanes"             -through [get_pins {u_tile_*/east_out* u_tile_*/west_out*}]
}
foreach {title direction objects} $interfaces {
    set report [open $timing a]
    puts $report "\n# $title"
    close $report
    report_checks -path_delay max $direction $objects -format full_clock >> $timing
}
report_design_area > $build/reports/place_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/place_area.rpt

# Congestion estimate
# The routes are only measured here and are not kept in the saved database.
global_route -verbose -allow_congestion -congestion_report_file $build/reports/place_congestion.rpt
