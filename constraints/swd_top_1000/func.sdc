# Unit, functional mode, 1,000 MHz grade

set timing_mode func
source constraints/swd_top_1000/clocks.sdc
set core_domain core_clk
set fabric_domain fabric_clk

# Root clock muxes pass core_clk and fabric_clk
set_case_analysis 0 [get_ports test_mode]
# Scan flops load their functional data, and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

source constraints/swd_top/electrical.sdc
source /opt/signoff/sdc.tcl

source constraints/swd_top/link.sdc
source constraints/swd_top/ahb.sdc
source constraints/swd_top/test.sdc
source constraints/swd_top_1000/crossings.sdc
