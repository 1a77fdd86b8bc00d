# Functional ECO on the routed top: the patched registers' cones are brought in,
# placed around the held cells, stitched into the scan chains and routed

source [file join [file dirname [info script]] corners.tcl]
set eco_build $build

read_db $::env(ECO_START)
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_CONES)

# Fill comes out for the edit and goes back at the end.
remove_fillers

set released_count [llength [$block getInsts]]

global_route -start_incremental

# Nets of the edit
# A leaf is named by what drives it in the patched netlist: a released pin, a
# port, a constant, or a net of the cones themselves.
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

proc eco_net {reference} {
    set block $::block
    switch -glob -- $reference {
        eco:* {
            set name "eco_[string range $reference 4 end]"
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
            return $net
        }
        @port:* {
            set bterm [$block findBTerm [string range $reference 6 end]]
            if {$bterm eq "NULL"} {
                error "no port for $reference"
            }
            set net [$bterm getNet]

            # Past the input buffer, where the port has one
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
            return $net
        }
        @pin:* {
            set split [string last : $reference]
            set name [string range $reference 5 [expr {$split - 1}]]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "no released cell for $reference"
            }
            set net [[$inst findITerm [string range $reference [expr {$split + 1}] end]] getNet]
            if {$net eq "NULL"} {
                error "released pin $reference has no net"
            }
            return $net
        }
        @clock:* {
            set inst [$block findInst [string range $reference 7 end]]
            return [[$inst findITerm CLK] getNet]
        }
        @const0 {
            return [eco_tie TIELOx1_ASAP7_75t_R L]
        }
        @const1 {
            return [eco_tie TIEHIx1_ASAP7_75t_R H]
        }
    }
    error "unknown reference $reference"
}

proc eco_tie {master_name pin} {
    set name eco_tie_[string tolower $pin]
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        set tie [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
        [$tie findITerm $pin] connect $net
        lappend ::new_cells $tie
    }
    return $net
}

# New cells
set new_cells {}
set new_flops {}
foreach entry $eco_flops {
    lassign $entry name master_name connections

    # Scan twins as the released flops have, except first synchroniser stages,
    # which stay off the chains like every released one.
    if {[string match *.first_stage* $name]} {
        set master [$db findMaster $master_name]
    } else {
        regsub {^DFFHQNx([0-9]+)_} $master_name {SDFHx\1_} scan_name
        set master [$db findMaster $scan_name]
        lappend new_flops $name
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin reference} $connections {
        set net [eco_net $reference]
        [$inst findITerm $pin] connect $net
        touch $net
    }

    # Scan enable from a scan flop on the same clock net, else from the port
    set scan_enable [$inst findITerm SE]
    if {$scan_enable ne "NULL"} {
        set net [[$block findBTerm scan_en] getNet]
        foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
            set other [[$iterm getInst] findITerm SE]
            if {$other ne "NULL" && [$other getNet] ne "NULL"} {
                set net [$other getNet]
                break
            }
        }
        $scan_enable connect $net
        touch $net
    }
    lappend new_cells $inst
}

foreach entry $eco_logic {
    lassign $entry name master_name connections
    set inst [odb::dbInst_create $block [$db findMaster $master_name] eco$name]
    foreach {pin reference} $connections {
        set net [eco_net $reference]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend new_cells $inst
}

# Changed endpoints take the new cones
set old_nets {}
foreach entry $eco_endpoints {
    lassign $entry name pin reference
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no released cell $name"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    lappend old_nets [$old getName]
    touch $old
    set net [eco_net $reference]
    $iterm connect $net
    touch $net
}

# Released gates that now drive nothing
set removed {}
proc sweep_dead {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        return
    }
    if {[$net getBTerms] ne "" && [llength [$net getBTerms]] > 0} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set inputs {}
    if {$driver ne ""} {
        set master [$driver getMaster]
        if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DLL|DHL|TAP)} [$master getName]]} {
            return
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                return
            }
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [[$iterm getNet] getName]
            }
        }
        lappend ::removed [$driver getName]
        odb::dbInst_destroy $driver
    }
    dict unset ::touched [$net getName]
    odb::dbNet_destroy $net
    foreach input $inputs {
        touch [$::block findNet $input]
        sweep_dead $input
    }
}
foreach net $old_nets {
    sweep_dead $net
}

