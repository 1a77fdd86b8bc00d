# Spare cell groups

# place_spare_groups PREFIX MASTERS TIE_MASTER POINTS -- one group at each point
# {x y} in um: a tie-low cell (K = 0) and MASTERS abutted in the row nearest the point,
# from the point eastwards to the first free span. Fixed cells, macros with their
# halos and fences stay clear. Every input of the group, the flop's clock
# included, hangs on the group's tie net, and every output stays open. The cells
# are FIRM, so placement keeps them where they are. Returns the instance names.
proc place_spare_groups {prefix masters tie_master points} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]

    set blocked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set halo [$inst getHalo]
            if {$halo ne "NULL"} {
                lappend blocked [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
            } else {
                lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set group_masters {}
    set group_width 0
    foreach name [concat [list $tie_master] $masters] {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spare cells: no master $name"
        }
        lappend group_masters $master
        incr group_width [$master getWidth]
    }

    set rows [$block getRows]
    set names {}
    set group 0
    foreach point $points {
        lassign $point px py
        set target_y [expr {round($py * $dbu)}]

        # Rows by distance from the point
        set candidates {}
        foreach row $rows {
            set box [$row getBBox]
            lappend candidates [list [expr {abs([$box yMin] - $target_y)}] $row]
        }
        set placed 0
        foreach entry [lsort -integer -index 0 $candidates] {
            set row [lindex $entry 1]
            set box [$row getBBox]
            set site_width [[$row getSite] getWidth]
            set x [expr {[$box xMin] + max(0, round(($px * $dbu - [$box xMin]) / double($site_width))) * $site_width}]
            while {$x + $group_width <= [$box xMax]} {
                set clash {}
                foreach area $blocked {
                    lassign $area x0 y0 x1 y1
                    if {$x < $x1 && $x + $group_width > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                        set clash $x1
                        break
                    }
                }
                if {$clash eq ""} {
                    break
                }
                set x [expr {[$box xMin] + int(ceil(double($clash - [$box xMin]) / $site_width)) * $site_width}]
            }
            if {$x + $group_width > [$box xMax]} {
                continue
            }

            set tie_net [odb::dbNet_create $block "${prefix}${group}_tie"]
            set cell_x $x
            set index 0
            foreach master $group_masters {
                set name "${prefix}${group}_$index"
                set inst [odb::dbInst_create $block $master $name]
                $inst setOrient [$row getOrient]
                $inst setLocation $cell_x [$box yMin]
                $inst setPlacementStatus FIRM
                foreach iterm [$inst getITerms] {
                    set type [[$iterm getMTerm] getSigType]
                    if {$type in {POWER GROUND}} {
                        continue
                    }
                    if {$index == 0 && [$iterm isOutputSignal]} {
                        $iterm connect $tie_net
                    } elseif {$index > 0 && [$iterm isInputSignal]} {
                        $iterm connect $tie_net
                    }
                }
                lappend names $name
                incr cell_x [$master getWidth]
                incr index
            }
            lappend blocked [list $x [$box yMin] $cell_x [$box yMax]]
            set placed 1
            break
        }
        if {!$placed} {
            error [format "spare cells: no free row for group %d near (%.1f, %.1f)" $group $px $py]
        }
        incr group
    }
    global_connect
    return $names
}

# spare_grid X0 Y0 X1 Y1 COLUMNS ROWS -- the centres of a COLUMNS x ROWS grid over a box in um
proc spare_grid {x0 y0 x1 y1 columns rows} {
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
                [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]]
        }
    }
    return $points
}

# report_spare_groups NAMES FILE -- each spare cell with its master and place
proc report_spare_groups {names file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set channel [open $file w]
    puts $channel [format "%d spare cells" [llength $names]]
    foreach name $names {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        puts $channel [format "%-20s %-24s %9.3f %9.3f" $name [[$inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    close $channel
}
