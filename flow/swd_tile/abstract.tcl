# Abstract and timing views of the tile, for the top

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set flow_dir [file normalize [file dirname [info script]]]
set_thread_count $::env(THREADS)
source $flow_dir/settings.tcl

# One corner a session: with several loaded, every view would get the slow
# corner's clock to output and hide hold misses at the top.
set corner slow
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
foreach vt $cell_flavours {
    foreach {family release} $liberty_releases {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${kit_corner}_nldm_$release
    }
}

# Layout the views describe: the placement by default, so that the top can
# start early, or a later stage (ABSTRACT_SOURCE=6_final) with its built tree
# and extracted wires.
set source 3_place
if {[info exists ::env(ABSTRACT_SOURCE)]} {
    set source $::env(ABSTRACT_SOURCE)
}
read_db $build/$source.odb
if {$source ne "3_place"} {
    set ::clock_tree_built 1
}
set extracted [file exists $build/$source.spef]
if {$extracted} {
    read_spef $build/$source.spef
}

# Timing view
# The view writer would add the clock port's driver to every arc, so the view
# is made from constraints without port drivers.
read_sdc $constraint_dir/abstract.sdc
source $platform/setRC.tcl
if {!$extracted} {
    estimate_parasitics -placement
}
write_timing_model -library_name swd_tile_$corner -cell_name swd_tile $build/swd_tile_$corner.lib

# Abstract
# It is the same at every corner and is written with the slow view. The tile
# routes every layer up to its top layer over the whole outline, which a placed
# database does not show yet, so each layer is blocked in full. Pins stay
# reachable from outside, since all of them touch the edge.
if {$corner eq "slow"} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set outline [$block getDieArea]
    set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
            odb::dbObstruction_create $block $layer [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]
        }
    }
    write_abstract_lef -bloat_occupied_layers $build/swd_tile.lef
}
