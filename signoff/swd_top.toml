# Sicily-SWD top level
include = ["signoff/swd_top.limits.toml", "signoff/swd_top.timing.toml", "signoff/swd_top.layout.toml"]
design = "design.json"

[files]
synth = "build/swd_top/synth.v"
def = "build/swd_top/final.def"
gds = "build/swd_top/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "swd_tile"
lef = "build/swd_tile/swd_tile.lef"
gds = "build/swd_tile/final.gds"
lib = { slow = "build/swd_tile/swd_tile_slow.lib", typical = "build/swd_tile/swd_tile_typical.lib", fast = "build/swd_tile/swd_tile_fast.lib" }
