# Sicily-SWD top level
include = ["signoff/swd_top.limits.toml", "signoff/swd_top.modes.toml", "signoff/swd_top.timing.toml", "signoff/swd_top.layout.toml"]
design = "design.json"

[files]
synth = "build/swd_top/synth.v"
def = "build/swd_top/final.def"
gds = "build/swd_top/final.gds"

# Inputs that the AHB-Lite slave does not read (interface specification,
# Registers)
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "burst and protection attributes: every transfer is a single word access and is treated alike"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "SEQ is taken like NONSEQ and BUSY like IDLE, so only ahb_htrans[1] decides whether a transfer is taken"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "CONFIG holds two bits and CONTROL one; the other bits of a write are ignored and read back as 0"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "swd_tile"
lef = "build/swd_tile/swd_tile.lef"
gds = "build/swd_tile/final.gds"
lib = { slow = "build/swd_tile/swd_tile_slow.lib", typical = "build/swd_tile/swd_tile_typical.lib", fast = "build/swd_tile/swd_tile_fast.lib" }
