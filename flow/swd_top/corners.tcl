# Set-up shared by the top stages from the clock tree on

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set flow_dir [file normalize [file dirname [info script]]]
set repository [file dirname [file dirname $flow_dir]]
set tile_views [file join [file dirname $build] swd_tile]
if {[info exists ::env(TILE_VIEWS)]} {
    set tile_views $::env(TILE_VIEWS)
}
set_thread_count $::env(THREADS)
file mkdir $build/reports

source $flow_dir/settings.tcl

# Corners
# Slow, typical and fast in one session, so that hold buffers are never paid
# for with setup unseen and the clock slew can be read at typical. The SRAM
# model has a typical view only and serves every corner, with the wider
# derate that the constraints give it. Each corner takes the tile's own view.
set stage_corners {slow typical fast}
define_corners {*}$stage_corners
foreach corner $stage_corners {
    set kit_corner [dict get {slow SS typical TT fast FF} $corner]
    set liberty_files($corner) {}
    foreach vt $cell_flavours {
        foreach {family release} $liberty_releases {
            lappend liberty_files($corner) $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${kit_corner}_nldm_$release
        }
    }
    lappend liberty_files($corner) $platform/lib/NLDM/fakeram_256x128.lib $tile_views/swd_tile_$corner.lib
    foreach file $liberty_files($corner) {
        if {![file exists $file]} {
            error "no timing view at $file"
        }
        read_liberty -corner $corner $file
    }
}

# Functional constraints with scan_en free, as at placement, in the mode
# func that the corners time. Once ::clock_tree_built is set, the port delays
# count from the registers' mean clock arrival. Clock wires are estimated on
# M5, where the tree runs, in place of the platform's average of all layers.
proc read_top_constraints {} {
    global platform
    set_mode func
    set sdc $::constraint_dir/flow.sdc
    if {[info exists ::env(SDC_FILE)]} {
        set sdc $::env(SDC_FILE)
    }
    if {![file exists $sdc]} {
        error "constraints $sdc not found"
    }
    read_sdc $sdc
    source $platform/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
    set_dont_use $::dont_use_cells
}

# Shift mode beside func, at the slow and fast corners, once the tree stands.
# In shift every flop runs on test_clk, so the crossings between the three
# clocks and the scan ports become ordinary paths whose hold must be met;
# functional timing alone never sees them. The scenes are made before the
# constraints are read, because the port delays take their reference register
# from the scenes that exist then, and func alone would offer only the test
# access controller's flops on test_clk.
set shift_corners {slow fast}
proc read_shift_constraints {} {
    set scenes [lmap scene [get_scenes] {get_name $scene}]
    set_mode shift
    foreach corner $::shift_corners {
        if {"shift_$corner" ni $scenes} {
            define_scene shift_$corner -mode shift -liberty $::liberty_files($corner)
        }
    }
    read_sdc -mode shift $::constraint_dir/shift.sdc
    set_mode func
}

# Hold repair may use the kit's delay cells, which the bar on weak cells
# keeps out of every other step.
proc repair_hold {} {
    unset_dont_use [get_lib_cells $::hold_cells]
    repair_timing -hold -hold_margin $::hold_margin
    set_dont_use [get_lib_cells $::hold_cells]
}

