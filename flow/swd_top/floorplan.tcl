# Top floorplan: outline, tiles, SRAMs, keep-outs, fences, pins and power grid

source [file join [file dirname [info script]] setup.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cell_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $tile_views/swd_tile.lef
read_verilog $build/synth.v
link_design swd_top
read_top_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc grid_floor {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

proc grid_ceil {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Eight instances of a master, in the order of the index in their names
proc macros_of {master_name pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        if {![regexp $pattern [$inst getName] - index]} {
            error "[$inst getName] does not match $pattern"
        }
        lappend found [list $index $inst]
    }
    set found [lsort -integer -index 0 $found]
    set indices {}
    set insts {}
    foreach entry $found {
        lappend indices [lindex $entry 0]
        lappend insts [lindex $entry 1]
    }
    if {$indices ne {0 1 2 3 4 5 6 7}} {
        error "expected $master_name instances 0 to 7, found indices {$indices}"
    }
    return $insts
}

set tiles [macros_of swd_tile {^u_tile_(\d+)$}]
set srams [macros_of fakeram_256x128 {u_sram_(\d+)}]

# A tile abstract of another window depth would still link by name.
set lane_bits 0
foreach mterm [[[lindex $tiles 0] getMaster] getMTerms] {
    if {[string match {east_in\[*\]} [$mterm getName]]} {
        incr lane_bits
    }
}
if {$lane_bits != 11 * 16 * $::env(WINDOW_DEPTH)} {
    error "the tile abstract has $lane_bits east_in bits, not those of WINDOW_DEPTH $::env(WINDOW_DEPTH)"
}

# Standard-cell area of the netlist
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}

# Outline
# West to east: a margin, eight tiles at the tile pitch, the same margin. The
# pitch is the tile's own width plus the channel, rounded up to the macro grid.
# North to south: a margin, the tile row, the sequencer channel and the SRAM
# band; the south band takes what the aspect ratio leaves.
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

set tile_pitch [grid_ceil [expr {$tile_width + $tile_channel}] $macro_step_x]
set channel [expr {$tile_pitch - $tile_width}]
if {$channel > $max_tile_channel} {
    error [format "channel of %.3f um between tiles is over %.1f um" $channel $max_tile_channel]
}
set row_west [grid_ceil $edge_margin $macro_step_x]
set die_width [grid_ceil [expr {2 * $row_west + 7 * $tile_pitch + $tile_width}] $site_width]
set die_height [expr {round($die_width / $aspect_ratio / $row_height) * $row_height}]
set tile_y [grid_floor [expr {$die_height - $north_margin - $tile_height}] $macro_step_y]
set sram_y [grid_floor [expr {$tile_y - $sequencer_channel - $sram_height}] $macro_step_y]
if {$sram_y < $min_south_band} {
    error [format "south band of %.1f um is under %.1f um: a %.1f um tall tile leaves too little below it at %.1f:1" \
        $sram_y $min_south_band $tile_height $aspect_ratio]
}

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# Tiles
set tile_x {}
for {set j 0} {$j < 8} {incr j} {
    set x [expr {$row_west + $j * $tile_pitch}]
    lappend tile_x $x
    place_macro -macro_name [[lindex $tiles $j] getName] -location [list $x $tile_y] -orientation R0 -exact
}

# SRAMs
# SRAM j stands at the east side of tile j's slice, so its west-edge pins face
# the slice's logic and the tile's south pins above it.
set sram_x {}
for {set j 0} {$j < 8} {incr j} {
    set x [grid_floor [expr {[lindex $tile_x $j] + $tile_width - $sram_width}] $macro_step_x]
    lappend sram_x $x
    place_macro -macro_name [[lindex $srams $j] getName] -location [list $x $sram_y] -orientation R0 -exact
}

# Halos
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat $tiles $srams] {
    odb::dbBox_create $inst $halo $halo $halo $halo
    $inst setPlacementStatus FIRM
}

# Keep-outs
# Rows end a halo below the tile row, so the channels between tiles and the
# north margin take no top cells. The lanes cross the channels straight from
# pin to pin and need no buffer.
set row_limit [expr {round($tile_y * $dbu) - $halo}]
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $row_limit} {
        odb::dbRow_destroy $row
    }
}

# Unit fences
# The fabric side of swd_regs and swd_tap keep to the west end of the south
# band by their pins, and the sequencer to the channel under tiles 3 and 4,
# midway between the eight tiles' flags. The core side of swd_regs takes its
# counter pulses from the centre and is left free. Only registers and clock
# gates keep their module's name, and the rest of each unit follows them.
proc unit_region {name box members} {
    if {[llength $members] == 0} {
        error "region $name has no members"
    }
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType EXCLUSIVE
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] \
        [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    return [llength $members]
}

