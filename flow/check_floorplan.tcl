# Placed tile against its floorplan and scan targets: env BUILD, PLATFORM_DIR; CHECK_DB to check another database

set repository [file dirname [file dirname [file normalize [info script]]]]
source $repository/flow/swd_tile/settings.tcl

# Targets of the specification. A grade in release 1.0's outline states the
# share of that core which its own netlist fills.
set spec_utilization 0.56
if {[info exists grade_utilization]} {
    set spec_utilization $grade_utilization
}
set spec_chains 4
set spec_top_layer M6
set spec_supply_layer M6
set spec_lane_layers {M4 M6}

# Ceiling at placement, leaving room for the clock tree and hold buffers to come
if {![info exists max_placed_utilization]} {
    set max_placed_utilization 0.68
}

set database $::env(BUILD)/3_place.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
if {![file exists $database]} {
    error "floorplan check: no database $database"
}
read_db $database

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
set results {}

proc fail {message} {
    lappend ::failures $message
}

proc result {name value} {
    lappend ::results [format "%-28s %s" $name $value]
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc level {layer_name} {
    return [[$::tech findLayer $layer_name] getRoutingLevel]
}

# Utilization
set cell_area 0.0
set outside_core 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        incr outside_core
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set placed_utilization [expr {$cell_area / $core_area}]
result "placed utilization" [format "%.1f %%" [expr {100 * $placed_utilization}]]
if {$placed_utilization > $max_placed_utilization} {
    fail [format "placed utilization %.1f %% is above %.0f %%" [expr {100 * $placed_utilization}] [expr {100 * $max_placed_utilization}]]
}
set netlist_area [odb::dbDoubleProperty_find $block netlist_cell_area]
if {$netlist_area eq "NULL"} {
    fail "the database does not record the netlist's cell area from the floorplan"
} else {
    set sized [expr {[$netlist_area getValue] / [um [um $core_area]]}]
    result "floorplan utilization" [format "%.1f %%" [expr {100 * $sized}]]
    if {abs($sized - $spec_utilization) > 0.01} {
        fail [format "the core holds the netlist at %.1f %%, not %.0f %%" [expr {100 * $sized}] [expr {100 * $spec_utilization}]]
    }
}
if {$target_utilization != $spec_utilization} {
    fail "the flow sizes the core for [expr {100 * $target_utilization}] %"
}

# Keep-outs
result "cells outside the core" $outside_core
result "unplaced cells" $unplaced
if {$outside_core > 0} {
    fail "$outside_core cells lie outside the core"
}
if {$unplaced > 0} {
    fail "$unplaced cells are not placed"
}

set straps {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "no supply net $net_name"
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer in {M5 M6}} {
                lappend straps [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            if {[level $layer] > [level $spec_top_layer]} {
                fail "supply wire of $net_name on $layer"
            }
        }
    }
}
result "M5 and M6 straps" [llength $straps]

# Pins
set die_width [$die xMax]
set die_height [$die yMax]
set lanes [expr {[llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {east_in\[*}]] / 11}]
if {$lanes == 0} {
    error "floorplan check: $database has no east_in lanes, so it is not a window tile"
}
set band [expr {double($die_height) / $lanes}]
set clearance [expr {round($strap_pin_clearance * $dbu)}]
array set pin_y {}
array set pin_layer {}
set lane_pins 0
set south_pins 0

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes $box
        }
    }
    if {[llength $boxes] == 0} {
        fail "port $name has no pin"
        continue
    }

    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach box $boxes {
            if {[[$box getTechLayer] getName] ne $spec_supply_layer} {
                fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
            }
        }
        continue
    }

    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set direction [[$box getTechLayer] getDirection]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == 0} {
        set edge west
    } elseif {[$box xMax] == $die_width} {
        set edge east
    } elseif {[$box yMin] == 0} {
        set edge south
    } else {
        set edge north
    }
    if {[level $layer] > [level $spec_top_layer]} {
        fail "pin $name is on $layer"
    }

    if {[regexp {^(east|west)_(in|out)\[([0-9]+)\]$} $name - side kind bit]} {
        incr lane_pins
        set pin_y($name) $centre_y
        set pin_layer($name) $layer
        if {$edge ne $side} {
            fail "lane pin $name is on the $edge edge"
        }
        if {$layer ni $spec_lane_layers} {
            fail "lane pin $name is on $layer"
        }
        set bits [expr {"$side$kind" in {eastout westin} ? 12 : 11}]
        set lane [expr {$bit / $bits}]
        if {abs($centre_y - ($lane + 0.5) * $band) > $band / 2} {
            fail [format "lane pin %s is at %.3f um, outside the share of lane %d" $name [um $centre_y] $lane]
        }
    } else {
        incr south_pins
        if {$edge ne "south"} {
            fail "pin $name is on the $edge edge"
        }
    }

    foreach strap $straps {
        lassign $strap strap_layer x0 y0 x1 y1
        if {[[$tech findLayer $strap_layer] getDirection] ne $direction} {
            continue
        }
        if {$direction eq "HORIZONTAL"} {
            set apart [expr {max($y0 - [$box yMax], [$box yMin] - $y1)}]
        } else {
            set apart [expr {max($x0 - [$box xMax], [$box xMin] - $x1)}]
        }
        if {$apart < $clearance} {
            fail [format "pin %s on %s lies %.3f um from a %s strap" $name $layer [um $apart] $strap_layer]
        }
    }
}
result "lane pins" $lane_pins
result "south pins" $south_pins

