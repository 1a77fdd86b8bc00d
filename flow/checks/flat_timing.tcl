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

# Tile port budgets
#
# Each tile was signed off alone, with its port delays counted from the mean
# clock arrival of its own registers. Here the top's share of each budget is read
# off the flat unit against the same mean: an input's latest arrival, and for an
# output the output delay that would leave the tile the required time the top
# gives it. A hierarchical pin has no timing of its own, so an input is read at
# the cells behind it in the tile and an output at the cell that drives it. The
# tile's wire between port and cell then counts as the top's, by at most the
# delay of the whole net across the port, which the report gives.
proc late_times {command pin clock pick} {
    with_output_to_variable text {$command -digits 3 $pin}
    set times {}
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) ([\^v])\) r [^:]+:(\S+) f [^:]+:(\S+)} $line - name launch rise fall]
                || $name ne $clock} {
            continue
        }
        foreach {transition time} [list rise $rise fall $fall] {
            if {![string is double -strict $time]} {
                continue
            }
            set key [list $launch $transition]
            if {[dict exists $times $key]} {
                set time [tcl::mathfunc::$pick $time [dict get $times $key]]
            }
            dict set times $key $time
        }
    }
    return $times
}

proc leaf_pins {net direction} {
    set found {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne $direction} {
            continue
        }
        if {![get_property $pin is_hierarchical]} {
            lappend found $pin
            continue
        }
        foreach inner [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]]] {
            if {![get_property $inner is_hierarchical] && [get_property $inner direction] eq $direction} {
                lappend found $inner
            }
        }
    }
    return $found
}

