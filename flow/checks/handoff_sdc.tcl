# Port and crossing slack of one level and mode at the slow corner, under the project's constraints or a shipped file

set design $::env(DESIGN)
set mode $::env(MODE)
set role $::env(ROLE)
set results $::env(RESULTS)
set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] .. common level_session.tcl]
set sdc [readable $::env(SDC_FILE)]
file delete $results

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}

proc finish {} {
    global design mode role
    if {[llength $::failures]} {
        puts "SDC CHECK FAIL $design $mode $role: [llength $::failures] faults"
        exit 1
    }
    puts "SDC CHECK PASS $design $mode $role"
    exit 0
}

# The shipped file must load in a session that never had the helper
set helper_procs {at_mean_arrival mean_clock_arrival}
proc helper_left {} {
    set left {}
    foreach name $::helper_procs {
        if {[info commands ::$name] ne ""} {
            lappend left $name
        }
    }
    if {[namespace exists ::clock_arrival]} {
        lappend left ::clock_arrival
    }
    return $left
}
if {$role eq "standalone" && [llength [helper_left]]} {
    fail "the session has [helper_left] before the constraints are read"
}

# The shipped file must be plain SDC: SDC commands and object queries with
# literal arguments, and no control flow, variable or other command
if {$role eq "standalone"} {
    set faults [plain_sdc_faults $sdc]
    foreach fault $faults {
        fail "not plain SDC, $fault"
    }
    puts "plain SDC: [llength $faults] faults"
}

set tile_views {}
if {$design eq "swd_top"} {
    set tile_views $::env(TILE_VIEWS)
}

# The helper picks its registers over the corners that the session holds, so
# the project's constraints are read with the same corners that resolved the
# shipped file. Slack is compared at the slow corner.
set corners slow
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
if {"slow" ni $corners} {
    error "the corners $corners leave out slow"
}
read_level $design $::env(DATABASE) $corners $tile_views

# Constraints
if {[catch {with_output_to_variable sdc_log {read_sdc $sdc}} message]} {
    fail "read_sdc $sdc: $message"
    finish
}
puts -nonewline $sdc_log
if {$role eq "standalone"} {
    foreach line [split $sdc_log \n] {
        if {[regexp -nocase {warning|error} $line]} {
            fail "while $sdc is read: $line"
        }
    }
    if {[llength [helper_left]]} {
        fail "$sdc brings [helper_left] into the session"
    }
}
set_propagated_clock [all_clocks]

# Results, one line each
set lines {}
dict for {clock pins} [reference_pins [file rootname $results].scratch.sdc] {
    lappend lines [list reference $clock $pins]
}

# Worst setup and hold slack of the paths from each input and to each
# output, grouped by direction and the clock of the port's delay
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set groups [dict create]
foreach direction {input output} {
    set ports [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}]
    foreach port $ports {
        set name [get_full_name $port]
        if {$name in $clock_ports} {
            continue
        }
        set option [expr {$direction eq "input" ? "-from" : "-to"}]
        set worst [dict create]
        foreach {check side} {setup max hold min} {
            foreach path_end [find_timing_paths $option $port -path_delay $side -scenes slow -group_path_count 1 -endpoint_path_count 1] {
                set clock [get_property $path_end [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]
                set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
                set slack [get_property $path_end slack]
                if {![string is double -strict $slack]} {
                    error "slack of a path $option $name reads '$slack'"
                }
                set key [list $direction $clock $check]
                if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
                    dict set worst $key $slack
                }
            }
        }
        dict for {key slack} $worst {
            lassign $key - clock check
            dict lappend groups [list $direction $clock] [list $check $name $slack]
        }
    }
}
dict for {group entries} $groups {
    set ports [lsort -unique [lmap entry $entries {lindex $entry 1}]]
    set line [list group {*}$group ports [llength $ports]]
    foreach check {setup hold} {
        set slacks [lmap entry $entries {expr {[lindex $entry 0] eq $check ? [lindex $entry 2] : [continue]}}]
        lappend line $check [expr {[llength $slacks] ? [format %.3f [tcl::mathfunc::min {*}$slacks]] : "none"}]
    }
    lappend lines $line
}

# Path exceptions as the timer holds them
#
# The timer's own written constraints are read back in a safe interpreter
# that knows only the object queries write_sdc uses. Any exception of another
# kind or form stops the check, so that nothing goes uncompared.
set scratch [file rootname $results].exceptions.sdc
write_sdc -no_timestamp $scratch
set channel [open $scratch]
set written [read $channel]
close $channel
file delete $scratch