# The crossings that the patch adds exist from here on.
set ::clock_tree_built 1
read_top_constraints
read_shift_constraints

# Regions
# A new cell joins the released group of the cells it feeds when they all
# share one, so that the fabric side stays in its exclusive region.
set group_of [dict create]
foreach inst $new_cells {
    dict set group_of [$inst getName] ?
}
foreach entry $eco_flops {
    set name [lindex $entry 0]
    if {[string match u_regs.* $name] && ![string match u_regs.u_core.* $name]} {
        dict set group_of $name test_and_registers
    } else {
        dict set group_of $name ""
    }
}
proc group_name {inst} {
    set name [$inst getName]
    if {[dict exists $::group_of $name] && [dict get $::group_of $name] ne "?"} {
        return [dict get $::group_of $name]
    }
    if {[dict exists $::group_of $name]} {
        return ?
    }
    set group [$inst getGroup]
    return [expr {$group eq "NULL" ? "" : [$group getName]}]
}
for {set pass 0} {$pass < 64} {incr pass} {
    set open 0
    foreach inst $new_cells {
        if {[dict get $group_of [$inst getName]] ne "?"} {
            continue
        }
        set groups {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend groups [group_name [$load getInst]]
                }
            }
        }
        set groups [lsort -unique $groups]
        if {"?" in $groups} {
            set open 1
        } elseif {[llength $groups] == 1} {
            dict set group_of [$inst getName] [lindex $groups 0]
        } else {
            dict set group_of [$inst getName] ""
        }
    }
    if {!$open} {
        break
    }
}
foreach inst $new_cells {
    set name [dict get $group_of [$inst getName]]
    if {$name eq "?"} {
        set name ""
    }
    if {$name ne ""} {
        set group [$block findGroup $name]
        $group addInst $inst
    }
}

# Places
# Each new cell starts at the mean of the placed pins it connects to, and the
# detailed placer then moves only the new cells, the released ones locked.
proc pin_point {iterm} {
    set inst [$iterm getInst]
    if {![$inst isPlaced]} {
        return {}
    }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
for {set pass 0} {$pass < 16} {incr pass} {
    set unplaced 0
    foreach inst $new_cells {
        if {[$inst isPlaced]} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            if {[llength [$net getITerms]] > 40} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} {
                    continue
                }
                set point [pin_point $other]
                if {$point ne ""} {
                    lappend xs [lindex $point 0]
                    lappend ys [lindex $point 1]
                }
            }
        }
        if {[llength $xs] == 0} {
            incr unplaced
            continue
        }
        $inst setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
        $inst setPlacementStatus PLACED
    }
    if {$unplaced == 0} {
        break
    }
}
foreach inst $new_cells {
    if {![$inst isPlaced]} {
        error "no place found for [$inst getName]"
    }
}

