# Cell flavours, utilization and clock trees of one level at the slow corner

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set out $::env(OUT)
set_thread_count $::env(THREADS)
file mkdir $out
set slvt_limit 25.0

proc readable {path} {
    if {![file isfile $path] || ![file readable $path]} {
        error "cannot read $path"
    }
    return $path
}

set netlist [readable $::env(NETLIST)]
set def [readable $::env(DEF)]
set spef [readable $::env(SPEF)]
set sdc [readable $::env(SDC_FILE)]
if {$level eq "top"} {
    set tile_lef [readable $::env(TILE_LEF)]
    set tile_view [readable $::env(TILE_VIEW)]
    set tile_counts [readable $::env(TILE_COUNTS)]
}

# Libraries
# SLVT cells are read too, so that a netlist holding them links and is
# counted rather than refused.
source [file join [file dirname [info script]] .. swd_$level settings.tcl]
set flavours {L R SL}
read_lef [readable $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour $flavours {
    read_lef [readable $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef]
    set vt [dict get {L LVT R RVT SL SLVT} $flavour]
    foreach {family release} $liberty_releases {
        read_liberty [readable $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_$release]
    }
}
if {$level eq "top"} {
    read_lef [readable $platform/lef/fakeram_256x128.lef]
    read_lef $tile_lef
    read_liberty [readable $platform/lib/NLDM/fakeram_256x128.lib]
    read_liberty $tile_view
}

# Netlist and floorplan
# The netlist has no taps or fill, so the DEF's copies of them find no
# instance and are skipped. Every instance of the netlist must be placed.
read_verilog $netlist
link_design swd_$level
set block [ord::get_db_block]
set instances [llength [$block getInsts]]
with_output_to_variable def_log {read_def -floorplan_initialize $def}
if {![regexp {Updated (\d+) components} $def_log - placed] || $placed != $instances} {
    error "$def places [expr {[info exists placed] ? $placed : "none"}] of the $instances instances of $netlist"
}

# Cells by flavour and area
set dbu [$block getDbUnitsPerMicron]
set counts [dict create L 0 R 0 SL 0]
set cell_area 0.0
set macro_area 0.0
set spares 0
set spare_area 0.0
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
        set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
        if {$width > 0 && $height > 0} {
            set macro_area [expr {$macro_area + double($width) * $height}]
        }
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}
        || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] - flavour]} {
        error "no flavour known for [$master getName] of [$inst getName]"
    }
    dict incr counts $flavour
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {[string match spare_* [$inst getName]]} {
        incr spares
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
    error "$netlist holds no standard cells"
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set free_area [expr {$core_area - $macro_area}]
set to_um2 [expr {1.0 / $dbu / $dbu}]
set utilization [expr {100.0 * $cell_area / $free_area}]

proc share {counts flavour} {
    return [expr {100.0 * [dict get $counts $flavour] / [tcl::mathop::+ {*}[dict values $counts]]}]
}

set channel [open $out/$level.counts w]
puts $channel [list counts $counts]
close $channel

# Timing at the slow corner
# Port delays count from the registers' mean clock arrival, as at sign-off.
# A warning while the constraints are read stops the run, as in flat timing.
# The top ties the outer lane inputs of tiles 0 and 7, which the tile's view
# warns of once its arcs are first timed, so that warning alone passes.
read_spef $spef
set ::clock_tree_built 1
with_output_to_variable sdc_log {read_sdc $sdc}
puts -nonewline $sdc_log
foreach line [split $sdc_log \n] {
    if {[regexp -nocase {warning|error} $line] && ![regexp {STA-(3192|3366|3793)\M} $line]} {
        error "constraints $sdc not applied cleanly: $line"
    }
}
set_propagated_clock [all_clocks]

# Clock latency at a pin, early and late, for each clock that reaches it as
# a rise. A flop clocked on the falling edge sees that edge as a rise behind
# an inverter, and its latency counts from the middle of the period, since
# no clock here has a waveform of its own.
proc clock_latencies {pin} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set found {}
    foreach {- clock edge early late} [regexp -all -inline {\((\S+) ([v^])\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
        set offset [expr {$edge eq "v" ? [get_property [get_clocks $clock] period] / 2.0 : 0.0}]
        dict set found $clock [list [expr {$early - $offset}] [expr {$late - $offset}]]
    }
    return $found
}

# Clock pins by group: the level's own flops, the SRAMs and the tiles
set groups [dict create registers {} sram {} tile {}]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$pin instance]
    set master [get_property $inst ref_name]
    if {$master eq "fakeram_256x128"} {
        dict lappend groups sram $pin
    } elseif {$master eq "swd_tile"} {
        dict lappend groups tile $pin
    } elseif {![string match ICG* $master]} {
        dict lappend groups registers $pin
    }
}
if {$level eq "top"} {
    foreach {group master} {sram fakeram_256x128 tile swd_tile} {
        set expected [llength [get_cells -quiet -filter "ref_name == $master" *]]
        if {[llength [dict get $groups $group]] != $expected} {
            error "[llength [dict get $groups $group]] of $expected $master clock pins found"
        }
    }
}