# South pin order, west to east
proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
set spec_south_order [concat [bus_bits scan_in 4] scan_en test_mode [bus_bits cfg_tile_id 3] cfg_boundary_east \
    cfg_boundary_north [bus_bits corr_data 96] [bus_bits seq_cmd 3] seq_en clk rst_n seq_settled seq_peeled seq_fault \
    round_load [bus_bits round_data 128] [bus_bits scan_out 4]]
set south_order {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [regexp {^(east|west)_} [$bterm getName]]} {
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lappend south_order [list [$bterm getName] [expr {[$box xMin] + [$box xMax]}]]
}
set south_order [lmap entry [lsort -integer -index 1 $south_order] {lindex $entry 0}]
if {$south_order ne $spec_south_order} {
    set index 0
    foreach have $south_order want $spec_south_order {
        if {$have ne $want} {
            break
        }
        incr index
    }
    fail "south pin $index from the west is [lindex $south_order $index], not [lindex $spec_south_order $index]"
}
result "south pin order" [expr {$south_order eq $spec_south_order ? "as specified" : "changed"}]

# Facing lanes: what one tile sends east arrives at the same height on the next tile's west edge
set mismatched 0
foreach {out in} {east_out west_in east_in west_out} {
    foreach name [array names pin_y "$out\\\[*"] {
        set partner [string map [list $out $in] $name]
        if {![info exists pin_y($partner)] || $pin_y($partner) != $pin_y($name) || $pin_layer($partner) ne $pin_layer($name)} {
            incr mismatched
            if {$mismatched <= 5} {
                fail "$name and $partner are not at the same height and layer"
            }
        }
    }
}
result "unmatched lane pins" $mismatched

# Root clock gate
# seq_en reaches the root gate's enable through its port buffer and nothing else.
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
set enable_loads [net_loads [[$block findBTerm seq_en] getNet]]
set enable_path {}
if {[llength $enable_loads] == 1 && [string match BUF* [[[[lindex $enable_loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $enable_loads 0] getInst]
    lappend enable_path [[$buffer getMaster] getName]
    set enable_loads [net_loads [[$buffer getFirstOutput] getNet]]
}
foreach iterm $enable_loads {
    lappend enable_path "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
}
result "seq_en path" $enable_path
if {[llength $enable_loads] != 1 || ![string match ICG*/ENA [lindex $enable_path end]]} {
    fail "seq_en does not go straight to the root clock gate"
}

# Macros
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
        if {[$inst getOrient] ne "R0"} {
            fail "macro [$inst getName] is [$inst getOrient], not R0"
        }
    }
}
result "macros" $macros

# Scan chains
# A chain is followed from its scan_in port through buffers and inverter pairs
# to exactly one SI pin, on from that flop's QN, and so on to its scan_out port.
proc through_buffers {net} {
    set ends {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend ends [list port [$bterm getName] 0]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set inverting [regexp {^(INV|CKINV)} $master]
            set output [[$inst getFirstOutput] getNet]
            if {$output ne "NULL"} {
                foreach end [through_buffers $output] {
                    lassign $end kind object parity
                    lappend ends [list $kind $object [expr {$parity ^ $inverting}]]
                }
            }
        } else {
            lappend ends [list pin $iterm 0]
        }
    }
    return $ends
}