proc place_new_cells {cells} {
    set free [dict create]
    foreach inst $cells {
        dict set free [$inst getName] 1
    }
    set kept {}
    foreach inst [$::block getInsts] {
        set status [$inst getPlacementStatus]
        if {![dict exists $free [$inst getName]] && $status ne "NONE"} {
            lappend kept $inst $status
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach {inst status} $kept {
        $inst setPlacementStatus $status
    }
    check_placement -verbose
}
place_new_cells $new_cells

# Scan
# Each new scan flop goes into a chain just ahead of the nearest released scan
# flop of its own clock tree whose chain source is on that tree too, so that no
# new lockup latch is needed.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[string match *clock_mux.clk_out [$net getName]]} {
            return [$net getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [$net getName]
        }
        if {[string match *clock_mux.* [$driver getName]]} {
            return [$driver getName]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        set net [$input getNet]
    }
    error "clock of [$inst getName] not traced"
}

# Scan flop that feeds a scan input, through any hold buffers on the way
proc scan_source {inst} {
    set net [[$inst findITerm SI] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            return $driver
        }
        if {![regexp {^(BUF|HB)} $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set stitched {}
foreach name $new_flops {
    set flop [$block findInst $name]
    set root [clock_root $flop]
    set box [$flop getBBox]
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_flops [$inst getName]] >= 0} {
            continue
        }
        set other [$inst getBBox]
        set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
        if {$best ne "" && $distance >= $best_distance} {
            continue
        }
        set source [scan_source $inst]
        if {$source eq "" || [lsearch -exact $new_flops [$source getName]] >= 0} {
            continue
        }
        if {[clock_root $inst] ne $root || [clock_root $source] ne $root} {
            continue
        }
        set best $inst
        set best_distance $distance
    }
    if {$best eq ""} {
        error "no chain position for $name"
    }

    # The new flop takes the scan input of the one it goes before.
    set chain_net [[$best findITerm SI] getNet]
    [$best findITerm SI] disconnect
    [$flop findITerm SI] connect $chain_net
    set out_net [[$flop findITerm QN] getNet]
    [$best findITerm SI] connect $out_net
    touch $chain_net
    touch $out_net
    lappend stitched [list $name [[scan_source $flop] getName] [$best getName]]
}

# Chain report
# The released chain report gets the new flops in the segment of the chain and
# clock tree that each joined, and the balance line is taken again.
# Next scan element on a net, looking through buffers: the scan output port,
# a tile's scan input, or the output net of the next scan flop or lockup latch
proc scan_next {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
        set buffered {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] - index]} {
                    return [list port $index]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                set master [[$inst getMaster] getName]
                if {[regexp {^scan_in\[(\d+)\]$} $pin - index] && [string match swd_tile* $master]} {
                    regexp {u_tile_(\d+)} [$inst getName] - tile
                    return [list tile "tile_$tile.$index"]
                }
                if {$pin eq "SI"} {
                    return [list net [[$inst findITerm QN] getNet]]
                }
                if {[string match DLL* $master] && $pin eq "D"} {
                    return [list net [[$inst findITerm Q] getNet]]
                }
                if {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
                    lappend buffered [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $buffered
    }
    return {}
}

proc chain_end {flop} {
    set net [[$flop findITerm QN] getNet]
    for {set step 0} {$step < 100000} {incr step} {
        set found [scan_next $net]
        if {$found eq ""} {
            error "scan path from [$flop getName] ends at [$net getName]"
        }
        lassign $found kind value
        if {$kind ne "net"} {
            return $found
        }
        set net $value
    }
    error "scan path from [$flop getName] does not end"
}

set channel [open [file join [file dirname $::env(ECO_START)] reports scan_chains.rpt]]
set chain_lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set chain_rows {}
foreach line [lrange $chain_lines 1 end] {
    if {[regexp {^(\d+)\s+(.*\S)\s+(\d+)\s+(\d+)\s*$} $line - chain route flops latches]} {
        lappend chain_rows [list $chain $route $flops $latches]
    }
}
foreach entry $stitched {
    set flop [$block findInst [lindex $entry 0]]
    lassign [chain_end $flop] kind where
    set domain [expr {[string match *fabric* [clock_root $flop]] ? "fabric" : "core"}]
    set found 0
    set rows {}
    foreach row $chain_rows {
        lassign $row chain route flops latches
        set last [lindex $route end]
        set first_tile [lsearch -inline -glob $route tile_*]
        if {!$found && (($kind eq "port" && $chain == $where) || ($kind eq "tile" && $first_tile eq $where))} {
            set words {}
            set placed 0
            foreach word $route {
                if {[regexp "^$domain:(\\d+)\$" $word - count]} {
                    set word "$domain:[expr {$count + 1}]"
                    set placed 1
                }
                lappend words $word
            }
            if {!$placed} {
                set words [linsert $words 0 "$domain:1"]
            }
            set row [list $chain [join $words " "] [expr {$flops + 1}] $latches]
            set found 1
        }
        lappend rows $row
    }
    if {!$found} {
        error "no chain of the report ends at $where for [lindex $entry 0]"
    }
    set chain_rows $rows
}
set report [open $eco_build/reports/scan_chains.rpt w]
puts $report [format "%-6s %-44s %7s %8s" chain route flops latches]
set lengths {}
foreach row $chain_rows {
    lassign $row chain route flops latches
    puts $report [format "%-6d %-44s %7d %8d" $chain $route $flops $latches]
    lappend lengths $flops
}
set longest [tcl::mathfunc::max {*}$lengths]
set mean_length [mean $lengths]
puts $report [format "longest %d flops, mean %.1f, %.1f%% over the mean; %d shift cycles a pattern" \
    $longest $mean_length [expr {100.0 * ($longest / $mean_length - 1.0)}] $longest]
close $report
if {$longest > 1.05 * $mean_length} {
    error "longest chain $longest flops is over 5% above the mean $mean_length"
}

global_connect

# Hold on the new paths
# While shifting, the new crossing and the new scan hops are ordinary paths on
# test_clk, where the fabric and core trees meet with different insertion
# delays. A delay cell goes in front of each new endpoint below the margin,
# one a round. The tool's own hold repair is not used, because it also pads
# released paths that already meet hold.
set hold_pins {}
foreach entry $eco_flops {
    set inst [$block findInst [lindex $entry 0]]
    foreach pin {D SI} {
        if {[$inst findITerm $pin] ne "NULL"} {
            lappend hold_pins "[lindex $entry 0]/$pin"
        }
    }
}
foreach entry $eco_endpoints {
    lappend hold_pins "[lindex $entry 0]/[lindex $entry 1]"
}
foreach entry $stitched {
    lappend hold_pins "[lindex $entry 2]/SI"
}

set hold_delay_cell HB4xp67_ASAP7_75t_R
unset_dont_use [get_lib_cells $hold_delay_cell]
set hold_cells_added {}
for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set short {}
    foreach name $hold_pins {
        set pin [get_pins $name]
        set slack [get_property $pin slack_min]
        if {$slack ne "INF" && $slack < $hold_margin} {
            lappend short $pin
        }
    }
    puts "hold round $round: [llength $short] new endpoints below $hold_margin ps"
    if {[llength $short] == 0} {
        break
    }
    set placed {}
    foreach pin $short {
        set count [llength $hold_cells_added]
        set load [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        set box [$load getBBox]
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell $hold_delay_cell -load_pins $pin \
            -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
            -buffer_name eco_hold_$count -net_name eco_hold_net_$count
        set inst [$block findInst [get_full_name [lindex [get_cells eco_hold_${count}*] 0]]]
        if {[$load getGroup] ne "NULL"} {
            [$load getGroup] addInst $inst
        }
        lappend hold_cells_added [$inst getName]
        lappend placed $inst
    }
    place_new_cells $placed
}
if {$round == 6} {
    error "hold on the new paths not met after six rounds"
}
set_dont_use [get_lib_cells $hold_delay_cell]
foreach name $hold_cells_added {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            touch [$iterm getNet]
        }
    }
}
global_connect

