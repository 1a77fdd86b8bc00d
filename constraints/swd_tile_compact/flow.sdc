# Window tile, functional timing for placement, clock tree and repair, compact derivative
#
# scan_en and test_mode are left free, so that the shift paths between scan flops are
# timed at the functional clock and get their hold repair with everything else.

set timing_mode func
source constraints/swd_tile/clocks.sdc
source constraints/swd_tile/electrical.sdc

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

source constraints/swd_tile/lanes.sdc
source constraints/swd_tile_compact/control.sdc
source constraints/swd_tile/test.sdc
