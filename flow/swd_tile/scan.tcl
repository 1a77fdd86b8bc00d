# Scan flops in place of the plain flops, ahead of placement

source [file join [file dirname [info script]] setup.tcl]
source $repository/flow/common/scan.tcl

read_db $build/1_floorplan.odb
read_tile_constraints

# The tile has no synchroniser and its only clock gate is an ICG, so every
# plain flop goes on the chains.
set swapped [swap_scan_flops scan_en]
global_connect

set plain 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr plain
    }
}
set report [open $build/reports/scan_swap.rpt w]
puts $report "scan flops    [llength $swapped]"
puts $report "plain flops   $plain"
close $report
if {$plain > 0} {
    error "$plain flops have no scan twin"
}
report_design_area

write_db $build/2_scan.odb
