# Scan flops in place of the top's own plain flops, ahead of placement

source [file join [file dirname [info script]] setup.tcl]
source $repository/flow/common/scan.tcl

read_db $build/1_floorplan.odb

# The test access controller stays off the chains, and so do the first stages
# of the synchronisers, so that no chain can end on one. Reset synchronisers
# and TAP state flops have asynchronous clears and no scan twin anyway.
set off_chain {u_tap.* *.first_stage*}

# The swap makes each flop anew, so group members are noted by name first.
set block [ord::get_db_block]
set members {}
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        lappend members [$inst getName] $group
    }
}

set swapped [swap_scan_flops scan_en $off_chain]
global_connect

foreach {name group} $members {
    set inst [$block findInst $name]
    if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
    }
}

set kept 0
set plain {}
foreach inst [$block getInsts] {
    if {![string match DFF* [[$inst getMaster] getName]]} {
        continue
    }
    set listed 0
    foreach pattern $off_chain {
        if {[string match $pattern [$inst getName]]} {
            set listed 1
        }
    }
    if {$listed || [string match DFFASRHQN* [[$inst getMaster] getName]]} {
        incr kept
    } else {
        lappend plain [$inst getName]
    }
}
set report [open $build/reports/scan_swap.rpt w]
puts $report "scan flops          [llength $swapped]"
puts $report "kept off the chains $kept"
puts $report "plain flops left    [llength $plain]"
close $report
if {[llength $plain] > 0} {
    error "[llength $plain] flops have no scan twin, such as [lindex $plain 0]"
}
report_design_area

write_db $build/2_scan.odb
