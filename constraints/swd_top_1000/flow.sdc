# Unit, functional timing for placement, clock tree and repair, 1,000 MHz grade
#
# scan_en is left free, so that the shift paths between scan flops are timed at the
# functional clocks and get their hold repair with everything else.

set timing_mode func
source constraints/swd_top_1000/clocks.sdc
set core_domain core_clk
set fabric_domain fabric_clk

# Root clock muxes pass core_clk and fabric_clk
set_case_analysis 0 [get_ports test_mode]

source constraints/swd_top/electrical.sdc
source /opt/signoff/sdc.tcl

source constraints/swd_top/link.sdc
source constraints/swd_top/ahb.sdc
set free_scan_enable 1
source constraints/swd_top/test.sdc
source constraints/swd_top_1000/crossings.sdc
