# Flat timing of the unit, one corner and one mode a session

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)
set_thread_count $::env(THREADS)
file mkdir $out

proc readable {path} {
    if {![file isfile $path] || ![file readable $path]} {
        error "cannot read $path"
    }
    return $path
}

set top_netlist [readable $::env(TOP_NETLIST)]
set top_spef [readable $::env(TOP_SPEF)]
set tile_netlist [readable $::env(TILE_NETLIST)]
set tile_spef [readable $::env(TILE_SPEF)]
set sdc [readable $::env(SDC_FILE)]

# Libraries
source [file join [file dirname [info script]] .. swd_top settings.tcl]
set kit_corner [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
    foreach {family release} $liberty_releases {
        read_liberty [readable $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${kit_corner}_nldm_$release]
    }
}
read_liberty [readable $platform/lib/NLDM/fakeram_256x128.lib]

# Netlists
# The tile's netlist is read as a module, so each u_tile_N is timed through
# its own cells rather than through the tile's timing view.
read_verilog $tile_netlist
read_verilog $top_netlist
if {![link_design -no_black_boxes swd_top]} {
    error "swd_top does not link: a cell is in no library read"
}
set tiles {}
foreach index {0 1 2 3 4 5 6 7} {
    set tile [get_cells -quiet u_tile_$index]
    if {[llength $tile] != 1 || ![get_property $tile is_hierarchical]} {
        error "u_tile_$index is missing or is not linked to the tile's netlist"
    }
    lappend tiles u_tile_$index
}

# Timer settings of the tool layer, so that the timer reads cells as the
# sign-off timer does
if {[info exists ::env(TIMER_SETTINGS)]} {
    eval $::env(TIMER_SETTINGS)
}

# Parasitics
# Both levels take the sign-off run's own extraction, so that a path inside a
# tile reads as it does at the tile's sign-off.
read_spef $top_spef
foreach tile $tiles {
    read_spef -path $tile $tile_spef
}

# Drivers without parasitics are allowed only on nets with no load, such as
# the unused carry outputs of full adders, which have no wire to extract.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation - unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation - partial]} {
    error "report_parasitic_annotation not understood:\n$annotation"
}
if {$partial} {
    error "$partial drivers have parasitics on part of their net only"
}
set unloaded 0
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        set pin [get_ports -quiet $name]
    }
    if {[llength $pin] != 1} {
        error "report_parasitic_annotation names $name, which is no pin or port"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]]
            + [llength [get_ports -quiet -of_objects $net]] <= 1} {
        incr unloaded
    } else {
        lappend missing $name
    }
}
if {$unloaded + [llength $missing] != $unannotated} {
    error "report_parasitic_annotation lists [expr {$unloaded + [llength $missing]}] drivers, not $unannotated"
}
if {[llength $missing]} {
    error "[llength $missing] drivers of loaded nets have no parasitics, among them [lrange $missing 0 9]"
}

# Constraints
# Port delays count from the registers' mean clock arrival once the tree is
# built. At the top's sign-off each tile is a macro and its registers are left
# out of that mean, so here the tiles' clock inputs are cut while the file is
# read and joined again after it. Every warning while the file is read means a
# line that found no object or was not applied, so the run stops there.
# Warnings about parasitics surface here too, when the first arrival is
# computed, and are counted by the annotation check instead.
set tile_clock_pins {}
foreach tile $tiles {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $tile/clk]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
            lappend tile_clock_pins $pin
        }
    }
}
if {[llength $tile_clock_pins] < [llength $tiles]} {
    error "found [llength $tile_clock_pins] cell inputs on the clk nets of [llength $tiles] tiles"
}
set_disable_timing $tile_clock_pins
set ::clock_tree_built 1
with_output_to_variable sdc_log {read_sdc $sdc}
unset_disable_timing $tile_clock_pins
puts -nonewline $sdc_log
set sdc_faults {}
foreach line [split $sdc_log \n] {
    if {[regexp -nocase {warning|error} $line] && ![regexp {STA-(3192|3366)\M} $line]} {
        lappend sdc_faults $line
    }
}
if {[llength $sdc_faults]} {
    error "constraints $sdc not applied cleanly:\n[join $sdc_faults \n]"
}
set_propagated_clock [all_clocks]

# Reference pins of the port delays, each a register of the top's own
set sdc_copy $out/${corner}_${mode}.sdc
write_sdc -no_timestamp $sdc_copy
set channel [open $sdc_copy]
set written [read $channel]
close $channel
file delete $sdc_copy
set reference_pins {}
foreach {- name} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $written] {
    if {[string match u_tile_* $name]} {
        error "port delays count from $name, a register inside a tile"
    }
    lappend reference_pins $name
}
set reference_pins [lsort -unique $reference_pins]
if {![llength $reference_pins]} {
    error "no port delay counts from a register: the clock tree was taken as not built"
}

# Unconstrained endpoints
with_output_to_variable unconstrained_log {check_setup -unconstrained_endpoints -verbose}
if {[string trim $unconstrained_log] eq ""} {
    set unconstrained 0
} elseif {![regexp {There (?:are|is) (\d+) unconstrained endpoints?} $unconstrained_log - unconstrained]} {
    error "check_setup not understood:\n$unconstrained_log"
}

