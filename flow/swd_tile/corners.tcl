# Set-up shared by the tile stages from the clock tree on

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set flow_dir [file normalize [file dirname [info script]]]
set_thread_count $::env(THREADS)
file mkdir $build/reports

source $flow_dir/settings.tcl

# Slow and fast corners in one session, so that hold buffers are never paid
# for with setup unseen. A stage that only reports may ask for typical too.
if {![info exists stage_corners]} {
    set stage_corners {slow fast}
}
define_corners {*}$stage_corners
foreach corner $stage_corners {
    set kit_corner [dict get {slow SS typical TT fast FF} $corner]
    foreach vt $cell_flavours {
        foreach {family release} $liberty_releases {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${kit_corner}_nldm_$release
        }
    }
}

# Functional constraints with scan_en and test_mode free, as at placement. Once
# ::clock_tree_built is set, the port delays count from the registers' mean
# clock arrival. Clock wires are estimated on M5, where the tree runs, in place
# of the platform's average of all layers.
proc read_tile_constraints {} {
    global platform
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

# Hold repair may use the kit's delay cells, which the bar on weak cells keeps
# out of every other step.
proc repair_hold {} {
    unset_dont_use [get_lib_cells $::hold_cells]
    repair_timing -hold -hold_margin $::hold_margin
    set_dont_use [get_lib_cells $::hold_cells]
}

# Clock arrival at every register, midway between early and late, and its
# largest slew, by corner
proc clock_sinks {} {
    set sinks {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[string match ICG* [get_property [$pin instance] ref_name]]} {
            continue
        }
        foreach corner $::stage_corners {
            with_output_to_variable arrival {report_arrival -scene $corner -digits 3 $pin}
            with_output_to_variable slews {report_slews -corner $corner -digits 3 $pin}
            if {[regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $arrival - early late]
                && [regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $slews - rise fall]} {
                dict lappend sinks $corner [list [expr {($early + $late) / 2}] [expr {max($rise, $fall)}]]
            }
        }
    }
    return $sinks
}

# Timing, clock tree and area of a stage, at every loaded corner
proc report_stage {stage} {
    set timing $::build/reports/${stage}_timing.rpt
    set report [open $timing w]
    puts $report [format "%-8s %9s %9s %9s %9s %10s %10s %10s %9s" corner \
        "setup" "TNS" "hold" "TNS" "mean clk" "earliest" "latest" "clk slew"]
    set sinks [clock_sinks]
    foreach corner $::stage_corners {
        set arrivals [lmap sink [dict get $sinks $corner] {lindex $sink 0}]
        set slews [lmap sink [dict get $sinks $corner] {lindex $sink 1}]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts $report [format "%-8s %9.1f %9.1f %9.1f %9.1f %10.1f %+10.1f %+10.1f %9.1f" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] \
            $mean [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] \
            [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}] [tcl::mathfunc::max {*}$slews]]
    }
    puts $report "(ps; clock arrival midway between early and late, at [llength $arrivals] registers)"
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
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
        if {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] - flavour]} {
            dict incr counts $flavour
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    set area $::build/reports/${stage}_area.rpt
    set report [open $area w]
    puts $report [format "cell area    %.1f um2 with taps, %.1f %% of the core" \
        [expr {$cell_area / $dbu / $dbu}] [expr {100 * $cell_area / $core_area}]]
    puts $report [format "logic cells  %d" $cells]
    dict for {flavour count} $counts {
        puts $report [format "  %-4s %7d  %5.1f %%" $flavour $count [expr {100.0 * $count / $cells}]]
    }
    close $report
    report_cell_usage >> $area
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $area
}
