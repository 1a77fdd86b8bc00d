# Timing session of one level's final layout, for the hand-off's constraint steps

set flow_dir [file normalize [file join [file dirname [info script]] ..]]

proc readable {path} {
    if {![file isfile $path] || ![file readable $path]} {
        error "cannot read $path"
    }
    return $path
}

# Libraries of each corner, the final database and its extracted wires. The
# top links each corner's tile view and the SRAM's typical model, which
# stands in at every corner.
proc read_level {design database corners {tile_views {}}} {
    set platform $::env(PLATFORM_DIR)
    source $::flow_dir/$design/settings.tcl
    define_corners {*}$corners
    foreach corner $corners {
        set kit_corner [dict get {slow SS typical TT fast FF} $corner]
        foreach vt {L R SL} {
            foreach {family release} $liberty_releases {
                read_liberty -corner $corner [readable $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${kit_corner}_nldm_$release]
            }
        }
        if {$design eq "swd_top"} {
            read_liberty -corner $corner [readable $platform/lib/NLDM/fakeram_256x128.lib]
            read_liberty -corner $corner [readable $tile_views/swd_tile_$corner.lib]
        }
    }

    # Timer settings of the tool layer, so that cells read as at sign-off
    if {[info exists ::env(TIMER_SETTINGS)]} {
        uplevel #0 $::env(TIMER_SETTINGS)
    }

    read_db [readable $database/6_final.odb]
    set block [ord::get_db_block]
    if {[$block getName] ne $design} {
        error "$database/6_final.odb holds [$block getName], not $design"
    }
    read_spef [readable $database/6_final.spef]
    set ::clock_tree_built 1
}

# {clock pin} of every port delay that counts from a register, as the timer
# holds the constraints
proc reference_pins {scratch} {
    write_sdc -no_timestamp $scratch
    set channel [open $scratch]
    set written [read $channel]
    close $channel
    file delete $scratch
    set found {}
    foreach line [split $written \n] {
        if {![regexp {^set_(input|output)_delay } $line]} {
            continue
        }
        if {![regexp -- {-clock \[get_clocks \{([^\}]+)\}\]} $line - clock]} {
            continue
        }
        if {[regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line - pin]} {
            dict set found $clock $pin 1
        } else {
            dict set found $clock {} 1
        }
    }
    return [dict map {clock pins} $found {lsort [dict keys $pins]}]
}
