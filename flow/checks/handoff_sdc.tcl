# Port slack of one level and mode at the slow corner, under the project's constraints or a shipped file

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
puts "wrote $results: [dict size $groups] port groups, $count unconstrained endpoints"

if {$role ne "standalone"} {
    finish
}

# Comparison with the project's constraints and the helper. A group agrees
# exactly where both count from the same register, and within 1 ps otherwise.
set channel [open [readable $::env(ORIGINAL)]]
set original_lines [split [string trim [read $channel]] \n]
close $channel
proc parse {lines} {
    set parsed [dict create references {} groups {} unconstrained {}]
    foreach line $lines {
        switch -- [lindex $line 0] {
            reference { dict set parsed references [lindex $line 1] [lindex $line 2] }
            group { dict set parsed groups [lrange $line 1 2] [lrange $line 3 end] }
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