set max_delays {}
set hold_cuts {}
proc written_objects {kind args} {
    if {[llength $args] != 1} {
        error "get_${kind}s $args: one name expected"
    }
    return [list [list $kind [lindex $args 0]]]
}
proc exception_options {command words allowed} {
    set options [dict create -from {} -to {}]
    while {[llength $words]} {
        set words [lassign $words option]
        if {$option ni $allowed} {
            error "$command option $option not understood"
        }
        if {$option in {-from -to}} {
            if {![llength $words]} {
                error "$command $option has no objects"
            }
            set words [lassign $words objects]
            dict set options $option [lsort -unique $objects]
        } else {
            dict set options $option 1
        }
    }
    return $options
}
proc written_max_delay {args} {
    set value [lindex $args end]
    if {![string is double -strict $value]} {
        error "set_max_delay $args: no delay at the end"
    }
    set options [exception_options set_max_delay [lrange $args 0 end-1] {-ignore_clock_latency -from -to}]
    if {![llength [dict get $options -from]] && ![llength [dict get $options -to]]} {
        error "set_max_delay $args: neither -from nor -to"
    }
    lappend ::max_delays [list [dict get $options -from] [dict get $options -to] $value \
        [expr {[dict exists $options -ignore_clock_latency] ? "ignored" : "counted"}]]
}
proc written_false_path {args} {
    set options [exception_options set_false_path $args {-hold -from -to}]
    if {![dict exists $options -hold]} {
        error "set_false_path $args: only hold cuts are understood"
    }
    lappend ::hold_cuts [list [dict get $options -from] [dict get $options -to]]
}

set reader [interp create -safe]
foreach kind {clock pin port cell} {
    interp alias $reader get_${kind}s {} written_objects $kind
}
interp alias $reader list {} concat
interp alias $reader set_max_delay {} written_max_delay
interp alias $reader set_false_path {} written_false_path
set command ""
foreach line [split $written \n] {
    append command $line \n
    if {[string index $line end] eq "\\" || ![info complete $command]} {
        continue
    }
    regsub -all {\\\n\s*} $command " " joined
    set name [lindex [regexp -inline {^\s*(\S*)} $joined] 1]
    if {$name in {set_max_delay set_false_path}} {
        $reader eval $command
    } elseif {$name in {set_min_delay set_multicycle_path set_clock_groups}} {
        error "the timer holds $name, which this check does not compare:\n$command"
    }
    set command ""
}
interp delete $reader

proc object_names {objects} {
    if {![llength $objects]} {
        return any
    }
    set names [lmap object $objects {lindex $object 1}]
    if {[llength $names] > 3} {
        return "[lindex $names 0] and [expr {[llength $names] - 1}] more"
    }
    return [join $names " "]
}

proc timer_objects {objects} {
    set found {}
    foreach object $objects {
        lassign $object kind name
        set matched [get_${kind}s $name]
        if {[llength $matched] != 1} {
            error "get_${kind}s {$name} finds [llength $matched] objects in the session"
        }
        lappend found {*}$matched
    }
    return $found
}

# Hold is cut where a hold false path covers every pair of a start and an end.
# An empty side of an exception stands for any object.
proc hold_state {from to} {
    set pairs 0
    set cut 0
    foreach source [expr {[llength $from] ? $from : {{}}}] {
        foreach sink [expr {[llength $to] ? $to : {{}}}] {
            incr pairs
            foreach exception $::hold_cuts {
                lassign $exception cut_from cut_to
                if {(![llength $cut_from] || $source in $cut_from) && (![llength $cut_to] || $sink in $cut_to)} {
                    incr cut
                    break
                }
            }
        }
    }
    expr {$cut == $pairs ? "cut" : ($cut ? "partial" : "timed")}
}

