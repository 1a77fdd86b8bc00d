# Set-up shared by the tile stages

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set flow_dir [file normalize [file dirname [info script]]]
set repository [file dirname [file dirname $flow_dir]]
set_thread_count $::env(THREADS)
file mkdir $build/reports

source $flow_dir/settings.tcl

# Slow corner, in the flavours that synthesis maps to
foreach vt {L R} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
        foreach library [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_SS_nldm_*.lib*] {
            read_liberty $library
        }
    }
}

# The layout times the functional mode with scan_en and test_mode left free, so
# that repair buffers scan_en and the shift paths are timed as well. The file
# sources its parts from the repository root, where the stages run.
proc read_tile_constraints {} {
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
