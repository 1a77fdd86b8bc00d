# SLVT in place on the cells of the paths that miss setup at the slow corner
#
# The three flavours share footprints and pins, so a swap leaves placement and
# wires as they are. A cell is not swapped where its hold slack at any corner
# is below the guard, because the faster cell takes that margin away.

proc slvt_twin {master} {
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master - base]} {
        return ""
    }
    set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
    if {[llength $twin] == 0} {
        return ""
    }
    return [lindex $twin 0]
}

proc logic_cell_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName]]} {
            incr count
        }
    }
    return $count
}

proc swap_candidate {pin hold_guard} {
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        return ""
    }
    set inst [get_property $pin instance]
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    # Clock tree, clock gates and hold delay cells stay as they are
    if {[regexp {(^|/)clk(buf|load)} $name] || [regexp {^(ICG|HB)} $master]} {
        return ""
    }
    set hold [get_property $pin slack_min]
    if {$hold eq "" || $hold < $hold_guard} {
        return ""
    }
    set twin [slvt_twin $master]
    if {$twin eq ""} {
        return ""
    }
    return [list $name $twin]
}

proc swap_to_slvt {setup_margin hold_guard share report_file} {
    set limit [expr {int($share * [logic_cell_count])}]
    set report [open $report_file w]
    puts $report [format "setup before %.1f ps, hold before %.1f ps, at most %d cells" \
        [worst_slack -max] [worst_slack -min] $limit]
    set swapped 0
    set round 0
    while {$swapped < $limit} {
        incr round
        set paths [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 200 \
            -endpoint_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            break
        }
        set changed 0
        foreach path $paths {
            foreach point [get_property $path points] {
                set candidate [swap_candidate [get_property $point pin] $hold_guard]
                if {$candidate eq "" || $swapped >= $limit} {
                    continue
                }
                lassign $candidate name twin
                replace_cell $name $twin
                puts $report [format "%3d %s %s" $round $name [get_name $twin]]
                incr swapped
                incr changed
            }
        }
        puts [format "round %d: %d paths below %.1f ps, %d cells swapped, setup %.1f ps" \
            $round [llength $paths] $setup_margin $changed [worst_slack -max]]
        if {$changed == 0} {
            break
        }
    }
    puts $report [format "setup after %.1f ps, hold after %.1f ps, %d cells swapped in %d rounds" \
        [worst_slack -max] [worst_slack -min] $swapped $round]
    close $report
    return $swapped
}
