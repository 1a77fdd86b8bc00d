# Read-back check of one hand-off view, an abstract or a timing view

set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set kind $::env(VIEW_KIND)
set out $::env(OUT)
set_thread_count $::env(THREADS)
file mkdir $out

proc readable {path} {
    if {![file isfile $path] || ![file readable $path]} {
        error "cannot read $path"
    }
    return $path
}

set view [readable $::env(VIEW)]
set netlist [readable $::env(NETLIST)]

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}

# What each level offers the level above
set levels {
    swd_tile {
        edges {east west south}
        supply_layer M6
        blocked {M1 M2 M3 M4 M5 M6}
        open {}
    }
    swd_top {
        edges {south west}
        supply_layer M9
        blocked {M1 M2 M3 M4 M5 M6 M7 M8}
        open {M9}
    }
}
if {![dict exists $levels $design]} {
    error "no read-back rules for $design"
}
set rules [dict get $levels $design]

# Port bits of the netlist's module, as {name direction bus}
proc netlist_ports {path module} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set start [string first "module $module " $text]
    set end [string first "endmodule" $text $start]
    if {$start < 0 || $end < 0} {
        error "no module $module in $path"
    }
    set ports {}
    set pattern {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;}
    foreach {- direction msb lsb name} [regexp -all -line -inline $pattern [string range $text $start $end]] {
        if {$msb eq ""} {
            lappend ports [list $name $direction $name]
            continue
        }
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
            lappend ports [list "$name\[$bit\]" $direction $name]
        }
    }
    if {![llength $ports]} {
        error "no ports found for $module in $path"
    }
    return $ports
}

set ports [netlist_ports $netlist $design]
puts "[llength $ports] port bits in $netlist"

proc finish {} {
    global failures design kind view
    if {[llength $failures]} {
        puts "VIEW CHECK FAIL $design $kind [file tail $view]: [llength $failures] faults"
        exit 1
    }
    puts "VIEW CHECK PASS $design $kind [file tail $view]"
    exit 0
}