# A crossing is a bound from a clock into pins, as the crossing constraints
# give it. Bounds from or to ports and cells (resets and scan) are kept and
# compared alike.
set crossing_count 0
foreach max_delay $max_delays {
    lassign $max_delay from to value latency
    set kind bound
    if {[llength $from] && [llength $to]
        && [llength [lsearch -all -inline -not -index 0 $from clock]] == 0
        && [llength [lsearch -all -inline -not -index 0 $to pin]] == 0} {
        set kind crossing
        incr crossing_count
    }
    set arguments {}
    if {[llength $from]} {
        lappend arguments -from [timer_objects $from]
    }
    if {[llength $to]} {
        lappend arguments -to [timer_objects $to]
    }
    set worst none
    set start -
    foreach path_end [find_timing_paths {*}$arguments -path_delay max -scenes slow -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {![string is double -strict $slack]} {
            error "slack of a path into the $kind [object_names $to] reads '$slack'"
        }
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
            set start [get_full_name [get_property $path_end startpoint]]
        }
    }
    if {$worst ne "none"} {
        set worst [format %.3f $worst]
    }
    set hold [hold_state $from $to]
    lappend lines [list $kind $from $to max $value clock_latency $latency setup $worst hold $hold]
    puts [format "%s %s -> %s: max %g, setup slack %s, hold %s, worst from %s" \
        $kind [object_names $from] [object_names $to] $value $worst $hold $start]
}
foreach exception $hold_cuts {
    lassign $exception from to
    foreach source [expr {[llength $from] ? $from : {{}}}] {
        foreach sink [expr {[llength $to] ? $to : {{}}}] {
            lappend lines [list hold_cut $source $sink]
        }
    }
}

# Unconstrained endpoints
with_output_to_variable unconstrained_log {check_setup -unconstrained_endpoints -verbose}
set unconstrained {}
set count 0
foreach line [split $unconstrained_log \n] {
    set line [string trim $line]
    if {$line eq ""} {
        continue
    }
    if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line - count]} {
        continue
    }
    lappend unconstrained $line
}
if {[llength $unconstrained] != $count} {
    error "check_setup lists [llength $unconstrained] unconstrained endpoints, not $count:\n$unconstrained_log"
}
foreach name $unconstrained {
    lappend lines [list unconstrained $name]
}

set channel [open $results w]
puts $channel [join $lines \n]
close $channel
puts "wrote $results: port groups [dict size $groups], crossings $crossing_count,\
    other bounds [expr {[llength $max_delays] - $crossing_count}], unconstrained endpoints $count"

if {$role ne "standalone"} {
    finish
}

# Comparison with the project's constraints and the helper. A group agrees
# exactly where both count from the same register, and within 1 ps otherwise.
set channel [open [readable $::env(ORIGINAL)]]
set original_lines [split [string trim [read $channel]] \n]
close $channel
proc parse {lines} {
    set parsed [dict create references {} groups {} bounds {} hold_cuts {} unconstrained {}]
    foreach line $lines {
        switch -- [lindex $line 0] {
            reference { dict set parsed references [lindex $line 1] [lindex $line 2] }
            group { dict set parsed groups [lrange $line 1 2] [lrange $line 3 end] }
            crossing - bound { dict set parsed bounds [lrange $line 0 2] [lrange $line 3 end] }
            hold_cut { dict set parsed hold_cuts [lrange $line 1 2] 1 }
            unconstrained { dict set parsed unconstrained [lindex $line 1] 1 }
            default { error "results line not understood: $line" }
        }
    }
    return $parsed
}
set original [parse $original_lines]
set shipped [parse $lines]
if {![dict size [dict get $original groups]]} {
    fail "the project's constraints time no port"
}

puts [format "\n%-7s %-11s %5s %10s %10s %7s %10s %10s %7s" direction clock ports setup original diff hold original diff]
dict for {group values} [dict get $original groups] {
    lassign $group direction clock
    if {![dict exists $shipped groups $group]} {
        fail "no path of $direction ports on $clock is timed under $sdc"
        continue
    }
    set own [dict get $shipped groups $group]
    if {[dict get $own ports] != [dict get $values ports]} {
        fail "$direction ports on $clock: [dict get $own ports] timed, against [dict get $values ports]"
    }
    set same_pin [expr {[dict exists $original references $clock] == [dict exists $shipped references $clock]
        && (![dict exists $original references $clock]
            || [dict get $original references $clock] eq [dict get $shipped references $clock])}]
    set tolerance [expr {$same_pin ? 0.0005 : 1.0}]
    set row [format "%-7s %-11s %5d" $direction $clock [dict get $own ports]]
    foreach check {setup hold} {
        set before [dict get $values $check]
        set after [dict get $own $check]
        if {$before eq "none" || $after eq "none"} {
            if {$before ne $after} {
                fail "$check of $direction ports on $clock is $after, against $before"
            }
            append row [format " %10s %10s %7s" $after $before -]
            continue
        }
        set difference [expr {$after - $before}]
        append row [format " %10.3f %10.3f %+7.3f" $after $before $difference]
        if {abs($difference) > $tolerance} {
            fail "$check of $direction ports on $clock is $after ps, against $before ps (same reference pin: [expr {$same_pin ? "yes" : "no"}])"
        }
    }
    puts $row
}
dict for {group values} [dict get $shipped groups] {
    if {![dict exists $original groups $group]} {
        fail "$sdc times [lindex $group 0] ports on [lindex $group 1], which the project's constraints do not"
    }
}

