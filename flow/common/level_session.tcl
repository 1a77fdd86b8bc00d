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

# What a shipped file may hold: SDC commands and object queries, each with
# literal arguments
set sdc_commands {
    create_clock create_generated_clock current_design group_path set_case_analysis set_clock_gating_check
    set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty
    set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load set_ideal_network
    set_input_delay set_input_transition set_load set_max_capacitance set_max_delay set_max_fanout
    set_max_time_borrow set_max_transition set_min_delay set_multicycle_path set_output_delay
    set_propagated_clock set_sense set_timing_derate set_units
}
set sdc_queries {
    all_clocks all_inputs all_outputs all_registers get_cells get_clocks get_lib_cells get_lib_pins
    get_libs get_nets get_pins get_ports
}

# Faults that keep a file from being plain SDC, one a line. Each command runs
# in a safe interpreter that holds only the SDC commands and object queries,
# as stubs, and no variable, so that control flow, a variable or any other
# command stops it.
proc plain_sdc_faults {path} {
    set channel [open [readable $path]]
    set text [read $channel]
    close $channel

    set checker [interp create -safe]
    # Some of Tcl's own variables outlive unset or are never listed, so a
    # read of any of them fails instead.
    $checker eval {
        foreach name [concat [info vars] tcl_precision errorInfo errorCode] {
            catch {unset $name}
            trace add variable $name read refuse_variable
        }
    }
    interp alias $checker refuse_variable {} apply {args {error "no variable is plain SDC"}}
    foreach name [$checker eval {info commands}] {
        $checker hide $name
    }
    foreach space [$checker invokehidden namespace children ::] {
        $checker invokehidden namespace delete $space
    }
    foreach name [concat $::sdc_commands $::sdc_queries] {
        interp alias $checker $name {} list
    }

    set faults {}
    set commands 0
    set command ""
    set number 0
    foreach line [split $text \n] {
        incr number
        if {$command eq ""} {
            set first $number
            if {[regexp {^\s*(#|$)} $line]} {
                continue
            }
        }
        append command $line \n
        if {![info complete $command]} {
            continue
        }
        regexp {^\s*([^\s;]+)} $command - head
        if {$head ni $::sdc_commands} {
            lappend faults "line $first: $head is not an SDC command"
        } elseif {[catch {$checker eval $command} message]} {
            if {[regexp {can't read "([^"]+)"} $message - name]} {
                set message "$head reads the variable $name"
            } elseif {[regexp {invalid command name "([^"]+)"} $message - name]} {
                set message "$head calls $name, which is neither an SDC command nor an object query"
            }
            lappend faults "line $first: $message"
        } elseif {[regexp {\{\*\}[^\s\]]} $command]} {
            lappend faults "line $first: $head expands a list into its arguments"
        } else {
            incr commands
        }
        set command ""
    }
    if {$command ne ""} {
        lappend faults "line $first: the command is never closed"
    }
    interp delete $checker
    if {!$commands && ![llength $faults]} {
        lappend faults "no SDC command"
    }
    return $faults
}