# Abstract
# The view is placed once in a die 10 um larger on every side, as the chip
# would place it, and its pins and blockages are read back from the instance.
if {$kind eq "lef"} {
    read_lef [readable $platform/lef/asap7_tech_1x_201209.lef]
    read_lef $view
    set db [ord::get_db]
    set tech [$db getTech]
    set master [$db findMaster $design]
    if {$master eq "NULL"} {
        fail "the abstract has no macro $design"
        finish
    }
    if {[$master getType] ne "BLOCK"} {
        fail "$design is of class [$master getType], not BLOCK"
    }
    set dbu [$tech getDbUnitsPerMicron]
    set width [$master getWidth]
    set height [$master getHeight]

    # Outline against the database's DEF
    if {[info exists ::env(DEF)]} {
        set channel [open [readable $::env(DEF)]]
        set head [read $channel 20000]
        close $channel
        if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $head - x0 y0 x1 y1]
            || ![regexp {UNITS DISTANCE MICRONS (\d+)} $head - def_dbu]} {
            fail "no DIEAREA or UNITS in $::env(DEF)"
        } elseif {abs(double($x1 - $x0) / $def_dbu - double($width) / $dbu) > 1e-6
                  || abs(double($y1 - $y0) / $def_dbu - double($height) / $dbu) > 1e-6} {
            fail [format "abstract is %.3f x %.3f um, the DEF's die %.3f x %.3f um" \
                [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] \
                [expr {double($x1 - $x0) / $def_dbu}] [expr {double($y1 - $y0) / $def_dbu}]]
        }
    }

    set margin [expr {10 * $dbu}]
    set chip [odb::dbChip_create $db]
    set block [odb::dbBlock_create $chip ${design}_view_check]
    $block setDieArea [odb::Rect x 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
    set inst [odb::dbInst_create $block $master u_unit]
    $inst setLocation $margin $margin
    $inst setPlacementStatus PLACED
    set bbox [$inst getBBox]
    if {[$bbox xMin] != $margin || [$bbox yMin] != $margin || [$bbox getDX] != $width || [$bbox getDY] != $height} {
        fail "the placed instance does not cover its outline"
    }

    # Pin shapes of the placed instance, by layer
    proc shapes {iterm} {
        set found {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                    continue
                }
                set rect [odb::Rect x [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                [$::inst getTransform] apply $rect
                lappend found [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
        return $found
    }

    # Signal pins: one for every port bit, each on an edge that the level offers
    set expected {}
    foreach port $ports {
        lassign $port name direction
        dict set expected $name $direction
    }
    set allowed [dict get $rules edges]
    set x0 [$bbox xMin]
    set y0 [$bbox yMin]
    set x1 [$bbox xMax]
    set y1 [$bbox yMax]
    set edge_counts {}
    set overhangs {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set name [$mterm getName]
        set found [shapes $iterm]
        foreach shape $found {
            lassign $shape layer left bottom right top
            set beyond [expr {max($x0 - $left, $y0 - $bottom, $right - $x1, $top - $y1)}]
            if {$beyond > 0 && (![dict exists $overhangs $name] || $beyond > [dict get $overhangs $name])} {
                dict set overhangs $name $beyond
            }
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {![dict exists $expected $name]} {
            fail "pin $name is not a port of the netlist"
            continue
        }
        set direction [string tolower [$mterm getIoType]]
        if {$direction ne [dict get $expected $name]} {
            fail "pin $name is [string tolower $direction] in the abstract, [dict get $expected $name] in the netlist"
        }
        dict unset expected $name
        if {![llength $found]} {
            fail "pin $name has no shape on a routing layer"
            continue
        }
        set edges {}
        foreach shape $found {
            lassign $shape layer left bottom right top
            if {$left <= $x0} { lappend edges west }
            if {$right >= $x1} { lappend edges east }
            if {$bottom <= $y0} { lappend edges south }
            if {$top >= $y1} { lappend edges north }
        }
        set edges [lsort -unique $edges]
        set offered [lmap edge $edges {expr {$edge in $allowed ? $edge : [continue]}}]
        if {![llength $offered]} {
            fail "pin $name touches no edge of [join $allowed {, }] (edges: [join $edges {, }])"
            continue
        }
        dict incr edge_counts [lindex $offered 0]
    }
    dict for {name direction} $expected {
        fail "port $name of the netlist has no pin in the abstract"
    }
    puts "signal pins by edge: $edge_counts"

    # Supply pins on the layer the level above connects to
    foreach {net use} {VDD POWER VSS GROUND} {
        set iterm [$inst findITerm $net]
        if {$iterm eq "NULL"} {
            fail "no supply pin $net"
            continue
        }
        if {[[$iterm getMTerm] getSigType] ne $use} {
            fail "$net is of use [[$iterm getMTerm] getSigType], not $use"
        }
        set layers [lsort -unique [lmap shape [shapes $iterm] {lindex $shape 0}]]
        if {$layers ne [dict get $rules supply_layer]} {
            fail "$net has shapes on [join $layers {, }], not on [dict get $rules supply_layer] alone"
        }
        puts "$net: [llength [shapes $iterm]] shapes on [join $layers {, }]"
    }

    # Blockages: whole outline on every layer the level keeps, none where it is open
    set covered {}
    set obstructed {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
            continue
        }
        lappend obstructed [$layer getName]
        set beyond [expr {max(-[$box xMin], -[$box yMin], [$box xMax] - $width, [$box yMax] - $height)}]
        if {$beyond > 0 && (![dict exists $overhangs "blockage on [$layer getName]"]
                            || $beyond > [dict get $overhangs "blockage on [$layer getName]"])} {
            dict set overhangs "blockage on [$layer getName]" $beyond
        }
        if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
            lappend covered [$layer getName]
        }
    }
    foreach layer [dict get $rules blocked] {
        if {$layer ni $covered} {
            fail "$layer is not blocked over the whole outline"
        }
    }
    foreach layer [dict get $rules open] {
        if {$layer in $obstructed} {
            fail "$layer carries blockages, where the level above must reach the pins"
        }
    }
    puts "blocked in full: [join [lsort -unique $covered] { }]"

    # Shapes beyond the outline are reported, not failed: the abstract shows
    # the layout as drawn.
    dict for {name beyond} $overhangs {
        if {![string match "blockage on *" $name]} {
            set name "pin $name"
        }
        puts [format "note: %s reaches %.3f um beyond the outline" $name [expr {double($beyond) / $dbu}]]
    }
    finish
}

if {$kind ne "liberty"} {
    error "VIEW_KIND is lef or liberty, not $kind"
}

# Timing view
read_liberty $view
set library_cell [get_lib_cells -quiet */$design]
if {[llength $library_cell] != 1} {
    fail "the timing view has no cell $design"
    finish
}

# Wrapper with the netlist's ports, each tied straight to the instance
set wrapper $out/${design}_view_check.v
set channel [open $wrapper w]
set buses {}
foreach port $ports {
    lassign $port name direction bus
    dict lappend buses $bus [list $name $direction]
}
puts $channel "module ${design}_view_check ([join [dict keys $buses] {, }]);"
dict for {bus bits} $buses {
    set direction [lindex $bits 0 1]
    if {[llength $bits] == 1 && [lindex $bits 0 0] eq $bus} {
        puts $channel "  $direction $bus;"
    } else {
        regexp {\[(\d+)\]} [lindex $bits 0 0] - msb
        regexp {\[(\d+)\]} [lindex $bits end 0] - lsb
        puts $channel "  $direction \[$msb:$lsb\] $bus;"
    }
}
puts $channel "  $design u_unit ([join [lmap bus [dict keys $buses] {string cat . $bus ( $bus )}] {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $wrapper
if {[catch {link_design ${design}_view_check} message]} {
    fail "the wrapper does not link: $message"
    finish
}
if {[get_property [get_cells u_unit] ref_name] ne $design} {
    fail "u_unit is not linked to the view's $design"
}

# Every port bit reaches a pin of the view
set unlinked {}
foreach port $ports {
    set name [lindex $port 0]
    set pin [get_pins -quiet "u_unit/$name"]
    if {[llength $pin] != 1 || [llength [get_nets -quiet -of_objects $pin]] != 1} {
        lappend unlinked $name
        fail "port $name has no pin on the view's cell"
    }
}

# Insertion delay inside the unit, midway between the view's shortest and
# longest clock tree path at the smallest input slew, by clock
set channel [open $view]
set liberty [read $channel]
close $channel
proc insertion {clock} {
    set start [string first "pin(\"$clock\")" $::liberty]
    if {$start < 0} {
        error "no pin $clock in the view"
    }
    set end [string first "\n    pin(" $::liberty [expr {$start + 1}]]
    set group [string range $::liberty $start [expr {$end < 0 ? "end" : $end}]]
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $type;" $group]
        if {$at < 0 || ![regexp {cell_rise[^"]*"(-?[0-9.]+)[,"].*?cell_fall[^"]*"(-?[0-9.]+)[,"]} \
                [string range $group $at end] - rise fall]} {
            error "no $type for $clock in the view"
        }
        lappend values $rise $fall
    }
    return [expr {([tcl::mathop::+ {*}$values]) / 4.0}]
}

# Budgets of the specification, in ps, against the unit's mean clock arrival:
# the view's arcs count from the clock port, so each port delay gets the
# insertion delay of its clock added.
set uncertainty_setup 35
set uncertainty_hold 8
proc clock {name period} {
    create_clock -name $name -period $period [get_ports $name]
    set ::latency($name) [insertion $name]
    puts [format "%s: period %d ps, insertion %.1f ps" $name $period $::latency($name)]
}
proc inputs {clock late early patterns} {
    set targets [get_ports -filter "direction == input" $patterns]
    set_input_delay -clock $clock -max [expr {$late + $::latency($clock)}] $targets
    set_input_delay -clock $clock -min [expr {$early + $::latency($clock)}] $targets
}
proc outputs {clock late early patterns} {
    set targets [get_ports -filter "direction == output" $patterns]
    set_output_delay -clock $clock -max [expr {$late - $::latency($clock)}] $targets
    set_output_delay -clock $clock -min [expr {$early - $::latency($clock)}] $targets
}

# Core period and the tile's lane, result and sequencer budgets of the grade,
# then the budget of any port group that differs from its class, by name
lassign {1176 575 800 400} core_period lane_budget result_budget sequencer_budget
set group_budgets {}
if {[info exists ::env(VIEW_BUDGETS)] && $::env(VIEW_BUDGETS) ne ""} {
    set group_budgets [lassign $::env(VIEW_BUDGETS) core_period lane_budget result_budget sequencer_budget]
}
set budgets [dict create seq_en $sequencer_budget round_load 400 round_data 450 corr_data $result_budget]
if {[llength $group_budgets] % 2} {
    error "VIEW_BUDGETS: '$group_budgets' names a port group without its budget"
}
foreach {group budget} $group_budgets {
    if {![dict exists $budgets $group]} {
        error "VIEW_BUDGETS: no port group $group, only [join [dict keys $budgets] {, }]"
    }
    dict set budgets $group $budget
}
foreach budget [concat $core_period $lane_budget $result_budget $sequencer_budget [dict values $budgets]] {
    if {![string is integer -strict $budget]} {
        error "VIEW_BUDGETS: '$budget' is not a budget in ps"
    }
}

# Ports held constant in func, and inputs that the unit never reads
set static {scan_en test_mode}
set unread {}

if {$design eq "swd_tile"} {
    clock clk $core_period
    inputs clk $lane_budget -10 {east_in* west_in* scan_in*}
    outputs clk $lane_budget -10 {east_out* west_out* scan_out*}
    inputs clk $sequencer_budget -10 {rst_n seq_cmd* cfg_*}
    inputs clk [dict get $budgets seq_en] -10 {seq_en}
    inputs clk [dict get $budgets round_load] -10 {round_load}
    inputs clk [dict get $budgets round_data] -10 {round_data*}
    outputs clk $result_budget -10 {seq_settled seq_peeled seq_fault}
    outputs clk [dict get $budgets corr_data] -10 {corr_data*}
} else {
    clock core_clk $core_period
    clock fabric_clk 2000
    clock test_clk 10000
    inputs core_clk 470 0 {cl_valid cl_first cl_data* pf_ready}
    outputs core_clk 470 0 {cl_ready pf_valid pf_first pf_data*}
    inputs fabric_clk 1000 0 {ahb_*}
    outputs fabric_clk 1000 0 {ahb_*}
    inputs test_clk 2000 0 {test_tms test_tdi}
    outputs test_clk 2000 0 {test_tdo}

    # Resets are released within one core period, and the scan ports carry no
    # data in func, so they are bounded as the unit's own constraints bound
    # them, with no hold check.
    inputs core_clk 0 0 {core_rst_n}
    inputs fabric_clk 0 0 {fabric_rst_n}
    inputs test_clk 0 0 {test_rst_n}
    set_max_delay $core_period -from [get_ports {core_rst_n fabric_rst_n test_rst_n}]
    set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n test_rst_n}]
    inputs core_clk 0 0 {scan_in*}
    outputs core_clk 0 0 {scan_out*}
    set_max_delay 5000 -from [get_ports scan_in*]
    set_max_delay 5000 -to [get_ports scan_out*]
    set_false_path -hold -from [get_ports scan_in*]
    set_false_path -hold -to [get_ports scan_out*]

    # Burst and protection attributes, htrans[0] and the write data above the
    # register bits are not read
    lappend unread {*}[lmap port $ports {
        set name [lindex $port 0]
        expr {[regexp {^(ahb_hburst|ahb_hprot)\[|^ahb_htrans\[0\]$} $name]
              || ([regexp {^ahb_hwdata\[(\d+)\]$} $name - bit] && $bit >= 2) ? $name : [continue]}
    }]
}
# The view's arcs count from the clock port only with propagated clocks; ideal
# ones would move them by the clock tree path once more.
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup $uncertainty_setup [all_clocks]
set_clock_uncertainty -hold $uncertainty_hold [all_clocks]
set_case_analysis 0 [get_ports $static]

