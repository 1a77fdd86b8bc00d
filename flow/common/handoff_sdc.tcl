# Shipped constraints of one level and mode, with the port delays' reference registers written out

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

# All three corners are loaded, so that the helper picks the register nearest
# the mean at every corner at once. The shipped file holds one pin for every
# corner the chip times, and a pin picked at the slow corner alone can sit
# several picoseconds off the fast corner's mean, where hold is judged.
set corners {slow typical fast}
read_level $design $::env(DATABASE) $corners $tile_views
read_sdc $source_sdc

# Clock of each helper call, from a literal or from a variable that the mode
# sets once
set calls [lsort -unique [regexp -all -inline -- {\[at_mean_arrival\s+[^\]]*\]} $text]]
if {![llength $calls]} {
    error "$source_sdc has no port delay that counts from the mean clock arrival"
}
set chosen [dict create]
set replacement [dict create]
foreach call $calls {
    if {![regexp {^\[at_mean_arrival\s+(\S+)\s*\]$} $call - argument]} {
        error "cannot resolve $call"
    }
    if {[regexp {^\$(\w+)$} $argument - variable]} {
        set assignments [regexp -all -line -- "^\\s*set\\s+$variable\\s" $text]
        if {$assignments != 1} {
            error "$variable is set $assignments times in $source_sdc, so $call has no single clock"
        }
        set clock [set ::$variable]
    } elseif {[regexp {^\w+$} $argument]} {
        set clock $argument
    } else {
        error "cannot resolve $call"
    }

    if {![dict exists $chosen $clock]} {
        set words [at_mean_arrival $clock]
        if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
            error "at_mean_arrival $clock gave '$words', not a reference pin: the clock tree was taken as not built"
        }
        set pin [get_full_name [lindex $words 3]]
        if {[regexp {[\{\}\\\s]} $pin]} {
            error "reference pin '$pin' needs quoting that a braced name cannot give"
        }
        dict set chosen $clock $pin
    }
    set pin [dict get $chosen $clock]
    dict set replacement $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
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

# Shipped file
set note [list \
    "# Port delays count from the clock pin of the register nearest the mean arrival" \
    "# of their clock at the slow, typical and fast corners, on the layout of" \
    "# $run with its extracted wires and propagated clocks."]
set helper_lines 0
set written {}
foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
        lappend written {*}$note
        incr helper_lines
        continue
    }
    lappend written [string map $replacement $line]
}
if {$helper_lines != 1} {
    error "$source_sdc sources the helper $helper_lines times"
}
set written [join $written \n]
foreach word {at_mean_arrival mean_clock_arrival /opt/signoff sdc.tcl} {
    if {[string first $word $written] >= 0} {
        error "the shipped constraints still name $word"
    }
}
set channel [open $::env(OUT_SDC) w]
puts $channel $written
close $channel
puts "wrote $::env(OUT_SDC)"
