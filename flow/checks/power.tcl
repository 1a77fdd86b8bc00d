# Power of the routed unit over one activity window, at the typical corner

set platform $::env(PLATFORM_DIR)
set activity_scope $::env(ACTIVITY_SCOPE)
set out $::env(OUT)
set_thread_count $::env(THREADS)
file mkdir $out

proc readable {path} {
    if {![file isfile $path] || ![file readable $path]} {
        error "cannot read $path"
    }
    return $path
}

set top_netlist [readable $::env(TOP_NETLIST)]
set top_spef [readable $::env(TOP_SPEF)]
set tile_netlist [readable $::env(TILE_NETLIST)]
set tile_spef [readable $::env(TILE_SPEF)]
set activity [readable $::env(ACTIVITY)]
set sdc [readable $::env(SDC_FILE)]

# Libraries
# TT is the sign-off corner for power. The SRAM's own power view is read for
# its pins only, since the SRAMs are priced by their enables.
source [file join [file dirname [info script]] .. swd_top settings.tcl]
read_lef [readable $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
    read_lef [readable $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef [readable $platform/lef/fakeram_256x128.lef]
foreach vt {L R SL} {
    foreach {family release} $liberty_releases {
        read_liberty [readable $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_TT_nldm_$release]
    }
}
read_liberty [readable $platform/lib/NLDM/fakeram_256x128.lib]

# Netlists
# The tile's netlist is linked under each u_tile_N, so the dump's tile nets
# land on the tile's own cells. The hierarchy is kept because the tile's
# parasitics are read under each instance.
read_verilog $tile_netlist
read_verilog $top_netlist
if {![link_design -hier -no_black_boxes swd_top]} {
    error "swd_top does not link: a cell is in no library read"
}
set tiles {}
foreach index {0 1 2 3 4 5 6 7} {
    set tile [get_cells -quiet u_tile_$index]
    if {[llength $tile] != 1 || ![get_property $tile is_hierarchical]} {
        error "u_tile_$index is missing or is not linked to the tile's netlist"
    }
    lappend tiles u_tile_$index
}
set macros [get_cells -quiet -filter "ref_name == fakeram_256x128" *]
if {[llength $macros] != 8} {
    error "[llength $macros] SRAM macros found, 8 expected"
}

read_sdc $sdc

# Parasitics
read_spef $top_spef
foreach tile $tiles {
    read_spef -path $tile $tile_spef
}
# Drivers without parasitics are counted only where their net has a load.
# The unused carry outputs of the adders have no wire to extract.
with_output_to_variable parasitics {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $parasitics - unextracted]
    || ![regexp {Found (\d+) partially unannotated drivers} $parasitics - partial]} {
    error "report_parasitic_annotation not understood:\n[string range $parasitics 0 2000]"
}
set unextracted_loaded 0
foreach line [split $parasitics \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        set pin [get_ports -quiet $name]
    }
    if {[llength $pin] != 1} {
        error "report_parasitic_annotation names $name, which is no pin or port"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        incr unextracted_loaded
    }
}

# Activity
# Every net of both netlists is in the dump, so a pin without activity of its
# own points at a naming mismatch between the dump and the netlists.
read_vcd -scope $activity_scope -nets $activity
with_output_to_variable annotation {report_activity_annotation}
set pin_counts [dict create]
foreach line [split $annotation \n] {
    if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line - origin count]} {
        dict incr pin_counts $origin $count
    }
}
if {![dict exists $pin_counts vcd]} {
    error "no pin took its activity from $activity:\n$annotation"
}
set pins 0
foreach count [dict values $pin_counts] {
    incr pins $count
}
set annotated [expr {double([dict get $pin_counts vcd]) / $pins}]

# Power by group
with_output_to_variable groups {report_power -digits 5}
set power [dict create]
foreach line [split $groups \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line - group internal switching leakage total]} {
        dict set power $group $total
    }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $power $group] || ![string is double -strict [dict get $power $group]]} {
        error "report_power gave no total for $group:\n$groups"
    }
}
set cells [expr {[dict get $power Total] - [dict get $power Macro] - [dict get $power Pad]}]

