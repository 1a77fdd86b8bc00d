# Clock domain crossings that release 1.1 adds, bounded like the released ones

# Maxima clear request, fabric to core
set_max_delay 1176 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_pins u_regs.u_core.u_sync_clear_req.first_stage*/D]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_pins u_regs.u_core.u_sync_clear_req.first_stage*/D] ;# asynchronous clocks
# Maxima clear acknowledge, core to fabric
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_regs.u_sync_clear_ack.first_stage*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_regs.u_sync_clear_ack.first_stage*/D] ;# asynchronous clocks
