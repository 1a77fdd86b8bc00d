# Libraries, constraints and analysis settings for every top stage

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set flow_dir [file normalize [file dirname [info script]]]
set repository [file dirname [file dirname $flow_dir]]
set tile_views [file join [file dirname $build] swd_tile]
if {[info exists ::env(TILE_VIEWS)]} {
    set tile_views $::env(TILE_VIEWS)
}
set_thread_count $::env(THREADS)
file mkdir $build/reports

source $flow_dir/settings.tcl

# Slow corner, in the flavours that synthesis maps to
foreach vt {L R} {
    foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_SS_nldm_$release
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# The tile is timed by its placed view once that exists. Until then its ports
# are black-box pins, and paths into and out of the tiles are not timed.
set tile_liberty $tile_views/swd_tile_slow.lib
set tile_timed [file exists $tile_liberty]
if {$tile_timed} {
    read_liberty $tile_liberty
} else {
    puts "WARNING: no tile timing view at $tile_liberty, paths through the tile ports are not timed"
}

proc read_top_constraints {} {
    global platform
    set sdc $::constraint_dir/flow.sdc
    if {[info exists ::env(SDC_FILE)]} {
        set sdc $::env(SDC_FILE)
    }
    if {![file exists $sdc]} {
        error "constraints $sdc not found"
    }
    read_sdc $sdc
    source $platform/setRC.tcl
    set_dont_use $::dont_use_cells
}
