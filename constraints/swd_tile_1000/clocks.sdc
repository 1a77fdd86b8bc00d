# Tile clock and timing margins, 1,000 MHz grade

set clock_period [dict get {func 1000 shift 10000} $timing_mode]
create_clock -name clk -period $clock_period [get_ports clk]

set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