proc instances_matching {patterns {exceptions {}}} {
    set found {}
    foreach inst [$::block getInsts] {
        set chosen 0
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                set chosen 1
            }
        }
        foreach pattern $exceptions {
            if {[string match $pattern [$inst getName]]} {
                set chosen 0
            }
        }
        if {$chosen} {
            lappend found $inst
        }
    }
    return $found
}

# The west fence ends a halo short of tile 0's packer output fence, since
# fences must not overlap.
set regs_east [expr {[lindex $tile_x 0] + $tile_width / 2 - $output_box_width / 2 - $macro_halo}]
set regs_box [list 0 0 $regs_east $sram_y]
set regs_members [unit_region test_and_registers $regs_box [instances_matching {u_regs.* u_tap.*} {u_regs.u_core.*}]]
set sequencer_box [list [lindex $tile_x 3] [expr {$sram_y + $sram_height}] \
    [expr {[lindex $tile_x 4] + $tile_width}] $tile_y]
set sequencer_members [unit_region sequencer $sequencer_box [instances_matching {u_sequencer.*}]]

# Each tile's sixteen packer output registers sit just above their pf_data
# pins, so the port paths stay short and alike. The database keeps the
# brackets of these flattened names escaped.
foreach inst [instances_matching {u_packer.pf_data*}] {
    if {[regexp {^u_packer\.pf_data\\\[(\d+)\\\]} [$inst getName] - bit]} {
        lappend output_flops([expr {$bit / 16}]) $inst
    }
}
set output_boxes {}
for {set j 0} {$j < 8} {incr j} {
    set centre [expr {[lindex $tile_x $j] + $tile_width / 2}]
    set box [list [expr {$centre - $output_box_width / 2}] 0 [expr {$centre + $output_box_width / 2}] $output_box_height]
    lappend output_boxes [list {*}$box [unit_region packer_output_$j $box $output_flops($j)]]
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# South edge, west to east, all on M5 at one pitch:
#   pf_data[16j+15:16j] centred under tile j, bit 16j westmost (j = 0..3),
#   cl_valid, cl_first, cl_ready,
#   cl_data[0] .. cl_data[127], the low half-beat for SRAMs 0, 2, 4 and 6,
#   core_rst_n, core_clk at the centre of the edge, one free track each side,
#   cl_data[128] .. cl_data[255], the high half-beat for SRAMs 1, 3, 5 and 7,
#   pf_valid, pf_first, pf_ready,
#   pf_data[16j+15:16j] centred under tile j (j = 4..7).
# West edge, south to north, all on M4 at one pitch from the south corner:
#   scan_en, scan_in[0..5], scan_out[0..5], test_clk, test_rst_n, test_tms,
#   test_tdi, test_tdo, test_mode, fabric_clk, fabric_rst_n, ahb_hsel,
#   ahb_hready, ahb_hwrite, ahb_htrans[0..1], ahb_hsize[0..2],
#   ahb_hburst[0..2], ahb_hprot[0..3], ahb_haddr[0..11], ahb_hwdata[0..31],
#   ahb_hreadyout, ahb_hresp, ahb_hrdata[0..31].
# The cluster-growth and Pauli-frame blocks abut the south edge and match this
# order; the report lists every pin's position.
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc track_origin_step {layer_name axis} {
    set grid [$::block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
    set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set origin [lindex $lines 0]
    return [list [microns $origin] [microns [expr {[lindex $lines 1] - $origin}]]]
}

proc snap_to_track {layer_name axis value} {
    lassign [track_origin_step $layer_name $axis] origin step
    return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# Places pins in a line from a start point, one pitch apart; an empty name
# leaves a free slot. Returns the position after the last pin.
proc pin_line {pins layer edge start step} {
    set position $start
    foreach pin $pins {
        if {$pin ne ""} {
            if {$edge eq "south"} {
                set x [snap_to_track $layer x $position]
                set location [list $x [expr {$::pin_length / 2}]]
                set size [list 0.024 $::pin_length]
            } else {
                set y [snap_to_track $layer y $position]
                set location [list [expr {$::pin_length / 2}] $y]
                set size [list $::pin_length 0.024]
            }
            place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
            lappend ::pin_positions [list $pin $edge {*}$location]
        }
        set position [expr {$position + $step}]
    }
    return $position
}

set pin_positions {}
set centre_pins [concat cl_valid cl_first cl_ready [bus cl_data 128] {""} core_rst_n core_clk {""} \
    [lrange [bus cl_data 256] 128 end] pf_valid pf_first pf_ready]
set centre_span [expr {([llength $centre_pins] - 1) * $south_pin_step}]
set centre_start [expr {$die_width / 2 - $centre_span / 2}]
pin_line $centre_pins $south_pin_layer south $centre_start $south_pin_step
for {set j 0} {$j < 8} {incr j} {
    set pins [lrange [bus pf_data 128] [expr {16 * $j}] [expr {16 * $j + 15}]]
    set start [expr {[lindex $tile_x $j] + $tile_width / 2 - 7.5 * $south_pin_step}]
    set end [expr {$start + 15 * $south_pin_step}]
    if {$end > $centre_start - $south_pin_step && $start < $centre_start + $centre_span + $south_pin_step} {
        error "pf_data under tile $j runs into the cl_ pins"
    }
    pin_line $pins $south_pin_layer south $start $south_pin_step
}

set west_pins [concat scan_en [bus scan_in 6] [bus scan_out 6] \
    test_clk test_rst_n test_tms test_tdi test_tdo test_mode fabric_clk fabric_rst_n \
    ahb_hsel ahb_hready ahb_hwrite [bus ahb_htrans 2] [bus ahb_hsize 3] [bus ahb_hburst 3] \
    [bus ahb_hprot 4] [bus ahb_haddr 12] [bus ahb_hwdata 32] ahb_hreadyout ahb_hresp [bus ahb_hrdata 32]]
set west_end [pin_line $west_pins $west_pin_layer west $west_pin_start $west_pin_step]
set west_limit $sram_y
if {[info exists west_pins_beside_srams] && $west_pins_beside_srams} {
    set west_limit [expr {$sram_y + $sram_height}]
}
if {$west_end > $west_limit} {
    error "west pins reach y = $west_end um, above y = $west_limit um"
}

set unplaced {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[lsearch -exact -index 0 $pin_positions $name] < 0} {
        lappend unplaced $name
    }
}
if {[llength $unplaced] > 0} {
    error "ports without a place: $unplaced"
}

# Power grid and bumps
source $flow_dir/pdn.tcl
source $flow_dir/bumps.tcl

# Report
set free_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set free_area [expr {$free_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set macro_area [expr {8 * ($tile_width * $tile_height + $sram_width * $sram_height)}]
set cell_density [expr {$cell_area / $free_area}]

set report [open $build/reports/floorplan.rpt w]
puts $report [format "die                 %.3f x %.3f um (%.4f:1)" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "tile                %.3f x %.3f um, pitch %.3f um, channel %.3f um" $tile_width $tile_height $tile_pitch $channel]
puts $report [format "margins             west %.3f, east %.3f, north %.3f um" $row_west \
    [expr {$die_width - [lindex $tile_x 7] - $tile_width}] [expr {$die_height - $tile_y - $tile_height}]]
puts $report [format "sequencer channel   %.3f um" [expr {$tile_y - $sram_y - $sram_height}]]
puts $report [format "south band          %.3f um" $sram_y]
for {set j 0} {$j < 8} {incr j} {
    puts $report [format "%-28s R0 at (%8.3f, %8.3f)" [[lindex $tiles $j] getName] [lindex $tile_x $j] $tile_y]
}
for {set j 0} {$j < 8} {incr j} {
    puts $report [format "%-28s R0 at (%8.3f, %8.3f)" [[lindex $srams $j] getName] [lindex $sram_x $j] $sram_y]
}
puts $report [format "region test_and_registers (%.3f, %.3f) to (%.3f, %.3f), %d registers and gates" {*}$regs_box $regs_members]
puts $report [format "region sequencer (%.3f, %.3f) to (%.3f, %.3f), %d registers and gates" {*}$sequencer_box $sequencer_members]
for {set j 0} {$j < 8} {incr j} {
    puts $report [format "region packer_output_%d (%.3f, %.3f) to (%.3f, %.3f), %d registers" $j {*}[lindex $output_boxes $j]]
}
puts $report [format "standard cells      %.1f um2 of netlist in %.1f um2 free, %.1f %%" $cell_area $free_area [expr {100 * $cell_density}]]
puts $report [format "utilization         %.1f %% of the core with the macros" \
    [expr {100 * ($cell_area + $macro_area) / ($die_width * $die_height)}]]
puts $report [format "bumps               %d VDD and %d VSS at %.1f um, %d feed points in %s" \
    $vdd_bumps $vss_bumps $bump_pitch $source_points $sources_file]
puts $report "\npins (name, edge, x, y in um)"
foreach entry $pin_positions {
    puts $report [format "  %-18s %-6s %8.3f %8.3f" {*}$entry]
}
close $report

if {$cell_density > $max_cell_density} {
    error [format "standard cells fill %.1f %% of the free area, over %.1f %%" [expr {100 * $cell_density}] [expr {100 * $max_cell_density}]]
}

write_db $build/1_floorplan.odb