# Masked capture endpoints
# Capture pulses every flop from test_clk, so each functional crossing becomes a
# path on one clock whose two ends sit on different trees. Pattern generation
# masks the flops that capture a crossing, so a miss there is listed, not failed.
# They are the endpoints of the crossings' hold exceptions in functional mode.
set masked [dict create]
if {$mode eq "capture"} {
    set channel [open [readable $::env(CROSSINGS_SDC)]]
    set crossings [read $channel]
    close $channel
    set patterns [regexp -all -inline -line -- {^set_false_path -hold(?: .*)? -to \[get_pins (\{[^\}]+\}|\S+)\]} $crossings]
    if {![llength $patterns]} {
        error "no crossing endpoints found in $::env(CROSSINGS_SDC)"
    }
    foreach {- pattern} $patterns {
        set pins [get_pins -quiet [string trim $pattern "{}"]]
        if {![llength $pins]} {
            error "crossing endpoint $pattern matches no pin"
        }
        foreach pin $pins {
            dict set masked [get_full_name $pin] 1
        }
    }
}

# Slack
set checks [dict get {slow {setup max hold min} fast {hold min}} $corner]
set summary {}
set failed {}
set masked_misses {}
foreach {check side} $checks {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set endpoints [dict create]
    set masked_endpoints [dict create]
    foreach path_end [find_timing_paths -path_delay $side -slack_max -0.001 \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path_end endpoint]]
        if {[dict exists $masked $name]} {
            dict set masked_endpoints $name [get_property $path_end slack]
        } else {
            dict set endpoints $name 1
        }
    }
    set violating [dict size $endpoints]
    set line [format "%-6s %-6s %-6s %10.1f %12.1f %9d %13d" \
        $corner $mode $check $worst $total $violating $unconstrained]
    if {[dict size $masked_endpoints]} {
        append line [format "  +%d masked" [dict size $masked_endpoints]]
        dict for {name slack} $masked_endpoints {
            lappend masked_misses [format "%-6s %8.1f  %s" $check $slack $name]
        }
    }
    lappend summary $line
    if {$violating > 0 || ($worst < 0 && ![dict size $masked_endpoints])} {
        lappend failed "$check WNS [format %.1f $worst] ps at $violating endpoints"
    }
}

# Report
set tile_inputs [get_pins -of_objects [get_cells $tiles] -filter "direction == input"]
set tile_outputs [get_pins -of_objects [get_cells $tiles] -filter "direction == output"]
set report $out/${corner}_${mode}.rpt
set channel [open $report w]
puts $channel "Flat timing of swd_top, $mode mode at $corner ($kit_corner), eight tiles from their own netlist"
puts $channel "constraints $sdc"
puts $channel "parasitics $top_spef, and $tile_spef under each tile"
puts $channel "drivers without parasitics $unloaded, all on nets without a load"
foreach name $reference_pins {
    set pin [get_pins $name]
    with_output_to_variable arrival {report_arrival $pin}
    if {![regexp {\(([^ ]+) \^\) r ([-0-9.]+):([-0-9.]+)} $arrival - clock early late]} {
        error "report_arrival not understood for $name:\n$arrival"
    }
    puts $channel [format "port delays on %s count from %s, clock arrival %.1f to %.1f" $clock $name $early $late]
}
puts $channel "\n[format "%-6s %-6s %-6s %10s %12s %9s %13s" corner mode check WNS TNS violating unconstrained]"
puts $channel [join $summary \n]
puts $channel "(ps)\n"
if {$mode eq "capture"} {
    puts $channel "Masked in capture: [llength $masked_misses] misses at endpoints of functional crossings ([dict size $masked] such pins)"
    puts $channel [join [lsort -real -index 1 $masked_misses] \n]
    puts $channel ""
}
puts $channel $unconstrained_log
close $channel

foreach {check side} $checks {
    set channel [open $report a]
    puts $channel "\n# Clock skew, $check"
    close $channel
    report_clock_skew -$check -digits 1 >> $report
}

foreach {check side} $checks {
    foreach {title through} [list \
            "worst $check paths" {} \
            "worst $check paths into a tile" [list -through $tile_inputs] \
            "worst $check paths out of a tile" [list -through $tile_outputs] \
            "worst $check paths from tile to tile" [list -through $tile_outputs -through $tile_inputs]] {
        set channel [open $report a]
        puts $channel "\n# [string totitle $title]"
        close $channel
        report_checks -path_delay $side {*}$through -group_path_count 3 -endpoint_path_count 1 \
            -format end -digits 1 >> $report
        report_checks -path_delay $side {*}$through -group_path_count 1 -format full_clock_expanded \
            -fields {fanout capacitance slew} -digits 1 >> $report
    }
}

if {$mode eq "capture"} {
    set crossing_pins [get_pins [dict keys $masked]]
    foreach {check side} $checks {
        set channel [open $report a]
        puts $channel "\n# Worst $check paths into the crossings' endpoints"
        close $channel
        report_checks -path_delay $side -to $crossing_pins -group_path_count 5 -endpoint_path_count 1 \
            -format end -digits 1 >> $report
        report_checks -path_delay $side -to $crossing_pins -group_path_count 1 -format full_clock_expanded \
            -digits 1 >> $report
    }
}

set channel [open $out/${corner}_${mode}.sum w]
puts $channel [join $summary \n]
close $channel

if {[llength $failed]} {
    error "$corner $mode: [join $failed {; }]"
}
puts "$corner $mode: no negative slack"
