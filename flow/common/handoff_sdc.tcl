# Shipped constraints of one level and mode as plain SDC, with the port delays' reference registers written out

set design $::env(DESIGN)
set mode $::env(MODE)
set run $::env(RUN)
set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] level_session.tcl]

set tile_views {}
if {$design eq "swd_top"} {
    set tile_views $::env(TILE_VIEWS)
}
set source_sdc [readable $::env(SOURCE_SDC)]
set channel [open $source_sdc]
set text [read $channel]
close $channel
if {![regexp {^#[^\n]*} $text title]} {
    error "$source_sdc does not begin with its title line"
}

# All three corners are loaded, so that the helper picks the register nearest
# the mean at every corner at once. The shipped file holds one pin for every
# corner the chip times, and a pin picked at the slow corner alone can sit
# several picoseconds off the fast corner's mean, where hold is judged.
set corners {slow typical fast}
read_level $design $::env(DATABASE) $corners $tile_views
read_sdc $source_sdc

# Expansion
#
# The constraints run once more, one command at a time, in a safe interpreter
# where each SDC command writes its own line with the values it was given and
# each object query stands for its own text. Comments stay in place, an if is
# followed into the branch that holds, and variables, loops and the helper
# leave only the commands they gave.
set queries [dict create]
set chosen [dict create]
set recorded {}

proc literal_word {word} {
    if {[string first "query@" $word] >= 0} {
        error "'$word' holds an object query inside a longer word"
    }
    return [list $word]
}

proc sdc_word {word} {
    if {[dict exists $::queries $word]} {
        return [dict get $::queries $word text]
    }
    return [literal_word $word]
}

# Each query is also run on the final layout, so that a pattern that finds
# nothing stops the step.
proc expanded_query {kind args} {
    set words [list $kind]
    set values {}
    foreach argument $args {
        lappend words [sdc_word $argument]
        if {[dict exists $::queries $argument]} {
            lappend values [dict get $::queries $argument objects]
        } else {
            lappend values $argument
        }
    }
    set text "\[[join $words]\]"
    set objects [$kind {*}$values]
    if {![llength $objects] && "-quiet" ni $args} {
        error "$text finds nothing on the final layout"
    }
    set token "query@[dict size $::queries]"
    dict set ::queries $token [dict create text $text objects $objects]
    return $token
}

proc expanded_command {name args} {
    lappend ::recorded [join [concat $name [lmap argument $args {sdc_word $argument}]]]
    return
}

proc expanded_length {value} {
    if {[dict exists $::queries $value]} {
        return [llength [dict get $::queries $value objects]]
    }
    return [llength [literal_word $value]]
}

proc expanded_reference {clock} {
    if {![dict exists $::chosen $clock]} {
        set words [at_mean_arrival $clock]
        if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
            error "at_mean_arrival $clock gave '$words', not a reference pin: the clock tree was taken as not built"
        }
        dict set ::chosen $clock [get_full_name [lindex $words 3]]
    }
    return [list -clock $clock -reference_pin [expanded_query get_pins [dict get $::chosen $clock]]]
}

set expander [interp create -safe]
$expander hide llength
interp alias $expander llength {} expanded_length
foreach name $sdc_commands {
    interp alias $expander $name {} expanded_command $name
}
foreach name $sdc_queries {
    interp alias $expander $name {} expanded_query $name
}
interp alias $expander at_mean_arrival {} expanded_reference

# The inlined files follow one another without a blank line, and dropped
# variables leave blank lines of their own, so a comment after a command gets
# one and blank lines never repeat.
set written {}
proc emit {line} {
    set last [lindex $::written end]
    if {$line eq "" && $last eq ""} {
        return
    }
    if {[string index $line 0] eq "#" && $last ne "" && [string index $last 0] ne "#"} {
        lappend ::written ""
    }
    lappend ::written $line
}

set note [list \
    "# Port delays count from the clock pin of the register nearest the mean arrival" \
    "# of their clock at the slow, typical and fast corners, on the layout of" \
    "# $run with its extracted wires and propagated clocks."]
set helper_lines 0

proc expand {text} {
    set command ""
    foreach line [split $text \n] {
        if {$command eq ""} {
            set line [string trim $line]
            if {$line eq "" || [string index $line 0] eq "#"} {
                emit $line
                continue
            }
        }
        append command $line \n
        if {[info complete $command]} {
            expand_command [string trim $command]
            set command ""
        }
    }
    if {$command ne ""} {
        error "command not closed: $command"
    }
}

proc expand_command {command} {
    regexp {^(\S+)} $command - head
    if {[regexp {^source\s+\S*/sdc\.tcl$} $command]} {
        foreach line $::note {
            emit $line
        }
        incr ::helper_lines
        return
    }
    if {$head eq "source"} {
        error "$command was left in the inlined constraints"
    }

    # Only the branch that holds is written, with its own comments
    if {$head eq "if"} {
        if {![string is list $command]} {
            error "cannot follow: $command"
        }
        set words [lrange $command 1 end]
        while {[llength $words]} {
            set words [lassign $words condition]
            if {[lindex $words 0] eq "then"} {
                set words [lrange $words 1 end]
            }
            set words [lassign $words body]
            if {[$::expander eval [list expr $condition]]} {
                expand $body
                return
            }
            set words [lassign $words keyword]
            if {$keyword eq "else" && [llength $words] == 1} {
                expand [lindex $words 0]
                return
            }
            if {$keyword ni {"" elseif}} {
                error "cannot follow: $command"
            }
        }
        return
    }

    # A reason after the command stays on its line
    set reason ""
    if {[regexp {^([^\n]*?\S)\s*;\s*(#[^\n]*)$} $command - head_text comment] && [info complete $head_text]} {
        set command $head_text
        set reason $comment
    }
    set ::recorded {}
    if {[catch {$::expander eval $command} message]} {
        error "cannot write out '$command': $message"
    }
    if {$reason ne "" && [llength $::recorded] == 1} {
        emit "[lindex $::recorded 0] ;$reason"
        return
    }
    if {$reason ne ""} {
        emit $reason
    }
    foreach line $::recorded {
        emit $line
    }
}

expand $text
interp delete $expander
if {$helper_lines != 1} {
    error "$source_sdc sources the helper $helper_lines times"
}
if {![dict size $chosen]} {
    error "$source_sdc has no port delay that counts from the mean clock arrival"
}

# Every delay that the timer holds counts from the pin found for its clock
set held [reference_pins [file rootname $::env(OUT_SDC)].scratch.sdc]
dict for {clock pins} $held {
    if {[dict exists $chosen $clock] && $pins ne [list [dict get $chosen $clock]]} {
        error "port delays on $clock count from {$pins}, not from [dict get $chosen $clock]"
    }
    if {![dict exists $chosen $clock] && $pins ne {{}}} {
        error "port delays on $clock count from {$pins}, which no helper call in $source_sdc gave"
    }
}

# Reference registers against each corner's mean
puts [format "%-11s %-60s %s" clock "reference pin" "offset from the mean (ps)"]
dict for {clock pin} $chosen {
    set line [format "%-11s %-60s" $clock $pin]
    foreach corner $corners {
        with_output_to_variable arrival {report_arrival -scene $corner -digits 3 [get_pins $pin]}
        if {![regexp {\((\w+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $arrival - - early late]} {
            error "report_arrival not understood for $pin at $corner:\n$arrival"
        }
        set mean [mean_clock_arrival $clock $corner]
        append line [format " %s %+.2f" $corner [expr {($early + $late) / 2 - $mean}]]
    }
    puts $line
}

# Units of the libraries, stated so that a timer with other units scales the
# values
with_output_to_variable units {report_units}
if {![regexp {time 1(\w+)} $units - time_unit] || ![regexp {capacitance 1(\w+)} $units - capacitance_unit]} {
    error "report_units not understood:\n$units"
}

# Shipped file, under the title line of the mode, checked as plain SDC
# before it is kept
if {[lindex $written 0] ne $title} {
    error "the expansion lost the title line of $source_sdc"
}
set body [lrange $written 1 end]
while {[lindex $body end] eq ""} {
    set body [lrange $body 0 end-1]
}
set header [list $title "# Written out for the final layout of $run" "" \
    "set_units -time $time_unit -capacitance $capacitance_unit"]
set channel [open $::env(OUT_SDC) w]
puts $channel [join [concat $header $body] \n]
close $channel
set faults [plain_sdc_faults $::env(OUT_SDC)]
if {[llength $faults]} {
    file delete $::env(OUT_SDC)
    error "$::env(OUT_SDC) is not plain SDC:\n[join $faults \n]"
}
puts "wrote $::env(OUT_SDC)"
