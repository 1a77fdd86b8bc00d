# Fill, last checks and hand-off netlist and DEF of the window tile

set stage_corners {slow typical fast}
source [file join [file dirname [info script]] corners.tcl]

# A grade may add a stage after routing
set routed_stage 5_route
if {[info exists ::env(ROUTED_STAGE)] && $::env(ROUTED_STAGE) ne ""} {
    set routed_stage $::env(ROUTED_STAGE)
}
read_db $build/$routed_stage.odb
set ::clock_tree_built 1
read_tile_constraints

# Fill
# Plain fillers only, because decap cells placed after routing can break the
# spacing to the wires above them.
filler_placement $filler_cells
global_connect

# Checks
check_placement
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $build/reports/final_antennas.rpt
drt::check_drc -output_file $build/reports/final_drc.rpt

# Hand-off
# The netlist leaves out taps and fill, which have no function.
write_db $build/6_final.odb
write_def $build/final.def
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical_cells [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_cells $build/final.v

# Timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $stage_corners {
    read_spef -corner $corner $build/6_final.spef
}
report_stage final
