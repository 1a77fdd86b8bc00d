# Static drop of one level's supply grid at a multiple of its full-load power

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set scale $::env(SCALE)
set out $::env(OUT)
set_thread_count $::env(THREADS)
file mkdir $out

proc readable {path} {
    if {![file isfile $path] || ![file readable $path]} {
        error "cannot read $path"
    }
    return $path
}

if {$level ni {tile top}} {
    error "LEVEL is $level, expected tile or top"
}
if {![string is double -strict $scale] || $scale < 1.0} {
    error "SCALE is $scale, expected a factor of 1 or more"
}
set supply_volts 0.7
set nets [dict create VDD $supply_volts VSS 0.0]
set sources [dict create]
foreach net [dict keys $nets] {
    dict set sources $net [readable [file join $::env(SOURCES) $net.vsrc]]
}

# Full-load power by part
# The tile is analysed with the cells of its worst instance, and at the top
# each tile counts with its own power at its supply pins.
set tile_power [dict create]
set results [open [readable $::env(POWER_RESULTS)]]
foreach line [split [read $results] \n] {
    if {[regexp {^part (u_tile_[0-7]) \S+ \S+ \S+ (\S+)$} $line - tile total]} {
        dict set tile_power $tile $total
    }
}
close $results
if {[dict size $tile_power] != 8} {
    error "$::env(POWER_RESULTS) gives the power of [dict size $tile_power] tiles, 8 expected"
}
set worst_tile [lindex [lsort -real -decreasing -stride 2 -index 1 $tile_power] 0]