set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        continue
    } elseif {[string match SDFH* $master]} {
        incr scan_flops
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        fail "flop [$inst getName] ($master) is not a scan flop"
    }
}

array set on_chain {}
set lengths {}
for {set k 0} {$k < $spec_chains} {incr k} {
    set in_port [$block findBTerm "scan_in\[$k\]"]
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
        fail "chain $k has no scan_in port"
        lappend lengths 0
        continue
    }
    set net [$in_port getNet]
    set length 0
    while 1 {
        set next {}
        set out_port 0
        foreach end [through_buffers $net] {
            lassign $end kind object parity
            if {$kind eq "port" && $object eq "scan_out\[$k\]"} {
                set out_port 1
            } elseif {$kind eq "pin" && [[$object getMTerm] getName] eq "SI"} {
                lappend next [$object getInst]
            }
        }
        if {$out_port && [llength $next] == 0} {
            break
        }
        if {[llength $next] != 1 || $out_port} {
            fail "chain $k forks or breaks after $length flops"
            break
        }
        set flop [lindex $next 0]
        if {[info exists on_chain([$flop getName])]} {
            fail "flop [$flop getName] is on two chains or twice on chain $k"
            break
        }
        set on_chain([$flop getName]) $k
        incr length
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            fail "chain $k ends at [$flop getName], whose QN is open"
            break
        }
    }
    lappend lengths $length
}
result "scan flops" $scan_flops
result "chain lengths" $lengths
if {$scan_chain_count != $spec_chains} {
    fail "the flow stitches $scan_chain_count chains, not $spec_chains"
}
if {[array size on_chain] != $scan_flops} {
    fail "[expr {$scan_flops - [array size on_chain]}] scan flops are on no chain"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "chain lengths $lengths differ by more than one flop"
}

# Scan enable reaches every SE pin without inversion
set enabled 0
foreach end [through_buffers [[$block findBTerm scan_en] getNet]] {
    lassign $end kind object parity
    if {$kind eq "pin" && [[$object getMTerm] getName] eq "SE" && [string match SDFH* [[[$object getInst] getMaster] getName]]} {
        if {$parity} {
            fail "scan_en reaches [[$object getInst] getName] inverted"
        }
        incr enabled
    }
}
result "SE pins on scan_en" $enabled
if {$enabled != $scan_flops} {
    fail "scan_en reaches $enabled of $scan_flops scan flops"
}

# Spare cells: off the chains, every input on a tie cell
if {[info exists spare_masters]} {
    set spares 0
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} {
            continue
        }
        incr spares
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match spare_*_tie [[$iterm getNet] getName]])} {
                fail "spare cell [$inst getName] has input [[$iterm getMTerm] getName] off its tie net"
            }
        }
    }
    set planned [expr {$spare_columns * $spare_rows * ([llength $spare_masters] + 1)}]
    result "spare cells" $spares
    if {$spares != $planned} {
        fail "$spares spare cells, not the $planned planned"
    }
}

# Routing layers
set top_level [level $spec_top_layer]
foreach range [list $signal_layers $clock_layers] {
    if {[level [lindex [split $range -] 1]] > $top_level} {
        fail "the flow routes on $range, above $spec_top_layer"
    }
}
result "routing layers" "$signal_layers (clock $clock_layers)"
if {[$block getMaxRoutingLayer] > $top_level} {
    fail "the database allows routing up to level [$block getMaxRoutingLayer]"
}
set high_wires 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            if {[$decoder getLayer] ne "NULL" && [[$decoder getLayer] getRoutingLevel] > $top_level} {
                incr high_wires
                break
            }
        }
    }
}
result "nets routed above $spec_top_layer" $high_wires
if {$high_wires > 0} {
    fail "$high_wires nets have wires above $spec_top_layer"
}

# Verdict
file mkdir $::env(BUILD)/reports
set report [open $::env(BUILD)/reports/check_floorplan.rpt w]
puts $report "database $database"
foreach line $results {
    puts $report $line
}
foreach message $failures {
    puts $report "FAIL $message"
}
close $report
foreach line $results {
    puts $line
}
if {[llength $failures] > 0} {
    foreach message $failures {
        puts "FAIL $message"
    }
    error "floorplan check failed: [llength $failures] problems in $database"
}
puts "floorplan check passed: $database"