puts "\nreference pins (project's constraints / shipped file)"
foreach clock [lsort -unique [concat [dict keys [dict get $original references]] [dict keys [dict get $shipped references]]]] {
    foreach source {original shipped} {
        set pin -
        if {[dict exists [set $source] references $clock]} {
            set pin [dict get [set $source] references $clock]
        }
        puts [format "%-11s %-9s %s" $clock $source $pin]
    }
}

# Crossings and other bounds, matched by their start and end objects. Slack
# agrees exactly where every reference pin is the same, and within 1 ps
# otherwise, as for the port groups.
set same_pins [expr {[lsort -stride 2 [dict get $original references]] eq [lsort -stride 2 [dict get $shipped references]]}]
set tolerance [expr {$same_pins ? 0.0005 : 1.0}]
puts [format "\n%-8s %10s %10s %7s %7s %8s  %s" kind setup original diff hold original "from -> to, max"]
dict for {key values} [dict get $original bounds] {
    lassign $key kind from to
    set name "$kind [object_names $from] -> [object_names $to]"
    if {[dict get $values setup] eq "none"} {
        fail "$name times no path under the project's constraints"
    }
    if {![dict exists $shipped bounds $key]} {
        set instead {}
        dict for {other -} [dict get $shipped bounds] {
            if {[lindex $other 1] eq $from && ![dict exists $original bounds $other]} {
                lappend instead [object_names [lindex $other 2]]
            }
        }
        fail "$name is missing from $sdc[expr {[llength $instead] ? ", which bounds [join $instead {; }] instead" : ""}]"
        continue
    }
    set own [dict get $shipped bounds $key]
    foreach property {max clock_latency hold} {
        if {[dict get $own $property] ne [dict get $values $property]} {
            fail "$name: $property is [dict get $own $property] under $sdc, against [dict get $values $property]"
        }
    }
    set before [dict get $values setup]
    set after [dict get $own setup]
    if {$before eq "none" || $after eq "none"} {
        set difference -
        if {$before ne $after} {
            fail "$name: setup slack is $after, against $before"
        }
    } else {
        set difference [format %+.3f [expr {$after - $before}]]
        if {abs($after - $before) > $tolerance} {
            fail "$name: setup slack is $after ps, against $before ps (same reference pins: [expr {$same_pins ? "yes" : "no"}])"
        }
    }
    puts [format "%-8s %10s %10s %7s %7s %8s  %s -> %s, %g" $kind $after $before $difference \
        [dict get $own hold] [dict get $values hold] [object_names $from] [object_names $to] [dict get $own max]]
}
dict for {key -} [dict get $shipped bounds] {
    if {![dict exists $original bounds $key]} {
        lassign $key kind from to
        fail "$sdc bounds $kind [object_names $from] -> [object_names $to], which the project's constraints do not"
    }
}
proc pair_name {pair} {
    lmap object $pair {object_names [expr {$object eq "" ? {} : [list $object]}]}
}
foreach {here there where} [list original shipped "the project's constraints only" shipped original "$sdc only"] {
    set pairs {}
    foreach pair [dict keys [dict get [set $here] hold_cuts]] {
        if {![dict exists [set $there] hold_cuts $pair]} {
            lappend pairs [join [pair_name $pair] " -> "]
        }
    }
    if {[llength $pairs]} {
        set more [expr {[llength $pairs] > 5 ? " and [expr {[llength $pairs] - 5}] more" : ""}]
        fail "hold is cut under $where, from and to [join [lrange $pairs 0 4] {; }]$more"
    }
}

set extra {}
foreach name [dict keys [dict get $shipped unconstrained]] {
    if {![dict exists $original unconstrained $name]} {
        lappend extra $name
    }
}
if {[llength $extra]} {
    fail "[llength $extra] endpoints are unconstrained under $sdc only, among them [lrange $extra 0 9]"
}
finish
