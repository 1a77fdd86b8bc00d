# Window tile at the slow corner, compact derivative, run from the project root with the RTL files as words

set build $env(BUILD)
file mkdir $build/reports
set_thread_count $env(THREADS)

source tools/synth_common.tcl
read_slow_corner $env(PLATFORM_DIR)

read_rtl -top swd_tile -parameter WINDOW_DEPTH=$env(WINDOW_DEPTH) {*}$argv

keep_registers_as_written

read_sdc -read_dir /opt/signoff -read_dir constraints/swd_tile constraints/swd_tile_compact/func.sdc
ports_from_register_clock
leave_room_for_layout

synthesize -stages $build/synth_stages

write_netlist $build/synth.v
write_reports $build