set arrival_rows {}
set unclocked {}
dict for {group pins} $groups {
    set table [dict create]
    foreach pin $pins {
        set found [clock_latencies $pin]
        if {![dict size $found]} {
            lappend unclocked [get_full_name $pin]
        }
        dict for {clock times} $found {
            dict lappend table $clock $times
        }
    }
    dict for {clock times} $table {
        set earliest [tcl::mathfunc::min {*}[lmap time $times {lindex $time 0}]]
        set latest [tcl::mathfunc::max {*}[lmap time $times {lindex $time 1}]]
        set mean [expr {[tcl::mathop::+ {*}[lmap time $times {expr {([lindex $time 0] + [lindex $time 1]) / 2}}]]
            / [llength $times]}]
        lappend arrival_rows [format "%-5s %-11s %-10s %6d %10.1f %10.1f %10.1f %10.1f" \
            $level $clock $group [llength $times] $earliest $mean $latest [expr {$latest - $earliest}]]
    }
}

# Skew between registers joined by a path, with derates, uncertainty and
# CRPR. A tile's clock pin counts with the insertion delay of its view.
proc skew {clock check} {
    with_output_to_variable text {report_clock_skew -$check -clock $clock -include_internal_latency -digits 1}
    if {[regexp "(-?\[0-9.\]+) $check skew" $text - value]} {
        return $value
    }
    if {[string trim $text] eq ""} {
        return none
    }
    error "report_clock_skew not understood:\n$text"
}
set skew_rows {}
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
    lappend skew_rows [format "%-5s %-11s %10s %10s" $level $clock [skew $clock setup] [skew $clock hold]]
}

# Summary
set summary [open $out/$level.sum w]
puts $summary [format "%-5s %7d %7d %7d %7d %8.1f %%  %9.1f um2 %9.1f um2 %6.1f %%" $level $cells \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] [share $counts SL] \
    [expr {$cell_area * $to_um2}] [expr {$free_area * $to_um2}] $utilization]
set verdicts {}
if {[share $counts SL] > $slvt_limit} {
    lappend verdicts "$level SLVT share [format %.1f [share $counts SL]] % is over $slvt_limit %"
}

# The unit holds the top's own cells and eight tiles.
if {$level eq "top"} {
    set channel [open $tile_counts]
    set tile [read $channel]
    close $channel
    if {![dict exists $tile counts] || [dict size [dict get $tile counts]] != [llength $flavours]} {
        error "$tile_counts holds no cell counts"
    }
    set tile_count [llength [get_cells -quiet -filter "ref_name == swd_tile" *]]
    set unit [dict create]
    foreach flavour $flavours {
        dict set unit $flavour [expr {[dict get $counts $flavour] + $tile_count * [dict get $tile counts $flavour]}]
    }
    puts $summary [format "%-5s %7d %7d %7d %7d %8.1f %%" unit [tcl::mathop::+ {*}[dict values $unit]] \
        [dict get $unit L] [dict get $unit R] [dict get $unit SL] [share $unit SL]]
    if {[share $unit SL] > $slvt_limit} {
        lappend verdicts "unit SLVT share [format %.1f [share $unit SL]] % is over $slvt_limit %"
    }
}
close $summary

set channel [open $out/$level.clocks w]
puts $channel [join $arrival_rows \n]
close $channel
set channel [open $out/$level.skew w]
puts $channel [join $skew_rows \n]
close $channel

# Report
set report $out/$level.rpt
set channel [open $report w]
puts $channel "swd_$level at the slow corner (SS)"
puts $channel "netlist $netlist, floorplan $def, parasitics $spef, constraints $sdc"
puts $channel [format "\nlogic cells %d (fill, taps and decaps left out)" $cells]
foreach flavour $flavours {
    puts $channel [format "  %-3s %7d %6.1f %%" $flavour [dict get $counts $flavour] [share $counts $flavour]]
}
puts $channel [format "spare cells %d, %.1f um2 (spare_*)" $spares [expr {$spare_area * $to_um2}]]
puts $channel [format "core %.3f x %.3f um (the rows' extent), %.1f um2, macros in it %.1f um2" \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] [expr {$core_area * $to_um2}] \
    [expr {$macro_area * $to_um2}]]
puts $channel [format "cell area %.1f um2, utilization %.1f %% of the core less macros" \
    [expr {$cell_area * $to_um2}] $utilization]
puts $channel [format "\n%-5s %-11s %-10s %6s %10s %10s %10s %10s" level clock group pins earliest mean latest spread]
puts $channel [join $arrival_rows \n]
puts $channel "(ps; clock latency at the pins, earliest early and latest late, mean midway between the two)"
if {[llength $unclocked]} {
    puts $channel "\nclock pins that no clock reaches: [join $unclocked { }]"
}
puts $channel [format "\n%-5s %-11s %10s %10s" level clock setup hold]
puts $channel [join $skew_rows \n]
puts $channel "(ps; skew of report_clock_skew)"
close $channel
report_clock_skew -setup -include_internal_latency -digits 1 >> $report
report_clock_skew -hold -include_internal_latency -digits 1 >> $report
report_clock_latency -include_internal_latency -digits 1 >> $report

if {[llength $verdicts]} {
    error [join $verdicts "; "]
}
puts "$level: SLVT share within $slvt_limit %"
