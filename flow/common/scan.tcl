# Scan insertion on the database: flop swap after the floorplan, chains stitched by location after placement

# swap_scan_flops ENABLE_PORT ?SKIP_PATTERNS? -- every DFFHQNx<n> not matching a pattern becomes SDFHx<n> in the same place and region, SE on ENABLE_PORT's net; returns the names
proc swap_scan_flops {enable_port {skip_patterns {}}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set swapped {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] - drive suffix]} {
            continue
        }
        set skip 0
        foreach pattern $skip_patterns {
            if {[string match $pattern $name]} {
                set skip 1
            }
        }
        if {$skip} {
            continue
        }

        # QN of the scan flop is also the inverse of D, so the logic keeps its polarity.
        set master [$db findMaster SDFHx${drive}_$suffix]
        set nets {}
        foreach pin {D CLK QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        set location [$inst getLocation]
        set status [$inst getPlacementStatus]
        set orient [$inst getOrient]
        set region [$inst getRegion]
        odb::dbInst_destroy $inst

        set flop [odb::dbInst_create $block $master $name]
        foreach {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $enable_net
        if {$region ne "NULL"} {
            $region addInst $flop
        }
        if {$status ne "NONE"} {
            $flop setOrient $orient
            $flop setLocation {*}$location
            $flop setPlacementStatus $status
        }
        lappend swapped $name
    }
    return $swapped
}

# Net on an instance pin, made if the pin has none
proc scan_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block [$block makeNewNetName]]
        $iterm connect $net
    }
    return $net
}

# Drops the cells left driving nothing once a port is taken off its tie
proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        set driver [$iterm getInst]
    }
    set inputs {}
    if {$driver ne ""} {
        set outputs 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal]} {
                incr outputs
            } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        if {$outputs > 1} {
            return
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dead_drivers $input
    }
}

# Serpentine key: bands of four rows, alternate bands run in opposite directions
proc serpentine_order {flops upward} {
    set keyed {}
    set band_height [expr {4 * [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]}]
    foreach flop $flops {
        set box [$flop getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set band [expr {$y / $band_height}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $flop]
    }
    set sorted [lsort -integer -index 1 $keyed]
    set sorted [lsort -integer -index 0 $sorted]
    if {!$upward} {
        set sorted [lreverse $sorted]
    }
    set order {}
    foreach entry $sorted {
        lappend order [lindex $entry 2]
    }
    return $order
}

# stitch_scan_chains IN_PORTS OUT_PORTS ?FLOPS? -- one chain per port pair over the placed scan flops (default all SDFH with SI open), west to east in stripes of equal count; returns the chains as lists of instance names
proc stitch_scan_chains {in_ports out_ports {flops {}}} {
    set block [ord::get_db_block]
    if {[llength $flops] == 0} {
        foreach inst [$block getInsts] {
            set scan_input [$inst findITerm SI]
            if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
                lappend flops $inst
            }
        }
    } else {
        set names $flops
        set flops {}
        foreach name $names {
            lappend flops [$block findInst $name]
        }
    }

    # Stripes of equal count by x
    set keyed {}
    foreach flop $flops {
        set box [$flop getBBox]
        lappend keyed [list [expr {[$box xMin] + [$box xMax]}] $flop]
    }
    set by_x {}
    foreach entry [lsort -integer -index 0 $keyed] {
        lappend by_x [lindex $entry 1]
    }
    set count [llength $in_ports]
    set total [llength $by_x]

    set chains {}
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {$k * $total / $count}]
        set last [expr {($k + 1) * $total / $count - 1}]
        set stripe [lrange $by_x $first $last]

        # Up the west half of the stripe and down the east half, so that both
        # ends of the chain lie at the south edge.
        set middle [expr {[llength $stripe] / 2}]
        set order [concat [serpentine_order [lrange $stripe 0 [expr {$middle - 1}]] 1] \
            [serpentine_order [lrange $stripe $middle end] 0]]

        set net [[$block findBTerm [lindex $in_ports $k]] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [lindex $in_ports $k]]
            [$block findBTerm [lindex $in_ports $k]] connect $net
        }
        set chain {}
        foreach flop $order {
            [$flop findITerm SI] connect $net
            set net [scan_pin_net $flop QN]
            lappend chain [$flop getName]
        }

        # The output port leaves its tie and takes the last flop, through a
        # buffer when that flop already drives a port.
        set out_bterm [$block findBTerm [lindex $out_ports $k]]
        set old_net [$out_bterm getNet]
        if {$old_net ne "NULL"} {
            $out_bterm disconnect
            remove_dead_drivers $old_net
        }
        if {[llength [$net getBTerms]] > 0} {
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] \
                "[string map {[ _ ] {}} [lindex $out_ports $k]]_buffer"]
            [$buffer findITerm A] connect $net
            set net [odb::dbNet_create $block [$block makeNewNetName]]
            [$buffer findITerm Y] connect $net
            $buffer setLocation {*}[[lindex $order end] getLocation]
            $buffer setPlacementStatus PLACED
        }
        $out_bterm connect $net
        lappend chains $chain
    }
    return $chains
}

# report_scan_chains CHAINS FILE -- length, estimated wire and end flops of each chain
proc report_scan_chains {chains file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set report [open $file w]
    puts $report [format "%-6s %7s %10s  %s" chain flops wire_um "first ... last"]
    set k 0
    foreach chain $chains {
        set wire 0
        set previous {}
        foreach name $chain {
            set box [[$block findInst $name] getBBox]
            set point [list [$box xMin] [$box yMin]]
            if {$previous ne ""} {
                set wire [expr {$wire + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
            }
            set previous $point
        }
        puts $report [format "%-6d %7d %10.1f  %s ... %s" $k [llength $chain] [expr {double($wire) / $dbu}] \
            [string map {\\ {}} [lindex $chain 0]] [string map {\\ {}} [lindex $chain end]]]
        incr k
    }
    close $report
}
