# Floorplan of the window tile

source [file join [file dirname [info script]] setup.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cell_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_verilog $build/synth.v
link_design swd_tile
read_tile_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Window depth from the lane ports
set lane_bits 0
foreach bterm [$block getBTerms] {
    if {[string match {east_in\[*\]} [$bterm getName]]} {
        incr lane_bits
    }
}
set lanes [expr {$lane_bits / 11}]
set depth [expr {$lanes / 16}]
if {[info exists ::env(WINDOW_DEPTH)] && $depth != $::env(WINDOW_DEPTH)} {
    error "netlist has window depth $depth, WINDOW_DEPTH is $::env(WINDOW_DEPTH)"
}

# Cell area of the netlist
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set cell_area [expr {$cell_area / $dbu / $dbu}]

# Site grid
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin_x [expr {$core_margin_sites * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]

# Outline, in sites and rows of the core (settings)
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

proc track_origin_step {layer_name axis} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set origin [lindex $lines 0]
    set step [expr {[lindex $lines 1] - $origin}]
    return [list [expr {double($origin) / $dbu}] [expr {double($step) / $dbu}]]
}

proc snap_to_track {layer_name axis value} {
    lassign [track_origin_step $layer_name $axis] origin step
    return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc layer_width {layer_name} {
    return [expr {double([[[[ord::get_db] getTech] findLayer $layer_name] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Lane bands
# Lane l = y*D + slot owns one band of the height, and its pins sit at the
# band's centre on both edges, so the neighbour's pins face them across the
# channel. Band edges carry the M6 straps.
set band [expr {$die_height / $lanes}]
lassign [track_origin_step $eastward_layer y] - eastward_step
lassign [track_origin_step $westward_layer y] - westward_step
set eastward_pitch [expr {2 * $eastward_step}]
set westward_pitch [expr {2 * $westward_step}]
set lane_half_span [expr {max(6 * $eastward_pitch, 5 * $westward_pitch + $westward_step)}]
if {$lane_half_span + $m6_strap_width / 2 + $strap_pin_clearance > $band / 2} {
    error "lane band of $band um is too narrow for its pins"
}

# M5 strap columns
# Pairs of VDD and VSS straps are centred in the core and kept clear of the
# east and west edges, where the lane pins need room to turn in.
set pair_width [expr {2 * $m5_strap_width + $m5_strap_spacing}]
set m5_pairs [expr {int(($core_width - 2 * $m5_edge_clearance - $pair_width) / $m5_strap_pitch) + 1}]
set m5_offset [snap_to_track M5 x [expr {$margin_x + ($core_width - ($m5_pairs - 1) * $m5_strap_pitch - $pair_width) / 2}]]
set m5_offset [expr {$m5_offset - $margin_x}]

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Power grid
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_offset -number_of_straps [expr {2 * $m5_pairs}] -starts_with POWER

# One M6 strap on every inner band edge, VDD and VSS in turn
set first_edge [expr {$band - $margin_y - $m6_strap_width / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -nets VDD -snap_to_grid \
    -pitch [expr {2 * $band}] -offset $first_edge -number_of_straps [expr {$lanes / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -nets VSS -snap_to_grid \
    -pitch [expr {2 * $band}] -offset [expr {$first_edge + $band}] -number_of_straps [expr {$lanes / 2 - 1}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# Lane pins
foreach edge {west east} {
    set x [expr {$edge eq "west" ? $pin_length / 2 : $die_width - $pin_length / 2}]
    set eastward_port [expr {$edge eq "west" ? "west_in" : "east_out"}]
    set westward_port [expr {$edge eq "west" ? "west_out" : "east_in"}]
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set centre [expr {($lane + 0.5) * $band}]
        set eastward_centre [snap_to_track $eastward_layer y $centre]
        set westward_centre [snap_to_track $westward_layer y $centre]
        for {set bit 0} {$bit < 12} {incr bit} {
            set y [expr {$eastward_centre + ($bit - 6) * $eastward_pitch}]
            place_pin -pin_name "${eastward_port}\[[expr {12 * $lane + $bit}]\]" -layer $eastward_layer \
                -location [list $x $y] -pin_size [list $pin_length [layer_width $eastward_layer]]
        }
        for {set bit 0} {$bit < 11} {incr bit} {
            set y [expr {$westward_centre + ($bit - 5) * $westward_pitch}]
            place_pin -pin_name "${westward_port}\[[expr {11 * $lane + $bit}]\]" -layer $westward_layer \
                -location [list $x $y] -pin_size [list $pin_length [layer_width $westward_layer]]
        }
    }
}

# Strap keep-outs for the south pins, widened by half a pin and one track for snapping
set strap_keepouts {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                set widen [expr {$strap_pin_clearance + 0.012 + 0.048}]
                lappend strap_keepouts [list [expr {double([$box xMin]) / $dbu - $widen}] [expr {double([$box xMax]) / $dbu + $widen}]]
            }
        }
    }
}

# South pins
# The clock, reset and sequencer ports sit at the centre beside the root clock
# gate. West of them, from the west corner: scan_in, scan_en, test_mode,
# cfg_tile_id, cfg_boundary_east, cfg_boundary_north and corr_data; east of
# them: round_load, round_data and, at the east corner, scan_out, so that a
# chain steps straight on into the next tile. Buses run in bit order from west
# to east, and neighbouring pins alternate between M5 and M3.
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
set centre_pins [concat [bus seq_cmd 3] seq_en clk rst_n seq_settled seq_peeled seq_fault]
set west_pins [concat [bus scan_in 4] scan_en test_mode [bus cfg_tile_id 3] cfg_boundary_east cfg_boundary_north [bus corr_data 96]]
set east_pins [concat round_load [bus round_data 128] [bus scan_out 4]]

proc clear_of_straps {x direction} {
    set moved 1
    while {$moved} {
        set moved 0
        foreach keepout $::strap_keepouts {
            lassign $keepout left right
            if {$x > $left && $x < $right} {
                set x [expr {$direction > 0 ? $right : $left}]
                set moved 1
            }
        }
    }
    return $x
}

proc south_positions {count start direction step} {
    set positions {}
    set x $start
    for {set index 0} {$index < $count} {incr index} {
        set x [clear_of_straps $x $direction]
        lappend positions $x
        set x [expr {$x + $direction * $step}]
    }
    return $positions
}

# Widest step at which both sides fit between the corners
set centre_x [expr {$die_width / 2}]
set pin_step 0.288
while 1 {
    set centre_start [expr {$centre_x - ([llength $centre_pins] - 1) / 2 * $pin_step}]
    set centre_positions [south_positions [llength $centre_pins] $centre_start 1 $pin_step]
    set east_positions [south_positions [llength $east_pins] [expr {[lindex $centre_positions end] + 2 * $pin_step}] 1 $pin_step]
    set west_positions [south_positions [llength $west_pins] [expr {$centre_start - 2 * $pin_step}] -1 $pin_step]
    if {[lindex $east_positions end] < $die_width - $margin_x && [lindex $west_positions end] > $margin_x} {
        break
    }
    set pin_step [expr {$pin_step * 0.98}]
}

proc place_south_pins {pins positions layers} {
    set index 0
    foreach pin $pins x $positions {
        set layer [lindex $layers [expr {[incr index] % [llength $layers]}]]
        place_pin -pin_name $pin -layer $layer -location [list [snap_to_track $layer x $x] [expr {$::pin_length / 2}]] \
            -pin_size [list [layer_width $layer] $::pin_length]
    }
}

place_south_pins $centre_pins $centre_positions {M5}
place_south_pins $east_pins $east_positions $south_layers
place_south_pins [lreverse $west_pins] $west_positions $south_layers

# Root clock gate
# The gate that seq_en enables is fixed beside the clock pin, so that its clock
# arrives early and seq_en has no wire across the tile.
set clk_net [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm seq_en] getNet]
set root_gate {}
foreach iterm [$enable_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "ENA"} {
        set root_gate [$iterm getInst]
    }
}
if {$root_gate eq "" || [[[$root_gate findITerm CLK] getNet] getName] ne [$clk_net getName]} {
    error "no clock gate with seq_en on its enable and clk on its clock"
}
set gate_width [[$root_gate getMaster] getWidth]
set gate_y [expr {round($margin_y * $dbu)}]
set clk_x [expr {double([[[$block findBTerm clk] getBBox] xCenter]) / $dbu}]
set gate_x [expr {round(($margin_x + round(($clk_x - $margin_x) / $site_width) * $site_width) * $dbu)}]
set blocked 1
while {$blocked} {
    set blocked 0
    foreach inst [$block getInsts] {
        if {$inst ne $root_gate && [$inst isPlaced]} {
            set box [$inst getBBox]
            if {[$box yMin] == $gate_y && [$box xMax] > $gate_x && [$box xMin] < $gate_x + $gate_width} {
                set gate_x [$box xMax]
                set blocked 1
            }
        }
    }
}
foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $gate_y} {
        $root_gate setOrient [$row getOrient]
    }
}
$root_gate setLocation $gate_x $gate_y
$root_gate setPlacementStatus FIRM

# Report
set report [open $build/reports/floorplan.rpt w]
puts $report [format "window depth        %d (%d lanes a side)" $depth $lanes]
puts $report [format "netlist cell area   %.1f um2" $cell_area]
puts $report [format "die                 %.3f x %.3f um" $die_width $die_height]
puts $report [format "core                %.3f x %.3f um (%d rows of %d sites)" $core_width $core_height $core_rows $core_sites]
puts $report [format "utilization         %.1f %% of the core" [expr {100 * $cell_area / ($core_width * $core_height)}]]
puts $report [format "lane band           %.3f um" $band]
puts $report [format "M5 strap pairs      %d at %.3f um from x = %.3f um" $m5_pairs $m5_strap_pitch [expr {$margin_x + $m5_offset}]]
puts $report [format "south pin step      %.3f um" $pin_step]
puts $report [format "root clock gate     %s at (%.3f, %.3f)" [$root_gate getName] [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]]
close $report
report_design_area

# The floorplan check compares the core with the area it was sized from.
odb::dbDoubleProperty_create $block netlist_cell_area $cell_area

write_db $build/1_floorplan.odb
