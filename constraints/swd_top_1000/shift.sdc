# Unit, scan shift mode, 1,000 MHz grade

set timing_mode shift
source constraints/swd_top_1000/clocks.sdc
set core_domain test_clk
set fabric_domain test_clk

# Root clock muxes pass test_clk to every flop
set_case_analysis 1 [get_ports test_mode]
# Scan flops shift, and clock gates are held open
set_case_analysis 1 [get_ports scan_en]

source constraints/swd_top/electrical.sdc
source /opt/signoff/sdc.tcl

source constraints/swd_top/link.sdc
source constraints/swd_top/ahb.sdc
source constraints/swd_top/test.sdc