# Power by part: each tile, the top's own cells and the macros. Every leaf
# cell is counted once, and the parts must add up to the report's total.
set parts [dict create]
foreach part [concat $tiles top macros] {
    dict set parts $part {0.0 0.0 0.0 0.0}
}
set scene [sta::cmd_scene]
if {[info exists ::env(INSTANCE_POWER)]} {
    set instance_file [open $::env(INSTANCE_POWER) w]
    puts $instance_file "instance\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
    set name [get_full_name $cell]
    if {![regexp {^(u_tile_[0-7])/} $name - part]} {
        set part [expr {[get_property $cell ref_name] eq "fakeram_256x128" ? "macros" : "top"}]
    }
    set values [sta::instance_power $cell $scene]
    set sums {}
    foreach sum [dict get $parts $part] value $values {
        lappend sums [expr {$sum + $value}]
    }
    dict set parts $part $sums
    if {[info exists instance_file] && [lindex $values 3] > 0.0} {
        puts $instance_file [join [concat [list $name] $values] \t]
    }
}
if {[info exists instance_file]} {
    close $instance_file
}
set parts_total 0.0
foreach part [dict keys $parts] {
    set parts_total [expr {$parts_total + [lindex [dict get $parts $part] 3]}]
}
if {abs($parts_total - [dict get $power Total]) > 1e-4 * [dict get $power Total]} {
    error "the parts add up to $parts_total W, the report's total is [dict get $power Total] W"
}

# Share of cycles in which the tiles' root clock gates are open
set tile_enable [get_nets -quiet -of_objects [get_pins u_tile_0/seq_en]]
set enable_driver [get_pins -quiet -of_objects $tile_enable -filter "direction == output"]
if {[llength $enable_driver] != 1} {
    error "u_tile_0/seq_en has no single driver"
}
lassign [get_property $enable_driver activity] - tile_enable_duty tile_enable_origin
if {$tile_enable_origin ne "vcd"} {
    error "the tiles' clock enable took its activity from $tile_enable_origin, not the dump"
}

# SRAM enables as the dump shows them
set enables {}
foreach macro $macros {
    set pin [get_pins [get_full_name $macro]/ce_in]
    lassign [get_property $pin activity] density duty origin
    lappend enables [list [get_full_name $macro] $density $duty $origin]
}

# Results
set report [open $out/power.rpt w]
puts $report "Activity $activity, scope $activity_scope"
puts $report ""
puts $report $annotation
puts $report "$unextracted drivers without parasitics, $unextracted_loaded of them with a load; $partial partly extracted"
puts $report ""
puts $report $groups
puts $report "SRAM enable          density (1/s)  duty  origin"
foreach enable $enables {
    puts $report [format "%-36s %12s %6s  %s" {*}$enable]
}
close $report

set results [open $out/power.txt w]
puts $results "pins $pins"
puts $results "pins_from_dump [dict get $pin_counts vcd]"
puts $results [format "annotated %.6f" $annotated]
puts $results "drivers_unextracted $unextracted"
puts $results "drivers_unextracted_loaded $unextracted_loaded"
puts $results "drivers_partly_extracted $partial"
foreach group {Sequential Combinational Clock Macro Total} {
    puts $results "power_[string tolower $group]_w [dict get $power $group]"
}
puts $results [format "power_cells_w %.6e" $cells]
foreach enable $enables {
    puts $results "sram_enable [join $enable]"
}
dict for {part values} $parts {
    puts $results "part $part [join $values]"
}
puts $results "tile_enable_duty $tile_enable_duty"
close $results

puts [format "std-cell power %.4f mW, %.2f%% of %d pins from the dump" [expr {$cells * 1e3}] [expr {$annotated * 100}] $pins]
