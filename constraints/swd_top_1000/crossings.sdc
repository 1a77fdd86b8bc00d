# Clock domain crossings in functional mode, 1,000 MHz grade
#
# core_clk, fabric_clk and test_clk are asynchronous. Every crossing is a level into
# a two-flop synchroniser or data held steady behind such a handshake. Each gets a
# bound of one core period from its source clock, measured without clock latency,
# and no hold check. The bound keeps the bits of held data and their request within a
# synchroniser stage of each other, and any path that is not listed here is timed as
# if the clocks were related and fails.

# Configuration request, fabric to core
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_pins u_regs.u_core.u_sync_config_req.first_stage*/D]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_pins u_regs.u_core.u_sync_config_req.first_stage*/D] ;# asynchronous clocks
# Configuration data, held from the request until its acknowledge returns
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_pins {u_regs.u_core.cfg_boundary_east*/D u_regs.u_core.cfg_boundary_north*/D}]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_pins {u_regs.u_core.cfg_boundary_east*/D u_regs.u_core.cfg_boundary_north*/D}] ;# asynchronous clocks
# Configuration acknowledge, core to fabric
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_regs.u_sync_config_ack.first_stage*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_regs.u_sync_config_ack.first_stage*/D] ;# asynchronous clocks
# Configuration captured since the core reset (STATUS core ready), core to fabric
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_regs.u_sync_core_ready.first_stage*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_regs.u_sync_core_ready.first_stage*/D] ;# asynchronous clocks

# Counter snapshot request, fabric to core
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_pins u_regs.u_core.u_sync_snapshot_req.first_stage*/D]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_pins u_regs.u_core.u_sync_snapshot_req.first_stage*/D] ;# asynchronous clocks
# Counter snapshot acknowledge, core to fabric
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_regs.u_sync_snapshot_ack.first_stage*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_regs.u_sync_snapshot_ack.first_stage*/D] ;# asynchronous clocks
# Counter snapshot data, held from the acknowledge until the next request
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_regs.ahb_hrdata*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_regs.ahb_hrdata*/D] ;# asynchronous clocks

# Flush request, fabric to core
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_pins u_regs.u_core.u_sync_flush_req.first_stage*/D]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_pins u_regs.u_core.u_sync_flush_req.first_stage*/D] ;# asynchronous clocks
# Flush acknowledge, core to fabric
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_regs.u_sync_flush_done.first_stage*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_regs.u_sync_flush_done.first_stage*/D] ;# asynchronous clocks

# Core reset flag, from the core reset synchroniser into the fabric domain
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_regs.u_sync_core_reset.first_stage*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_regs.u_sync_core_reset.first_stage*/D] ;# asynchronous clocks

# MBIST active (STATUS), core to fabric
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_regs.u_sync_mbist_active.first_stage*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_regs.u_sync_mbist_active.first_stage*/D] ;# asynchronous clocks
# MBIST run, a static level from the test access controller into the core domain
set_max_delay 1000 -ignore_clock_latency -from [get_clocks test_clk] -to [get_pins u_mbist.u_sync_run.first_stage*/D]
set_false_path -hold -from [get_clocks test_clk] -to [get_pins u_mbist.u_sync_run.first_stage*/D] ;# asynchronous clocks
# MBIST done and fail flags, core to test; done rises only after the fail flags have settled
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_tap.u_sync_done.first_stage*/D u_tap.g_sync_fail*.u_sync_fail.first_stage*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_tap.u_sync_done.first_stage*/D u_tap.g_sync_fail*.u_sync_fail.first_stage*/D}] ;# asynchronous clocks

# Added by release 1.1

# Maxima clear request, fabric to core
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_pins u_regs.u_core.u_sync_clear_req.first_stage*/D]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_pins u_regs.u_core.u_sync_clear_req.first_stage*/D] ;# asynchronous clocks
# Maxima clear acknowledge, core to fabric
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_regs.u_sync_clear_ack.first_stage*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_regs.u_sync_clear_ack.first_stage*/D] ;# asynchronous clocks
