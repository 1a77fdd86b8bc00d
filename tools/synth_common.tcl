# Libraries, register rules and reports shared by both synthesis scripts

# Slow corner, LVT first and RVT beside it. SLVT is left out, because at ten times
# LVT's leakage it would eat the idle power target.
proc read_slow_corner {platform} {
    set library $platform/lib/NLDM
    foreach flavour {LVT RVT} {
        read_liberty $library/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
        read_liberty $library/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
        read_liberty $library/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
        read_liberty $library/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
        read_liberty $library/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
    }

    # The platform's own bar on fractional sizes
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

    # Flops only as LVT DFFHQN, whose SDFH twins the scan swap puts in after the
    # floorplan. DFFHQx4 has no twin. DFFASRHQNx1 stays for the asynchronous resets
    # of the reset synchronisers and the test access controller.
    set_dont_use {DFFHQx4* DFFL* SDF* DHL* DLL* *DFF*_ASAP7_75t_R}
}

proc read_macros {platform} {
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib
}

# Registers keep their names, count and polarity, so that the scan swap finds every
# flop and the equivalence check pairs them with the RTL.
proc keep_registers_as_written {} {
    set_design_rules -same_polarity
    set_keep_registers
    set_register_policy keep
}

# Port delays count from the registers' mean clock arrival, as at sign-off. Without
# a latency synthesis would count them from the clock port and charge every output
# with its own estimate of the tree, so the tree is taken as ideal instead.
proc ports_from_register_clock {} {
    foreach clock [all_clocks] {
        set_clock_latency 0 $clock
    }
}

# Paths between registers get 5% more derate than layout will use, to leave room
# for what placement adds to the node's label update.
proc leave_room_for_layout {} {
    set_layout_estimate -figures {derate 0.05}
}

proc cell_kind {name} {
    foreach {pattern kind} {
        {^(DFF|SDF)} flop
        {^ICG} clock_gate
        {^(DHL|DLL)} latch
        {^(BUF|HB)} buffer
        {^(INV|CKINV)} inverter
        {^TIE} tie
        {^fakeram} macro
        {^swd_tile} block
    } {
        if {[regexp $pattern $name]} {
            return $kind
        }
    }
    return logic
}

proc write_cell_counts {file} {
    set counts [dict create total 0 flop 0 clock_gate 0 latch 0 buffer 0 inverter 0 tie 0 macro 0 block 0 logic 0 RVT 0 LVT 0 SLVT 0 other 0]
    set area 0.0
    foreach cell [get_cells *] {
        set name [get_property $cell ref_name]
        dict incr counts total
        dict incr counts [cell_kind $name]
        switch -regexp -- $name {
            {_SL$} { dict incr counts SLVT }
            {_L$} { dict incr counts LVT }
            {_R$} { dict incr counts RVT }
            default { dict incr counts other }
        }
        set cell_area [get_property $cell area]
        if {$cell_area ne ""} {
            set area [expr {$area + $cell_area}]
        }
    }
    set channel [open $file w]
    dict for {kind count} $counts {
        puts $channel [format "%-12s %8d" $kind $count]
    }
    puts $channel [format "%-12s %8.1f" area_um2 $area]
    puts $channel [format "%-12s %8.1f" ideal_slack_ps [worst_slack -max]]
    close $channel
}

proc write_reports {build} {
    report_results > $build/reports/synth_results.rpt
    report_cell_usage > $build/reports/synth_cells.rpt
    report_estimate -path_count 4 > $build/reports/synth_estimate.rpt
    report_checks -path_count 20 > $build/reports/synth_paths.rpt
    report_check_types > $build/reports/synth_electrical.rpt
    write_cell_counts $build/reports/synth_counts.rpt
}
