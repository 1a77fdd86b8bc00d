# Setup of a routed level at the grade's period, by class of path, at the slow corner

source [file join [file dirname [info script]] .. common level_session.tcl]

set design $::env(DESIGN)
set out $::env(OUT)
set_thread_count $::env(THREADS)
file mkdir $out

set tile_views {}
if {[info exists ::env(TILE_VIEWS)]} {
    set tile_views $::env(TILE_VIEWS)
}
read_level $design $::env(DATABASE) slow $tile_views
read_sdc [readable $::env(SDC_FILE)]

# Classes by start and end point, first match wins
set classes(swd_tile) {
    {^clk|^seq_en|^rst_n|^seq_cmd|^round_load|^cfg_}  {.*}                 "sequencer inputs"
    {^round_data}                                  {.*}                     "round data input"
    {^(east|west)_in}                              {.*}                     "lane input ports"
    {.*}                                           {^(east|west)_out}       "lane output ports"
    {.*}                                           {^(seq_|corr_data)}      "result output ports"
    {(east|west)_lane}                             {u_node}                 "node cones from the lane registers"
    {u_node}                                       {u_node}                 "node cones inside the tile"
    {u_node}                                       {u_ctrl}                 "node to control"
    {u_ctrl}                                       {.*}                     "control to nodes"
    {.*}                                           {.*}                     "other"
}
set classes(swd_top) {
    {u_reset_sync|reset_sync|u_core_reset}         {.*}                     "reset tree"
    {core_rst_n|fabric_rst_n|test_rst_n}           {.*}                     "reset inputs"
    {u_sram|fakeram}                               {.*}                     "SRAM reads"
    {.*}                                           {u_sram|fakeram}         "SRAM writes and address"
    {u_tile_[0-7]}                                 {u_sequencer}            "commit and flags from the tile row"
    {u_sequencer}                                  {u_tile_[0-7]/seq_en}    "seq_en to the root gates"
    {.*}                                           {u_tile_[0-7]}           "into the tiles"
    {u_tile_[0-7]}                                 {.*}                     "out of the tiles"
    {^(cl_|pf_)}                                   {.*}                     "link inputs"
    {.*}                                           {^(cl_|pf_)}             "link outputs"
    {^ahb_}                                        {.*}                     "AHB inputs"
    {.*}                                           {^ahb_}                  "AHB outputs"
    {.*}                                           {.*}                     "other"
}

proc class_of {start end} {
    foreach {from to name} $::classes($::design) {
        if {[regexp $from $start] && [regexp $to $end]} {
            return $name
        }
    }
}

# Worst path to every failing endpoint
set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
set endpoints [open $out/${design}_endpoints.txt w]
array set count {}
array set worst {}
set cells {}
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [expr {[get_property $path slack]}]
    set class [class_of $start $end]
    puts $endpoints [format "%9.1f  %-36s %s -> %s" $slack $class $start $end]
    incr count($class)
    if {![info exists worst($class)] || $slack < $worst($class)} {
        set worst($class) $slack
    }
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        dict set cells [get_full_name [get_property $pin instance]] 1
    }
}
close $endpoints

# Every cell with an output pin below zero, by flavour
set flavours [dict create L 0 R 0 SL 0]
set below 0
set logic 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master - flavour] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    incr logic
    set negative 0
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < 0} {
            set negative 1
            break
        }
    }
    if {!$negative} {
        continue
    }
    incr below
    dict incr flavours $flavour
}

set summary [open $out/${design}_summary.txt w]
puts $summary [format "%s at %s, slow corner" $design [file tail $::env(SDC_FILE)]]
puts $summary [format "worst setup %.1f ps, total %.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts $summary [format "%-40s %9s %10s" class endpoints "worst (ps)"]
foreach class [lsort [array names count]] {
    puts $summary [format "%-40s %9d %10.1f" $class $count($class) $worst($class)]
}
puts $summary [format "failing endpoints %d, cells on their worst paths %d" [llength $paths] [dict size $cells]]
puts $summary [format "logic cells with an output below zero %d (L %d, R %d, SL %d) of %d" $below \
    [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] $logic]
close $summary

report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -format full_clock > $out/${design}_paths.rpt
