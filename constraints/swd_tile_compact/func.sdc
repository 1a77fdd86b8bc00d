# Window tile, functional mode, compact derivative

set timing_mode func
source constraints/swd_tile/clocks.sdc

# Scan flops load their functional data
set_case_analysis 0 [get_ports scan_en]
# Root clock gate follows seq_en alone
set_case_analysis 0 [get_ports test_mode]

source constraints/swd_tile/electrical.sdc

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

source constraints/swd_tile/lanes.sdc
source constraints/swd_tile_compact/control.sdc
source constraints/swd_tile/test.sdc
