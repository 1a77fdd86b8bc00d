# Window tile, functional mode for the timing views, compact derivative
#
# Port drivers are left out here, because the view writer would add the clock port's
# driver to every arc and the top would read hold about 25 ps too optimistic.

set timing_mode func
source constraints/swd_tile/clocks.sdc

# Scan flops load their functional data
set_case_analysis 0 [get_ports scan_en]
# Root clock gate follows seq_en alone
set_case_analysis 0 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

source constraints/swd_tile/lanes.sdc
source constraints/swd_tile_compact/control.sdc
source constraints/swd_tile/test.sdc
