# Unit clocks, margins and reset inputs, 1,000 MHz grade

# In shift every root clock mux passes test_clk, so all three run at the shift rate.
if {$timing_mode eq "shift"} {
    set periods {core_clk 10000 fabric_clk 10000 test_clk 10000}
} else {
    set periods {core_clk 1000 fabric_clk 2000 test_clk 10000}
}
foreach {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
}

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Reset inputs
#
# Each reset is asserted asynchronously and released through a reset synchroniser in
# its own domain. The bound of one core period keeps the two stages of a synchroniser
# within a cycle of each other as the reset arrives.

# core_rst_n reaches only the core reset synchroniser
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n] ;# asynchronous assertion has no hold
# fabric_rst_n reaches only the fabric reset synchroniser
set_max_delay 1000 -ignore_clock_latency -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n] ;# asynchronous assertion has no hold
# test_rst_n clears the test access controller directly, as TRST does
set_max_delay 1000 -ignore_clock_latency -from [get_ports test_rst_n]
set_false_path -hold -from [get_ports test_rst_n] ;# asynchronous assertion has no hold
