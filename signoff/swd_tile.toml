# Window tile, hardened and placed eight times at the top
include = ["signoff/swd_tile.limits.toml", "signoff/swd_tile.timing.toml"]
design = "designs/swd_tile.json"

[files]
synth = "build/swd_tile/synth.v"
def = "build/swd_tile/final.def"
gds = "build/swd_tile/final.gds"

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
