# Bump feed points on the M9 straps as drawn, as power.sources for the sign-off IR analysis

set m9 [[[ord::get_db] getTech] findLayer M9]

# Centre lines of the M9 straps of one net
proc m9_straps {net_name} {
    set centres {}
    foreach swire [[$::block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $::m9 && ![$box isVia]} {
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
            }
        }
    }
    return [lsort -real -unique $centres]
}

set straps(VDD) [m9_straps VDD]
set straps(VSS) [m9_straps VSS]
set sources(VDD) {}
set sources(VSS) {}

# Each bump feeds the strap of its own net under its pad, at points every
# source_step along the strap within the pad.
set half_pad [expr {$bump_size / 2}]
for {set column 0} {$column < $bump_columns} {incr column} {
    for {set row 0} {$row < $bump_rows} {incr row} {
        set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
        set x [expr {$bump_x0 + $column * $bump_pitch}]
        set y [expr {$bump_y0 + $row * $bump_pitch}]
        set covered 0
        foreach strap $straps($net) {
            if {abs($strap - $x) > $half_pad - $upper_strap_width / 2} {
                continue
            }
            incr covered
            for {set offset [expr {-$half_pad + $source_step / 2}]} {$offset < $half_pad} {set offset [expr {$offset + $source_step}]} {
                lappend sources($net) [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
            }
        }
        if {$covered == 0} {
            error [format "no %s strap on M9 under the bump at (%.3f, %.3f)" $net $x $y]
        }
    }
}

set vdd_bumps [expr {($bump_columns * $bump_rows + 1) / 2}]
set vss_bumps [expr {$bump_columns * $bump_rows / 2}]
set source_points [expr {[llength $sources(VDD)] + [llength $sources(VSS)]}]
set sources_file $build/power_sources.toml
set toml [open $sources_file w]
puts $toml [format "# %d x %d bumps at a %.1f um pitch with %.1f um pads, VDD and VSS alternating" \
    $bump_columns $bump_rows $bump_pitch $bump_size]
puts $toml "\[power\]"
foreach net {VDD VSS} {
    puts $toml "sources.$net = \["
    puts $toml "    [join $sources($net) ",\n    "],"
    puts $toml "\]"
}
close $toml
