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