# Cell power
# Names are compared without their escapes, which the timing tool and the
# database write differently.
set cell_power [dict create]
set instances [open [readable $::env(INSTANCE_POWER)]]
gets $instances header
if {[lindex [split $header \t] 0] ne "instance"} {
    error "$::env(INSTANCE_POWER) has no header line"
}
while {[gets $instances line] >= 0} {
    lassign [split $line \t] name - - - total
    if {![string is double -strict $total]} {
        error "$::env(INSTANCE_POWER): line not understood: $line"
    }
    set name [string map {\\ {}} $name]
    if {$level eq "tile"} {
        if {![string match $worst_tile/* $name]} {
            continue
        }
        set name [string range $name [string length $worst_tile/] end]
    } elseif {[string match u_tile_* $name]} {
        continue
    }
    dict set cell_power $name $total
}
close $instances
if {[dict size $cell_power] == 0} {
    error "$::env(INSTANCE_POWER) holds no cell of the $level"
}

# Layout and wire resistance
# A Liberty file sets the units that the platform's layer values are given in.
# The platform gives M8 and M9 no resistance, so they take the extraction
# rules' values.
read_db [readable $::env(DB)]
read_liberty [readable $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz]
source [readable $platform/setRC.tcl]
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set block [ord::get_db_block]
if {[$block getName] ne "swd_$level"} {
    error "$::env(DB) holds [$block getName], not swd_$level"
}

# Power of every instance
# Cells left out would be priced by the timing tool at a default activity, so
# every instance gets a power, fill and taps none.
set sram_power [expr {$::env(SRAM_MW) * 1e-3}]
set matched 0
set set_power 0.0
set tile_instances {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {$master eq "swd_tile"} {
        if {![dict exists $tile_power $name]} {
            error "no full-load power for tile $name"
        }
        set watts [dict get $tile_power $name]
        lappend tile_instances $name
    } elseif {$master eq "fakeram_256x128"} {
        # The SRAM's own power view is replaced by the estimate
        set watts $sram_power
        if {[dict exists $cell_power $name]} {
            incr matched
        }
    } elseif {[dict exists $cell_power $name]} {
        set watts [dict get $cell_power $name]
        incr matched
    } else {
        set watts 0.0
    }
    set watts [expr {$watts * $scale}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set set_power [expr {$set_power + $watts}]
}
if {$matched != [dict size $cell_power]} {
    error "[expr {[dict size $cell_power] - $matched}] of [dict size $cell_power] cells with power are not in $::env(DB)"
}
if {$level eq "top" && [llength $tile_instances] != 8} {
    error "[llength $tile_instances] tile instances in $::env(DB), 8 expected"
}

# Feed points of the worst tile
# The top's straps feed a tile's M6 pins through the vias over them; their
# centres, moved into the tile's own frame, feed the tile's analysis.
if {$level eq "top"} {
    set tile [$block findInst $worst_tile]
    if {[$tile getOrient] ne "R0"} {
        error "$worst_tile is placed [$tile getOrient], and only R0 is mapped into the tile's frame"
    }
    lassign [$tile getLocation] origin_x origin_y
    set units [$block getDbUnitsPerMicron]
    set box [$tile getBBox]
    file mkdir $out/feeds
    dict for {net volts} $nets {
        set feeds {}
        foreach wire [[$block findNet $net] getSWires] {
            foreach shape [$wire getWires] {
                if {![$shape isVia]} {
                    continue
                }
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getBlockVia]
                }
                if {[[$via getBottomLayer] getName] ne "M6"} {
                    continue
                }
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
                    continue
                }
                lappend feeds [format "%.3f, %.3f, %.3f, %s" [expr {($x - $origin_x) / double($units)}] \
                    [expr {($y - $origin_y) / double($units)}] [expr {min([$shape getDX], [$shape getDY]) / double($units)}] $volts]
            }
        }
        if {[llength $feeds] == 0} {
            error "no $net via from the top's straps lands on $worst_tile"
        }
        set file [open $out/feeds/$net.vsrc w]
        puts $file [join $feeds \n]
        close $file
        puts "$worst_tile: [llength $feeds] $net feed points"
    }
}

# Outlines of the die and the macros, for the drop map
set units [$block getDbUnitsPerMicron]
set outlines [open $out/outlines.txt w]
foreach {kind name box} [list die [$block getName] [$block getDieArea]] {
    puts $outlines [format "%s %s %.3f %.3f %.3f %.3f" $kind $name [expr {[$box xMin] / double($units)}] \
        [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $outlines [format "macro %s %.3f %.3f %.3f %.3f" [$inst getName] [expr {[$box xMin] / double($units)}] \
            [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
    }
}
close $outlines

# Drop on each rail
# The worst drop is read from the pins' voltages, so an analysis that wrote
# no pins cannot pass for one without drop.
set summary [open $out/ir.txt w]
puts $summary "level $level"
puts $summary "scale $scale"
puts $summary "worst_tile $worst_tile"
puts $summary [format "power_w %.6e" $set_power]
dict for {net volts} $nets {
    set_pdnsim_net_voltage -net $net -voltage $volts
}
dict for {net volts} $nets {
    set voltages $out/$net.voltage.csv
    file delete $voltages
    analyze_power_grid -net $net -vsrc [dict get $sources $net] -voltage_file $voltages
    set file [open [readable $voltages]]
    gets $file header
    if {[lrange [split $header ,] end-2 end] ne {{X location} {Y location} Voltage}} {
        error "$voltages: header not understood: $header"
    }
    set pins 0
    set worst 0.0
    set sum 0.0
    while {[gets $file line] >= 0} {
        set voltage [lindex [split $line ,] end]
        if {![string is double -strict $voltage]} {
            error "$voltages: line not understood: $line"
        }
        set drop [expr {abs($voltage - $volts)}]
        set worst [expr {max($worst, $drop)}]
        set sum [expr {$sum + $drop}]
        incr pins
    }
    close $file
    if {$pins == 0} {
        error "$voltages lists no pins"
    }
    puts $summary [format "drop %s worst_v %.6e mean_v %.6e pins %d" $net $worst [expr {$sum / $pins}] $pins]
    puts [format "%s %s: worst drop %.3f mV over %d pins at %.3f mW" $level $net [expr {$worst * 1e3}] $pins \
        [expr {$set_power * 1e3}]]
}
close $summary
