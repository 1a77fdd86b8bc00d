# Window tile, compact derivative: release 1.1's function at 850 MHz in a smaller outline
include = ["signoff/swd_tile_compact.limits.toml", "signoff/swd_tile_compact.timing.toml"]
design = "designs/swd_tile_compact.json"

[files]
synth = "build/swd_tile_compact/synth.v"
def = "build/swd_tile_compact/final.def"
gds = "build/swd_tile_compact/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["build/swd_top_eco/src/tb/fakeram_256x128.sv"]

# Full load (specification, Rated workload), priced over its steady state
[power]
workload = "test=full_load,error_ppm=36875"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# Tile-level bench: phase flags, peel words and the root clock gate at the
# tile's own ports, which the unit's bench cannot see
[[extra_bench]]
top = "swd_tile_tb"
files = ["build/swd_top_eco/src/tb/swd_tile_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
timescale = "1ns/1ps"

# STATUS[0] stuck at 0, and STATUS[0] three fabric_clk cycles later than the
# interface document allows: the fabric_reset run's poll must fail on each
[[fault]]
name = "status_ready_stuck"
build = "sh tests/faults/status_ready_stuck.sh build/swd_top_eco/src/rtl/swd_regs.sv"
fails = "bench:run/test=fabric_reset"

[[fault]]
name = "status_ready_late"
build = "sh tests/faults/status_ready_late.sh build/swd_top_eco/src/rtl/swd_regs.sv"
fails = "bench:run/test=fabric_reset"

# Release 1.0's routed tile is the start: the derivative keeps its ports. The
# lane pins on M4 and M6 interleave differently on the shorter edge, so the
# pins' order along each edge is held by the floorplan check instead (lane by
# lane, facing pins at the same height, south pins by group).
[frozen]
start = "build/swd_tile/final.def"
keep = ["ports"]
reason = "the derivative is a new layout of the same tile with the same ports, in a smaller outline"