# Clock arrival of a pin, midway between early and late, and its slew, at
# one corner; empty where the clock does not reach it
proc clock_at {pin corner} {
    with_output_to_variable arrival {report_arrival -scene $corner -digits 3 $pin}
    with_output_to_variable slews {report_slews -corner $corner -digits 3 $pin}
    if {[regexp {\((\w+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $arrival - clock early late]
        && [regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $slews - rise fall]} {
        return [list $clock [expr {($early + $late) / 2}] [expr {max($rise, $fall)}]]
    }
    return {}
}

# Clock pins of the top's own registers and latches, without clock gates,
# macros and tiles
proc register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        set master [get_property [$pin instance] ref_name]
        if {![regexp {^(ICG|fakeram|swd_tile)} $master]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Timing, clock trees and area of a stage. Each tile's clk pin is shown with
# the insertion delay of its view added, so that it compares with the top's
# registers.
proc report_stage {stage} {
    set timing $::build/reports/${stage}_timing.rpt
    set report [open $timing w]
    puts $report [format "%-11s %9s %9s %9s %9s" scene setup TNS hold TNS]
    set scenes [lmap scene [get_scenes] {get_name $scene}]
    foreach scene $scenes {
        puts $report [format "%-11s %9.1f %9.1f %9.1f %9.1f" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    puts $report "(ps; scenes of mode shift begin with shift_)"

    puts $report [format "\n%-8s %-11s %6s %9s %10s %10s %9s" corner clock sinks "mean clk" earliest latest "clk slew"]
    set sinks [register_clock_pins]
    foreach corner $::stage_corners {
        set arrivals [dict create]
        set slews [dict create]
        foreach pin $sinks {
            set found [clock_at $pin $corner]
            if {$found ne ""} {
                lassign $found clock arrival slew
                dict lappend arrivals $clock $arrival
                dict lappend slews $clock $slew
            }
        }
        dict for {clock values} $arrivals {
            set centre [mean $values]
            set ::clock_mean($clock,$corner) $centre
            puts $report [format "%-8s %-11s %6d %9.1f %+10.1f %+10.1f %9.1f" $corner $clock [llength $values] $centre \
                [expr {[tcl::mathfunc::min {*}$values] - $centre}] [expr {[tcl::mathfunc::max {*}$values] - $centre}] \
                [tcl::mathfunc::max {*}[dict get $slews $clock]]]
        }
    }
    puts $report "(ps; earliest and latest against the mean)"

    puts $report [format "\n%-8s %-28s %9s %9s %9s %9s" corner macro "pin clk" inside "vs mean" "pin slew"]
    foreach corner $::stage_corners {
        foreach pin [get_pins -quiet {u_tile_*/clk u_arrival.u_sram_*.u_macro/clk}] {
            set found [clock_at $pin $corner]
            if {$found eq ""} {
                puts $report [format "%-8s %-28s %9s" $corner [get_full_name $pin] unclocked]
                continue
            }
            lassign $found clock arrival slew
            set inside 0.0
            if {[string match u_tile_* [get_full_name $pin]]} {
                set inside [tile_insertion $corner]
            }
            puts $report [format "%-8s %-28s %9.1f %9.1f %+9.1f %9.1f" $corner [get_full_name $pin] $arrival $inside \
                [expr {$arrival + $inside - $::clock_mean(core_clk,$corner)}] $slew]
        }
    }
    close $report

    foreach corner $::stage_corners {
        set report [open $timing a]
        puts $report "\n# Clock skew at $corner, with derates"
        close $report
        report_clock_skew -corner $corner >> $timing
    }
    report_checks -path_delay max -group_path_count 10 -format end >> $timing
    report_checks -path_delay min -group_path_count 10 -format end >> $timing
    report_checks -path_delay max -fields {fanout capacitance slew} -format full_clock >> $timing
    report_checks -path_delay min -fields {fanout capacitance slew} -format full_clock >> $timing

    # Cells by flavour, without taps and fill
    set block [ord::get_db_block]
    set counts [dict create L 0 R 0 SL 0]
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || ![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] - flavour]} {
            continue
        }
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
        dict incr counts $flavour
    }
    set dbu [$block getDbUnitsPerMicron]
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    set area $::build/reports/${stage}_area.rpt
    set report [open $area w]
    puts $report [format "cell area    %.1f um2 of standard cells" [expr {$cell_area / $dbu / $dbu}]]
    puts $report [format "logic cells  %d" $cells]
    dict for {flavour count} $counts {
        puts $report [format "  %-4s %7d  %5.1f %%" $flavour $count [expr {100.0 * $count / $cells}]]
    }
    close $report
    report_cell_usage >> $area
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $area
}

# Insertion delay inside a tile, from the max_clock_tree_path arc of its view
# at that corner, midway between its rise and fall at the smallest slew
proc tile_insertion {corner} {
    if {![info exists ::tile_insertion($corner)]} {
        set channel [open $::tile_views/swd_tile_$corner.lib]
        set text [read $channel]
        close $channel
        set start [string first "timing_type : max_clock_tree_path;" $text]
        if {$start < 0 || ![regexp {cell_rise[^"]*"([0-9.]+),.*?cell_fall[^"]*"([0-9.]+),} \
                [string range $text $start [expr {$start + 2000}]] - rise fall]} {
            error "no max_clock_tree_path in the tile's $corner view"
        }
        set ::tile_insertion($corner) [expr {($rise + $fall) / 2}]
    }
    return $::tile_insertion($corner)
}
