# Top placement: scan chains and lockup latches after a first pass, then timing-driven placement, repair and legal rows

source [file join [file dirname [info script]] setup.tcl]
source $repository/flow/common/scan.tcl

read_db $build/2_scan.odb
read_top_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# First placement for the scan order
global_placement -density $place_density

# Core clock root
# The placer pulls the core clock mux towards test_clk and test_mode on the
# west edge, and the tree would then start 200 um from where core_clk enters.
# Both of its cells go beside the core_clk pin instead and stay there.
set clock_pin [[$block findBTerm core_clk] getBBox]
set root_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set root_y [expr {[$clock_pin yMax] + round(1.0 * $dbu)}]
set root_cells {}
foreach inst [$block getInsts] {
    if {[string match u_core_clock_mux.* [$inst getName]]} {
        $inst setLocation $root_x $root_y
        lappend root_cells $inst
    }
}
detailed_placement
foreach inst $root_cells {
    $inst setPlacementStatus FIRM
}

# Clock roots
# A register belongs to the tree of the clock mux output that reaches it
# through the clock gates. Before the tree is built nothing else stands on
# the way.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm CLK] getNet]
    }
}

set tiles {}
for {set j 0} {$j < 8} {incr j} {
    lappend tiles [$block findInst u_tile_$j]
}
set core_root [[[lindex $tiles 0] findITerm clk] getNet]
set fabric_root [[[$block findInst u_fabric_clock_mux.u_select] findITerm Y] getNet]

# Chain order that leaves the west edge through the south half of the flops
# and comes back through the north half, in columns of alternating direction
proc loop_order {flops} {
    set points {}
    foreach flop $flops {
        set box [$flop getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $flop]
    }
    set by_y [lsort -integer -index 1 $points]
    set half [expr {[llength $by_y] / 2}]
    set column_width [expr {round($::scan_column_width * $::dbu)}]
    set order {}
    foreach {part eastward} [list [lrange $by_y 0 [expr {$half - 1}]] 1 [lrange $by_y $half end] 0] {
        set keyed {}
        foreach point $part {
            lassign $point x y flop
            set column [expr {$x / $column_width}]
            lappend keyed [list [expr {$eastward ? $column : -$column}] [expr {$column % 2 ? -$y : $y}] $flop]
        }
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend order [lindex $entry 2]
        }
    }
    return $order
}

# Joins the flops in order from an input port to an output port; the output
# leaves its tie cell.
proc stitch_chain {in_port out_port flops} {
    set in_bterm [$::block findBTerm $in_port]
    set net [$in_bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $in_port]
        $in_bterm connect $net
    }
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [scan_pin_net $flop QN]
    }
    set out_bterm [$::block findBTerm $out_port]
    set old_net [$out_bterm getNet]
    if {$old_net ne "NULL"} {
        $out_bterm disconnect
        remove_dead_drivers $old_net
    }
    $out_bterm connect $net
    return [lmap flop $flops {$flop getName}]
}

# Top scan chains
# The top's flops are split by clock tree, so neither chain changes tree and
# neither needs a lockup latch. A mixed chain would carry a path from
# fabric_clk to core_clk that functional timing sees as a crossing.
set chain_flops($fabric_chain) {}
set chain_flops($core_chain) {}
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL" || [$scan_input getNet] ne "NULL"} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq $core_root} {
        lappend chain_flops($core_chain) $inst
    } elseif {$root eq $fabric_root} {
        lappend chain_flops($fabric_chain) $inst
    } else {
        error "scan flop [$inst getName] is clocked by [$root getName], which is neither the core nor the fabric tree"
    }
}
foreach k [list $fabric_chain $core_chain] {
    set chains($k) [stitch_chain "scan_in\[$k\]" "scan_out\[$k\]" [loop_order $chain_flops($k)]]
}

# Lockup latches between tiles
# Chain k runs from tile j-1 to tile j through a latch that is open while the
# core clock is low, so a tile's first flop always sees data that changed half
# a cycle before its edge, whatever the skew between the two tiles. The latch
# stands in the sequencer channel between the two tiles' scan pins.
set lockup_master [[ord::get_db] findMaster $lockup_cell]
set lockup_latches {}
for {set k 0} {$k < $tile_chain_count} {incr k} {
    for {set j 1} {$j < 8} {incr j} {
        set tile [lindex $tiles $j]
        set load [$tile findITerm "scan_in\[$k\]"]
        set net [$load getNet]
        set source [[lindex $tiles [expr {$j - 1}]] findITerm "scan_out\[$k\]"]
        if {$net eq "NULL" || [$source getNet] ne $net} {
            error "[$tile getName] scan_in\[$k\] is not joined to the scan_out of the tile before it"
        }
        set latch [odb::dbInst_create $block $lockup_master "lockup_chain${k}_tile${j}"]
        [$latch findITerm D] connect $net
        $load disconnect
        set latched [odb::dbNet_create $block "lockup_chain${k}_tile${j}_q"]
        [$latch findITerm Q] connect $latched
        $load connect $latched
        [$latch findITerm CLK] connect $core_root
        lassign [$source getAvgXY] - x_from y_from
        lassign [$load getAvgXY] - x_to y_to
        $latch setLocation [expr {($x_from + $x_to) / 2}] [expr {min($y_from, $y_to) - round(3.0 * $dbu)}]
        $latch setPlacementStatus PLACED
        lappend lockup_latches [$latch getName]
    }
}
global_connect
set_dont_touch [get_cells $lockup_latches]

# Chain report
# A tile chain counts the tile's own chain eight times over, as the tile's
# placement reported it.
set tile_chain_report $tile_views/reports/scan_chains.rpt
set tile_lengths {}
if {[file exists $tile_chain_report]} {
    set channel [open $tile_chain_report]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^(\d+)\s+(\d+)\s} $line - k length]} {
            dict set tile_lengths $k $length
        }
    }
    close $channel
}
set report [open $build/reports/scan_chains.rpt w]
puts $report [format "%-6s %-22s %7s %8s" chain route flops latches]
for {set k 0} {$k < $tile_chain_count} {incr k} {
    set flops [expr {[dict exists $tile_lengths $k] ? 8 * [dict get $tile_lengths $k] : "unknown"}]
    puts $report [format "%-6d %-22s %7s %8d" $k "u_tile_0 .. u_tile_7" $flops 7]
}
foreach {k route} [list $fabric_chain "fabric_clk flops" $core_chain "core_clk flops"] {
    puts $report [format "%-6d %-22s %7d %8d" $k $route [llength $chains($k)] 0]
}
close $report
report_scan_chains [list $chains($fabric_chain) $chains($core_chain)] $build/reports/scan_order.rpt

# Port buffers
# Sign-off wants a buffer between every switching port and the logic behind
# it. They go in ahead of the timing-driven pass, which places them.
buffer_ports -inputs -outputs

# Later repairs keep each buffered port net as one port and its buffer.
# Without this, setup repair after the clock tree moved four of the test access
# controller's reset pins from the buffer's output onto test_rst_n itself.
# Ports under case analysis get no port buffer and stay free for repair, since
# test_mode fans out to the root clock muxes and every tile.
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set net [get_nets -of_objects $port]
    set loads [get_pins -quiet -of_objects $net]
    if {[llength $loads] == 1 && [string match BUF* [get_property [get_cells -of_objects $loads] ref_name]]} {
        set_dont_touch $net
    }
}

# Timing-driven placement with the chains in
global_placement -timing_driven -routability_driven -incremental -density $place_density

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
