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

# Tile chain lengths, as the tile's placement reported them
set tile_chain_report $tile_views/reports/scan_chains.rpt
if {![file exists $tile_chain_report]} {
    error "$tile_chain_report is missing, and the chains are balanced on it"
}
set tile_lengths {}
set channel [open $tile_chain_report]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\d+)\s+(\d+)\s} $line - k length]} {
        dict set tile_lengths $k $length
    }
}
close $channel
if {[dict size $tile_lengths] != $tile_chain_count} {
    error "$tile_chain_report lists [dict size $tile_lengths] chains, $tile_chain_count expected"
}

# Tile chains apart
# The RTL joins chain k of every tile in a row. Each tile chain becomes a
# segment of its own, and the ports and tiles are joined again below.
foreach tile $tiles {
    for {set k 0} {$k < $tile_chain_count} {incr k} {
        foreach pin [list "scan_in\[$k\]" "scan_out\[$k\]"] {
            set iterm [$tile findITerm $pin]
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                $iterm disconnect
            }
        }
    }
}
for {set k 0} {$k < $scan_chain_count} {incr k} {
    set out_bterm [$block findBTerm "scan_out\[$k\]"]
    set old_net [$out_bterm getNet]
    if {$old_net ne "NULL"} {
        $out_bterm disconnect
        remove_dead_drivers $old_net
    }
}
foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# Top flops by clock tree
set fabric_flops {}
set core_flops {}
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL" || [$scan_input getNet] ne "NULL"} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq $core_root} {
        lappend core_flops $inst
    } elseif {$root eq $fabric_root} {
        lappend fabric_flops $inst
    } else {
        error "scan flop [$inst getName] is clocked by [$root getName], which is neither the core nor the fabric tree"
    }
}

# Chain plan
# The 32 tile chains are dealt out in tile order, five to each of the first
# chains and six to the last two, and the top's own flops fill the chains
# with five up to the mean. The fabric_clk flops start chain 0, next to
# their west-edge logic.
set segments {}
foreach tile $tiles {
    for {set k 0} {$k < $tile_chain_count} {incr k} {
        lappend segments [list $tile $k [dict get $tile_lengths $k]]
    }
}
set six_segment_chains [expr {[llength $segments] - 5 * $scan_chain_count}]
set short_chains [expr {$scan_chain_count - $six_segment_chains}]
if {$six_segment_chains < 0 || $short_chains <= 0} {
    error "[llength $segments] tile chains do not deal out five or six to each of $scan_chain_count chains"
}
set next 0
set short_length 0
for {set c 0} {$c < $scan_chain_count} {incr c} {
    set count [expr {$c < $short_chains ? 5 : 6}]
    set chain_segments($c) [lrange $segments $next [expr {$next + $count - 1}]]
    incr next $count
    set chain_tile_length($c) 0
    foreach segment $chain_segments($c) {
        incr chain_tile_length($c) [lindex $segment 2]
    }
    if {$c < $short_chains} {
        incr short_length $chain_tile_length($c)
    }
}
set short_target [expr {double($short_length + [llength $core_flops] + [llength $fabric_flops]) / $short_chains}]

