# Unit, functional mode for the timing views, 1,000 MHz grade
#
# Port drivers and loads are left out here, because the view writer would add the
# clock ports' driver to every arc and the chip would read hold too optimistic.

set timing_mode func
source constraints/swd_top_1000/clocks.sdc
set core_domain core_clk
set fabric_domain fabric_clk

# Root clock muxes pass core_clk and fabric_clk
set_case_analysis 0 [get_ports test_mode]
# Scan flops load their functional data, and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl

source constraints/swd_top/link.sdc
source constraints/swd_top/ahb.sdc
source constraints/swd_top/test.sdc
source constraints/swd_top_1000/crossings.sdc
