# Clock trees of the top, SRAM clocks taken early, then setup and hold repair

source [file join [file dirname [info script]] corners.tcl]

read_db $build/3_place.odb
read_top_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clocks off the tree
# The tree builder would give the SRAMs a macro tree of their own and clock
# them well before the registers. Their pins are taken off here and hung on
# the register tree once it stands.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend srams $inst
    }
}
set core_root [[[lindex $srams 0] findITerm clk] getNet]
foreach sram $srams {
    if {[[$sram findITerm clk] getNet] ne $core_root} {
        error "[$sram getName] is not clocked from [$core_root getName]"
    }
    [$sram findITerm clk] disconnect
}

# Trees
# The tiles' views carry their insertion delay (max_clock_tree_path), so the
# builder clocks each tile's clk pin that much ahead of the top's registers.
set cts_args {}
if {[info exists ::env(CTS_ARGS)]} {
    set cts_args $::env(CTS_ARGS)
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$cts_args
global_connect
estimate_parasitics -placement

# Free-running nets of the core tree that drive sinks and no tree buffer,
# up to the clock gates. Feeding an SRAM from such a net slows only its own
# few sinks, where a net higher up would shift a whole branch.
proc core_leaf_nets {root} {
    set nets [list $root]
    set leaves {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        set leaf 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
                set leaf 0
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

# SRAM clocks
# Each SRAM clock pin hangs on a buffer beside it, fed from a free-running
# tree net within reach, so that the pin sees its clock sram_clock_advance
# before the registers' mean at the slow corner, give or take
# sram_clock_tolerance. The early clock gives the 50 ps SRAM hold on the
# write data, and the write path has the setup to spare. Earlier still would
# break hold on the read data instead, since the SRAM's clock to output is
# only about 200 ps. The feed is the latest net whose arrival leaves room for
# the buffer, and where that comes out too early the buffer gets delay
# buffers in front of it, one at a time.
proc core_register_mean {} {
    set arrivals {}
    foreach pin [register_clock_pins] {
        set found [clock_at $pin slow]
        if {[lindex $found 0] eq "core_clk"} {
            lappend arrivals [lindex $found 1]
        }
    }
    return [mean $arrivals]
}

set feeds {}
foreach net [core_leaf_nets $core_root] {
    set points {}
    set arrival ""
    foreach iterm [$net getITerms] {
        lappend points [lrange [$iterm getAvgXY] 1 2]
        if {[$iterm isOutputSignal]} {
            set arrival [lindex [clock_at [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slow] 1]
        }
    }
    if {$arrival ne ""} {
        lappend feeds [list $arrival $net $points]
    }
}
set feeds [lsort -real -decreasing -index 0 $feeds]

# Feeds of an SRAM that pass within reach of its clock pin, latest first
proc sram_feeds {sram} {
    lassign [[$sram findITerm clk] getAvgXY] - pin_x pin_y
    set reach [expr {round($::sram_feed_reach * $::dbu)}]
    set found {}
    foreach feed $::feeds {
        lassign $feed arrival net points
        foreach point $points {
            lassign $point x y
            if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach} {
                lappend found [list $arrival $net]
                break
            }
        }
    }
    if {[llength $found] == 0} {
        error "no free-running clock net within $::sram_feed_reach um of [$sram getName]"
    }
    return $found
}

# Joins an SRAM clock pin to a feed net through its buffer and a number of
# delay buffers, made anew each time
proc hang_sram_clock {sram net delays} {
    set name "[string map {. _} [$sram getName]]_clock"
    set buffer [$::block findInst $name]
    if {$buffer eq "NULL"} {
        set pin [$sram findITerm clk]
        set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::sram_clock_buffer] $name]
        set pin_net [odb::dbNet_create $::block "${name}_net"]
        [$buffer findITerm Y] connect $pin_net
        $pin connect $pin_net
        lassign [$pin getAvgXY] - x y
        $buffer setLocation [expr {$x - round(2.0 * $::dbu)}] $y
        $buffer setPlacementStatus PLACED
    }
    for {set stage 0} {[$::block findInst ${name}_delay_$stage] ne "NULL"} {incr stage} {
        odb::dbInst_destroy [$::block findInst ${name}_delay_$stage]
        odb::dbNet_destroy [$::block findNet ${name}_delay_${stage}_net]
    }
    [$buffer findITerm A] disconnect
    lassign [[$buffer findITerm A] getAvgXY] - x y
    for {set stage 0} {$stage < $delays} {incr stage} {
        set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $::sram_delay_buffer] ${name}_delay_$stage]
        [$cell findITerm A] connect $net
        set net [odb::dbNet_create $::block ${name}_delay_${stage}_net]
        [$cell findITerm Y] connect $net
        $cell setLocation [expr {$x - round((2.0 + $stage) * $::dbu)}] $y
        $cell setPlacementStatus PLACED
    }
    [$buffer findITerm A] connect $net
}