# Core flops in stripes of x, one stripe a short chain
set keyed {}
foreach flop $core_flops {
    set box [$flop getBBox]
    lappend keyed [list [expr {[$box xMin] + [$box xMax]}] $flop]
}
set core_by_x [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
set taken 0
for {set c 0} {$c < $scan_chain_count} {incr c} {
    set chain_fabric($c) [expr {$c == 0 ? $fabric_flops : {}}]
    set chain_core($c) {}
    if {$c >= $short_chains} {
        continue
    }
    if {$c == $short_chains - 1} {
        set count [expr {[llength $core_by_x] - $taken}]
    } else {
        set count [expr {round(($c + 1) * $short_target) - round($c * $short_target) \
            - $chain_tile_length($c) - [llength $chain_fabric($c)]}]
    }
    if {$count < 0} {
        error "chain $c is longer than the mean without the top's flops"
    }
    set chain_core($c) [lrange $core_by_x $taken [expr {$taken + $count - 1}]]
    incr taken $count
}

# Chain elements
# Each element is its input pin, its output pin and the tree that clocks it.
# A lockup latch, open while its launching clock is low, goes in wherever the
# tree changes, so the next flop sees data that changed half a cycle before
# its edge, whatever the skew between the trees.
set lockup_master [[ord::get_db] findMaster $lockup_cell]
set lockup_latches {}

proc element_pins {element} {
    lassign $element kind inst k
    if {$kind eq "tile"} {
        return [list [$inst findITerm "scan_in\[$k\]"] [$inst findITerm "scan_out\[$k\]"]]
    }
    return [list [$inst findITerm SI] [$inst findITerm QN]]
}

proc stitch_elements {chain in_port out_port elements} {
    set in_bterm [$::block findBTerm $in_port]
    set net [$in_bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $in_port]
        $in_bterm connect $net
    }
    set tree ""
    set last_output ""
    set latches 0
    foreach element $elements {
        lassign [element_pins $element] input output
        set element_tree [lindex $element 3]
        if {$tree ne "" && $element_tree ne $tree} {
            set name "lockup_chain${chain}_[incr latches]"
            if {$tree eq "fabric"} {
                append name _from_fabric
            }
            set latch [odb::dbInst_create $::block $::lockup_master $name]
            [$latch findITerm D] connect $net
            set net [odb::dbNet_create $::block "${name}_q"]
            [$latch findITerm Q] connect $net
            [$latch findITerm CLK] connect [expr {$tree eq "fabric" ? $::fabric_root : $::core_root}]
            lassign [$last_output getAvgXY] - x_from y_from
            lassign [$input getAvgXY] - x_to y_to
            set y [expr {max([[$::block getCoreArea] yMin], min($y_from, $y_to) - round(3.0 * $::dbu))}]
            $latch setLocation [expr {($x_from + $x_to) / 2}] $y
            $latch setPlacementStatus PLACED
            lappend ::lockup_latches $name
        }
        $input connect $net
        set net [scan_pin_net [$output getInst] [[$output getMTerm] getName]]
        set tree $element_tree
        set last_output $output
    }
    set out_bterm [$::block findBTerm $out_port]
    $out_bterm connect $net
    return $latches
}

# Chains
for {set c 0} {$c < $scan_chain_count} {incr c} {
    set elements {}
    foreach flop [loop_order $chain_fabric($c)] {
        lappend elements [list flop $flop {} fabric]
    }
    foreach flop [loop_order $chain_core($c)] {
        lappend elements [list flop $flop {} core]
    }
    foreach segment $chain_segments($c) {
        lassign $segment tile k
        lappend elements [list tile $tile $k [$tile getName]]
    }
    set chain_latches($c) [stitch_elements $c "scan_in\[$c\]" "scan_out\[$c\]" $elements]
}
global_connect
set_dont_touch [get_cells $lockup_latches]

# Chain report
set report [open $build/reports/scan_chains.rpt w]
puts $report [format "%-6s %-44s %7s %8s" chain route flops latches]
set lengths {}
for {set c 0} {$c < $scan_chain_count} {incr c} {
    set route {}
    if {[llength $chain_fabric($c)] > 0} {
        lappend route "fabric:[llength $chain_fabric($c)]"
    }
    if {[llength $chain_core($c)] > 0} {
        lappend route "core:[llength $chain_core($c)]"
    }
    foreach segment $chain_segments($c) {
        lassign $segment tile k
        lappend route "[string range [$tile getName] 2 end].$k"
    }
    set flops [expr {[llength $chain_fabric($c)] + [llength $chain_core($c)] + $chain_tile_length($c)}]
    lappend lengths $flops
    puts $report [format "%-6d %-44s %7d %8d" $c [join $route " "] $flops $chain_latches($c)]
}
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
set longest [tcl::mathfunc::max {*}$lengths]
puts $report [format "longest %d flops, mean %.1f, %.1f%% over the mean; %d shift cycles a pattern" \
    $longest $mean [expr {100.0 * ($longest / $mean - 1.0)}] $longest]
close $report
if {$longest > 1.05 * $mean} {
    error "longest chain $longest flops is over 5% above the mean $mean"
}

# Spare cells, off the chains, in the rows below the tile row
if {[info exists spare_masters]} {
    source $repository/flow/common/spares.tcl
    set spare_top 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "swd_tile"} {
            set spare_top [expr {double([[$inst getBBox] yMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
        }
    }
    set die [[ord::get_db_block] getDieArea]
    set points [spare_grid 0 0 [expr {double([$die xMax]) / [[ord::get_db_block] getDbUnitsPerMicron]}] \
        $spare_top $spare_columns $spare_rows]
    set spares [place_spare_groups spare_ $spare_masters $spare_tie $points]
    set_dont_touch [get_nets spare_*_tie]
    report_spare_groups $spares $build/reports/spare_cells.rpt
}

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