if {$corner eq "slow" && $mode eq "func"} {
    set budget_words [expr {[info exists ::env(PORT_BUDGETS)] ? $::env(PORT_BUDGETS) : ""}]
    if {[catch {llength $budget_words} count] || $count == 0 || $count % 2} {
        error "port budgets not given as pairs of port group and ps: '$budget_words'"
    }
    set budgets [dict create]
    foreach {group budget} $budget_words {
        if {![string is double -strict $budget] || $budget < 0} {
            error "port budget of $group is '$budget', not a time in ps"
        }
        if {[dict exists $budgets $group]} {
            error "port group $group has two budgets"
        }
        dict set budgets $group $budget
    }

    # Mean register clock arrival of each tile
    # The registers are those that the sign-off helper averages: rising-edge
    # flops of the tile's one clock, without macros and cells that drive a clock.
    set tile_registers [dict create]
    foreach pin [all_registers -clock_pins] {
        if {[regexp {^(u_tile_\d+)/} [get_full_name $pin] - tile]} {
            dict lappend tile_registers $tile $pin
        }
    }
    set rising [dict create]
    set tile_clock [dict create]
    set tile_mean [dict create]
    set tile_count [dict create]
    foreach tile $tiles {
        if {![dict exists $tile_registers $tile]} {
            error "$tile has no registers"
        }
        set names {}
        foreach pin [dict get $tile_registers $tile] {
            foreach clock [get_property $pin clocks] {
                lappend names [get_name $clock]
            }
        }
        set names [lsort -unique $names]
        if {[llength $names] != 1} {
            error "registers of $tile are clocked by [expr {[llength $names] ? [join $names {, }] : {no clock}}], not by one clock"
        }
        set clock [lindex $names 0]
        if {![dict exists $rising $clock]} {
            dict set rising $clock [dict create]
            foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
                dict set rising $clock [get_full_name $pin] 1
            }
        }
        set sum 0.0
        set count 0
        foreach pin [dict get $tile_registers $tile] {
            set cell [get_cells -of_objects $pin]
            if {![dict exists $rising $clock [get_full_name $pin]] || [get_property $cell is_macro]} {
                continue
            }
            set drives_clock 0
            foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                if {[get_property $output is_clock]} {
                    set drives_clock 1
                }
            }
            if {$drives_clock} {
                continue
            }
            with_output_to_variable arrival {report_arrival -digits 3 $pin}
            if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival - early late]} {
                error "no arrival of $clock at register clock pin [get_full_name $pin]:\n$arrival"
            }
            set sum [expr {$sum + ($early + $late) / 2.0}]
            incr count
        }
        if {!$count} {
            error "$tile has no rising-edge registers of $clock"
        }
        dict set tile_clock $tile $clock
        dict set tile_mean $tile [expr {$sum / $count}]
        dict set tile_count $tile $count
    }

    # Period and setup uncertainty as the timer holds them
    set clock_period [dict create]
    set clock_uncertainty [dict create]
    foreach clock [lsort -unique [dict values $tile_clock]] {
        dict set clock_period $clock [get_property [get_clocks $clock] period]
        set pattern [format {^set_clock_uncertainty -setup ([0-9.]+) (?:\[get_clocks \{?)?%s\M} $clock]
        if {![regexp -line $pattern $written - uncertainty]} {
            error "no setup uncertainty on $clock in the constraints as read"
        }
        dict set clock_uncertainty $clock $uncertainty
    }

    # Top's share of each group's budget
    # A port driven by a tie cell has no arrival and is only counted. Every other
    # port must have a time of the tile's clock, or the session stops.
    set rows {}
    set over 0
    set tied_groups 0
    set tied_ports 0
    foreach tile $tiles {
        set clock [dict get $tile_clock $tile]
        set mean [dict get $tile_mean $tile]
        set grouped [dict create]
        dict for {group budget} $budgets {
            set ports [get_pins -quiet $tile/$group*]
            if {![llength $ports]} {
                error "port group $group matches no port of $tile"
            }
            set directions [lsort -unique [lmap port $ports {get_property $port direction}]]
            if {[llength $directions] != 1 || $directions ni {input output}} {
                error "port group $group of $tile holds ports of direction [join $directions {, }]"
            }
            set used {}
            set worst_port -
            set net_delay 0.0
            set slack {}
            set tied 0
            foreach port $ports {
                set name [get_full_name $port]
                if {[dict exists $grouped $name]} {
                    error "$name is in port groups [dict get $grouped $name] and $group"
                }
                dict set grouped $name $group
                set inner [get_nets -quiet $name]
                set outer [get_nets -quiet -of_objects $port]
                if {![llength $inner] || ![llength $outer]} {
                    error "$name is not connected on both sides"
                }
                if {$directions eq "input"} {
                    set drivers [leaf_pins $outer output]
                    set loads [leaf_pins $inner input]
                } else {
                    set drivers [leaf_pins $inner output]
                    set loads [leaf_pins $outer input]
                }
                if {[llength $drivers] != 1 || ![llength $loads]} {
                    error "$name has [llength $drivers] drivers and [llength $loads] loads"
                }
                set driver [lindex $drivers 0]
                if {![llength [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]} {
                    incr tied
                    continue
                }

                set driver_times [late_times report_arrival $driver $clock max]
                set port_time {}
                foreach load $loads {
                    set arrivals [late_times report_arrival $load $clock max]
                    if {$directions eq "output"} {
                        set requireds [late_times report_required $load $clock min]
                    }
                    dict for {key arrival} $arrivals {
                        if {$directions eq "input"} {
                            set port_time [expr {$port_time eq "" ? $arrival : max($port_time, $arrival)}]
                        }
                        if {![dict exists $driver_times $key]} {
                            continue
                        }
                        set net_delay [expr {max($net_delay, $arrival - [dict get $driver_times $key])}]
                        if {$directions eq "output" && [dict exists $requireds $key]} {
                            set time [expr {[dict get $driver_times $key] + [dict get $requireds $key] - $arrival}]
                            set port_time [expr {$port_time eq "" ? $time : min($port_time, $time)}]
                        }
                    }
                    set load_slack [get_property $load slack_max]
                    if {![string is double -strict $load_slack] || abs($load_slack) > 1e20} {
                        error "no setup path through $name to [get_full_name $load]"
                    }
                    set slack [expr {$slack eq "" ? $load_slack : min($slack, $load_slack)}]
                }
                if {$port_time eq ""} {
                    error "no time of $clock at $name, between [get_full_name $driver] and [get_full_name [lindex $loads 0]]"
                }
                if {$directions eq "input"} {
                    set share [expr {$port_time - $mean}]
                } else {
                    set share [expr {$mean + [dict get $clock_period $clock] - [dict get $clock_uncertainty $clock] - $port_time}]
                }
                if {$used eq "" || $share > $used} {
                    set used $share
                    set worst_port [get_property $port name]
                }
            }

            incr tied_ports $tied
            set direction [dict get {input in output out} $directions]
            if {$used eq ""} {
                incr tied_groups
                lappend rows [format "%-9s %-12s %-4s %5d %7.1f %7s %7s %6s %7s  %-18s tied" \
                    $tile $group $direction [llength $ports] $budget - - - - -]
                continue
            }
            set margin [expr {$budget - $used}]
            set line [format "%-9s %-12s %-4s %5d %7.1f %7.1f %7.1f %6.1f %7.1f  %-18s" \
                $tile $group $direction [llength $ports] $budget $used $margin $net_delay $slack $worst_port]
            if {$margin < 0} {
                append line " over"
                incr over
            }
            if {$tied} {
                append line " $tied tied"
            }
            lappend rows [string trimright $line]
        }
    }

    set channel [open $out/${corner}_${mode}_budgets.rpt w]
    puts $channel "Top's share of the tiles' port budgets in swd_top, $mode mode at $corner ($kit_corner)"
    puts $channel "constraints $sdc"
    puts $channel "parasitics $top_spef, and $tile_spef under each tile"
    puts $channel "netlists $top_netlist, and $tile_netlist under each tile"
    puts $channel "budgets $budget_words"
    dict for {clock period} $clock_period {
        puts $channel [format "clock %s, period %.1f, setup uncertainty %.1f" \
            $clock $period [dict get $clock_uncertainty $clock]]
    }
    puts $channel "\n[format "%-9s %-9s %9s %12s" tile clock registers "mean arrival"]"
    foreach tile $tiles {
        puts $channel [format "%-9s %-9s %9d %12.1f" $tile [dict get $tile_clock $tile] \
            [dict get $tile_count $tile] [dict get $tile_mean $tile]]
    }
    puts $channel "\n[format "%-9s %-12s %-4s %5s %7s %7s %7s %6s %7s  %s" tile group dir ports budget used margin net slack "worst port"]"
    puts $channel [join $rows \n]
    puts $channel "(ps. An input uses its latest arrival at the cells behind the port less the tile's mean"
    puts $channel "register clock arrival. An output uses that mean plus the period, less the uncertainty and less"
    puts $channel "the required time at the cell that drives the port. Margin is budget less used. Net is the"
    puts $channel "largest delay from driver to load across a port, which bounds what the tile's own wire adds to"
    puts $channel "used. Slack is the worst setup slack through the group, and the worst port is the one that uses"
    puts $channel "the most. Tied ports are driven by tie cells and have no arrival.)\n"
    set budget_summary [format "%d groups in %d tiles, %d over budget, %d wholly tied, %d ports tied" \
        [llength $rows] [llength $tiles] $over $tied_groups $tied_ports]
    puts $channel $budget_summary
    close $channel
    puts "port budgets: $budget_summary"
}

set channel [open $out/${corner}_${mode}.sum w]
puts $channel [join $summary \n]
close $channel

if {[llength $failed]} {
    error "$corner $mode: [join $failed {; }]"
}
puts "$corner $mode: no negative slack"
