# Test access port and scan

# TDI and TMS are sampled on the rising edge of test_clk and TDO changes on the
# falling edge, so the tester gets half a cycle to sample it. The tester keeps 20% of
# the cycle on either side.
set outside_test [at_mean_arrival test_clk]
set_input_delay {*}$outside_test -max 2000 [get_ports {test_tms test_tdi}]
set_input_delay {*}$outside_test -min 0 [get_ports {test_tms test_tdi}]
set_output_delay {*}$outside_test -max 2000 [get_ports test_tdo]
set_output_delay {*}$outside_test -min 0 [get_ports test_tdo]

# scan_en and test_mode are static in both modes, where case analysis holds them.
# Placement and repair leave scan_en free so that shift paths get hold repair. It
# reaches flops of all three clocks and changes only between patterns, so there it
# is bounded rather than timed against one clock.
if {[info exists free_scan_enable]} {
    set_max_delay 5000 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
    set_false_path -hold -from [get_ports {scan_en test_mode}] ;# changes only with the clocks stopped
} else {
    set outside_core [at_mean_arrival $core_domain]
    set_input_delay {*}$outside_core -max 200 [get_ports {scan_en test_mode}]
    set_input_delay {*}$outside_core -min 0 [get_ports {scan_en test_mode}]
}

# Scan chains
#
# The chains enter and leave at the west edge, and chains 0 to 3 cross the whole tile
# row on the way. While shifting the tester keeps 20% of the cycle on either side.
# In functional mode no data moves on them, but the chain ends still join core
# registers and tile 7 reaches back to the west edge, so they are only bounded to
# half the shift period there.
if {$timing_mode eq "shift"} {
    set_input_delay {*}$outside_test -max 2000 [get_ports scan_in*]
    set_input_delay {*}$outside_test -min 0 [get_ports scan_in*]
    set_output_delay {*}$outside_test -max 2000 [get_ports scan_out*]
    set_output_delay {*}$outside_test -min 0 [get_ports scan_out*]
} else {
    # scan_in feeds only scan inputs of flops that hold their functional data
    set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_in*]
    set_false_path -hold -from [get_ports scan_in*] ;# no data moves on the chains in this mode
    # scan_out is read only while shifting
    set_max_delay 5000 -ignore_clock_latency -to [get_ports scan_out*]
    set_false_path -hold -to [get_ports scan_out*] ;# no data moves on the chains in this mode

    # Chain 0 passes from the fabric_clk flops to the core_clk flops through a
    # lockup latch that placement adds. The two clocks are asynchronous here
    # and no data moves on the chain, so the hop from the latch is bounded like
    # the scan ports and timed in shift mode, where both trees carry test_clk.
    set fabric_scan_hop [get_cells -quiet lockup_chain*_from_fabric]
    if {[llength $fabric_scan_hop] > 0} {
        set_max_delay 5000 -ignore_clock_latency -from $fabric_scan_hop ;# scan data only, between asynchronous clocks
        set_false_path -hold -from $fabric_scan_hop ;# no data moves on the chains in this mode
    }
}