# Every other port bit starts or ends a timed path
set clocks [lmap clock [all_clocks] {get_name $clock}]
set timed 0
set unconstrained {}
foreach port $ports {
    lassign $port name direction
    if {$name in $clocks || $name in $static || $name in $unlinked} {
        continue
    }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    with_output_to_variable paths {report_checks $side [get_ports $name] -path_delay max -format end}
    set found [expr {![regexp {No paths found} $paths] && [regexp {\S+\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+} $paths]}]
    if {$name in $unread} {
        if {$found} {
            fail "port $name is taken as unread, but the view times it"
        }
        continue
    }
    if {!$found} {
        lappend unconstrained $name
        fail "port $name starts or ends no timed path"
        continue
    }
    incr timed
}
with_output_to_variable gaps {check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock}
foreach line [split $gaps "\n"] {
    if {[regexp {^Warning|[0-9]+ (input|output|unconstrained|register)} $line]} {
        fail "check_setup: [string trim $line]"
    }
}

# Slack of the view under the budgets
set report $out/[file rootname [file tail $view]].rpt
report_checks -path_delay max -group_path_count 5 -format full_clock > $report
report_checks -path_delay min -group_path_count 5 -format full_clock >> $report
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "ports: %d timed, %d clocks, %d static, %d unread, %d unlinked, %d unconstrained" \
    $timed [llength $clocks] [llength $static] [llength $unread] [llength $unlinked] [llength $unconstrained]]
puts [format "worst slack: setup %.1f ps, hold %.1f ps" $setup $hold]
if {$setup < 0 || $hold < 0} {
    fail [format "the view misses the budgets: setup %.1f ps, hold %.1f ps (see %s)" $setup $hold $report]
}
finish
