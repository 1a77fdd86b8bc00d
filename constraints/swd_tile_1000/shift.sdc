# Window tile, scan shift mode, 1,000 MHz grade

set timing_mode shift
source constraints/swd_tile_1000/clocks.sdc

# Scan flops shift
set_case_analysis 1 [get_ports scan_en]
# Root clock gate held open
set_case_analysis 1 [get_ports test_mode]

source constraints/swd_tile/electrical.sdc

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

source constraints/swd_tile_1000/lanes.sdc
source constraints/swd_tile_1000/control.sdc
source constraints/swd_tile_1000/test.sdc
