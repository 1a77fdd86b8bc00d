# Unit, scan capture, 1,000 MHz grade

# Capture is no sign-off mode. The flat timing check reads this file to find the
# hold misses that pattern generation must mask.
set timing_mode capture
source constraints/swd_top_1000/clocks.sdc
set core_domain test_clk
set fabric_domain test_clk

# Root clock muxes pass test_clk to every flop
set_case_analysis 1 [get_ports test_mode]
# Scan flops load their functional data, and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

source constraints/swd_top/electrical.sdc
source /opt/signoff/sdc.tcl

# The functional crossings are left out on purpose. With one clock at every flop
# they are ordinary paths here, and their hold is what the check looks for.
source constraints/swd_top/link.sdc
source constraints/swd_top/ahb.sdc
source constraints/swd_top/test.sdc