# Routing
# Only the nets whose pins changed lose their wires.
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_stage eco_global_route


set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -output_drc $eco_build/reports/eco_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Antennas, up to three rounds
for {set round 0} {$round < 3} {incr round} {
    if {[check_antennas -report_file $eco_build/reports/eco_antennas_$round.rpt] == 0} {
        break
    }
    repair_antennas
    detailed_route -output_drc $eco_build/reports/eco_route_drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}

# Fill
filler_placement $filler_cells
global_connect

# Checks
check_placement
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $eco_build/reports/final_antennas.rpt
drt::check_drc -output_file $eco_build/reports/final_drc.rpt

# Record of the edit
set report [open $eco_build/reports/eco.rpt w]
puts $report "released cells (without fill) $released_count"
puts $report "cells added   [expr {[llength $new_cells] + [llength $hold_cells_added]}]"
puts $report "cells removed [llength $removed]"
foreach name [lsort $removed] {
    puts $report "    removed $name"
}
puts $report "hold cells added [llength $hold_cells_added]"
foreach name [lsort $hold_cells_added] {
    puts $report "    added $name"
}
puts $report "nets rerouted [dict size $touched]"
foreach entry $stitched {
    puts $report [format "    scan %s after %s, before %s" {*}$entry]
}
close $report

# Hand-off
write_db $eco_build/6_final.odb
write_def $eco_build/final.def
set physical_cells {}
foreach library [$db getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical_cells [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_cells $eco_build/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_build/6_final.spef
read_spef $eco_build/6_final.spef
report_stage final
