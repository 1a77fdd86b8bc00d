# DEF and extracted wires of a level's final database, for the hand-off

set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set out $::env(OUT)
set_thread_count $::env(THREADS)
file mkdir $out

read_db $::env(DATABASE)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
    error "the database holds [$block getName], not $design"
}

write_def $out/$design.def

# Extraction
# The vias keep the resistance that the layout stages gave the technology
# (the platform's values, stored in ohms). A database without them would
# read every via as a short, so stop rather than write such a file.
set tech [[ord::get_db] getTech]
foreach via {V1 V2 V3 V4 V5 V6 V7 V8} {
    if {[[$tech findLayer $via] getResistance] <= 0} {
        error "$via has no resistance in the database"
    }
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.spef
