# Window tile, 1,000 MHz grade, in release 1.0's outline and pins
include = ["signoff/swd_tile_1000.limits.toml", "signoff/swd_tile_1000.timing.toml"]
design = "designs/swd_tile_1000.json"

[files]
synth = "build/swd_tile_1000/synth.v"
def = "build/swd_tile_1000/final.def"
gds = "build/swd_tile_1000/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# Full load (specification, Rated workload), priced over its steady state
[power]
workload = "test=full_load,error_ppm=36875"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# Tile-level bench: phase flags, peel words and the root clock gate at the
# tile's own ports, which the unit's bench cannot see
[[extra_bench]]
top = "swd_tile_tb"
files = ["tb/swd_tile_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
timescale = "1ns/1ps"

# STATUS[0] stuck at 0, and STATUS[0] three fabric_clk cycles later than the
# interface document allows: the fabric_reset run's poll must fail on each
[[fault]]
name = "status_ready_stuck"
build = "sh tests/faults/status_ready_stuck.sh rtl/swd_regs.sv"
fails = "bench:run/test=fabric_reset"

[[fault]]
name = "status_ready_late"
build = "sh tests/faults/status_ready_late.sh rtl/swd_regs.sv"
fails = "bench:run/test=fabric_reset"

# Release 1.0's routed tile is the start: the grade keeps its ports, pins, pin
# order and outline, so that either grade drops into the same top.
[frozen]
start = "build/swd_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is a new layout of the same tile in the same outline, with the same pins"