proc sram_pin_arrival {sram} {
    return [lindex [clock_at [get_pins [$sram getName]/clk] slow] 1]
}

# Each SRAM starts on its latest feed with no delay buffer. A pin that comes
# out late moves to the latest feed that its measured delay from the feed
# would bring in time, and one that comes out early gets one more delay
# buffer. The registers' mean is taken again each round, since the new loads
# move it a little.
set state [dict create]
foreach sram $srams {
    dict set state [$sram getName] [list 0 0]
    hang_sram_clock $sram [lindex [lindex [sram_feeds $sram] 0] 1] 0
}
for {set round 0} {$round < $sram_clock_rounds} {incr round} {
    global_connect
    estimate_parasitics -placement
    set target [expr {[core_register_mean] - $sram_clock_advance}]
    set early [expr {$target - $sram_clock_tolerance}]
    set late [expr {$target + $sram_clock_tolerance}]
    set changed 0
    foreach sram $srams {
        lassign [dict get $state [$sram getName]] feed delays
        set feeds_in_reach [sram_feeds $sram]
        set arrival [sram_pin_arrival $sram]
        if {$arrival > $late && $feed + 1 < [llength $feeds_in_reach]} {
            set delay [expr {$arrival - [lindex [lindex $feeds_in_reach $feed] 0]}]
            incr feed
            while {$feed + 1 < [llength $feeds_in_reach]
                   && [lindex [lindex $feeds_in_reach $feed] 0] + $delay > $late} {
                incr feed
            }
            set delays 0
        } elseif {$arrival < $early && $delays < $sram_delay_limit} {
            incr delays
        } else {
            continue
        }
        dict set state [$sram getName] [list $feed $delays]
        hang_sram_clock $sram [lindex [lindex $feeds_in_reach $feed] 1] $delays
        incr changed
    }
    if {$changed == 0} {
        break
    }
}
global_connect
estimate_parasitics -placement
set_dont_touch [get_cells {*_u_macro_clock *_u_macro_clock_delay_*}]

set report [open $build/reports/sram_clocks.rpt w]
puts $report [format "registers' mean clock at slow %.1f ps, SRAM pins aimed at %.1f to %.1f ps" \
    [core_register_mean] $early $late]
foreach sram $srams {
    lassign [dict get $state [$sram getName]] feed delays
    lassign [lindex [sram_feeds $sram] $feed] arrival net
    puts $report [format "%-28s fed from %-42s at %6.1f ps, %d delay buffers, pin %6.1f ps" \
        [$sram getName] [$net getName] $arrival $delays [sram_pin_arrival $sram]]
}
close $report

# Port budgets follow the tree
set ::clock_tree_built 1
read_top_constraints
read_shift_constraints
estimate_parasitics -placement
report_stage tree

# Repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold

detailed_placement
optimize_mirroring
global_connect
check_placement

estimate_parasitics -placement
report_stage cts

write_db $build/4_cts.odb
