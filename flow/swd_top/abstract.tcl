# Abstract and timing views of the unit, for the chip

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set flow_dir [file normalize [file dirname [info script]]]
set tile_views $::env(TILE_VIEWS)
set_thread_count $::env(THREADS)
source $flow_dir/settings.tcl

# One corner a session: with several loaded, every view would get the slow
# corner's clock to output and hide hold misses at the chip. The SRAM model
# exists at typical only and stands in at every corner, with the wider derate
# that the constraints give it, so the slow and fast views are estimates.
set corner slow
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set liberty_files {}
foreach vt $cell_flavours {
    foreach {family release} $liberty_releases {
        lappend liberty_files $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${kit_corner}_nldm_$release
    }
}
lappend liberty_files $platform/lib/NLDM/fakeram_256x128.lib $tile_views/swd_tile_$corner.lib
foreach file $liberty_files {
    if {![file exists $file]} {
        error "no timing view at $file"
    }
    read_liberty $file
}

read_db $build/6_final.odb
set ::clock_tree_built 1
read_spef $build/6_final.spef

# Timing view
# The view writer would add the clock ports' driver to every arc, so the view
# is made from constraints without port drivers.
read_sdc $constraint_dir/abstract.sdc
source $platform/setRC.tcl
write_timing_model -library_name swd_top_$corner -cell_name swd_top $build/swd_top_$corner.lib

# Abstract
# It is the same at every corner and is written with the slow view. The unit
# routes signals on M2 to M7 and carries its grid on M7 and M8 over the whole
# outline, so M1 to M8 are blocked in full. The chip reaches the unit only
# through the signal pins on the south and west edges and through the M9
# straps, which are the VDD and VSS pins. The chip's bumps land on those
# straps through V9, one strap of each pad's own net under every pad, so M9
# carries the supply pins and nothing else, and stays open between them. The
# rail ends on M1 and M2 and the M8 straps are not offered as supply pins,
# because the grid is meant to be fed from the bumps alone.
# The edits below are made in this session only and are never saved.
if {$corner eq "slow"} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set m9 [$tech findLayer M9]

    # Supply pins on M9 only
    foreach net {VDD VSS} {
        set bterm [$block findBTerm $net]
        if {$bterm eq "NULL"} {
            error "no $net pin in the database"
        }
        foreach bpin [$bterm getBPins] {
            set kept [odb::dbBPin_create $bterm]
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $m9} {
                    odb::dbBox_create $kept $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
            $kept setPlacementStatus [$bpin getPlacementStatus]
            odb::dbBPin_destroy $bpin
        }

        # Straps and their vias from M8 leave M9 to the pins
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    if {[$via getTopLayer] ne $m9} {
                        continue
                    }
                } elseif {[$box getTechLayer] ne $m9} {
                    continue
                }
                odb::dbSBox_destroy $box
            }
        }
    }

    # M1 to M8 blocked over the outline
    set outline [$block getDieArea]
    set top_level [[$tech findLayer M8] getRoutingLevel]
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
            odb::dbObstruction_create $block $layer [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]
        }
    }
    write_abstract_lef -bloat_occupied_layers $build/swd_top.lef
}
