# Unit top after the ECO, 1,000 MHz grade: the released top script with the grade's constraints

set build $env(BUILD)
file mkdir $build/reports
set_thread_count $env(THREADS)

source tools/synth_common.tcl
read_slow_corner $env(PLATFORM_DIR)

# The tile's own slow view once its layout has written one; until then synthesis
# guesses the times at its pins.
set tile_view $env(TILE_BUILD)/swd_tile_slow.lib
if {[file exists $tile_view]} {
    read_liberty $tile_view
}
read_macros $env(PLATFORM_DIR)

read_rtl -top swd_top -blackbox swd_tile {*}$argv

keep_registers_as_written

# The constraints find each root clock mux by its output net
set_dont_touch [get_nets {u_core_clock_mux.clk_out u_fabric_clock_mux.clk_out}]

read_sdc -read_dir /opt/signoff -read_dir constraints/swd_top constraints/swd_top_1000/func.sdc
ports_from_register_clock

# Synthesis lets test_clk through the root clock muxes in spite of the case analysis,
# and would then time every core and fabric register against it. Here alone the
# clocks are kept apart, while layout and sign-off keep the crossings' bounds.
set_clock_groups -physically_exclusive -group core_clk -group test_clk
set_clock_groups -physically_exclusive -group fabric_clk -group test_clk
leave_room_for_layout

synthesize -stages $build/synth_stages

write_netlist $build/synth.v
write_reports $build
