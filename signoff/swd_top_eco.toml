# Sicily-SWD top level after the release 1.1 ECO (maxima clear), on release 1.0's routed top
include = ["signoff/swd_top.limits.toml", "signoff/swd_top.timing.toml", "signoff/swd_top.layout.toml"]
design = "eco/design.json"

[files]
synth = "build/swd_top_eco/synth.v"
def = "build/swd_top_eco/final.def"
gds = "build/swd_top_eco/final.gds"

# Modes with the ECO's crossings added to the released constraints
[[mode]]
name = "func"
sdc = ["constraints/swd_top_eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swd_top_eco/shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.clear_req*"]
reason = "request level of the maxima clear's four-phase handshake, fabric to core, bounded in constraints/swd_top_eco/crossings.sdc"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core.clear_ack*"]
reason = "acknowledge level of the maxima clear, core to fabric, bounded in constraints/swd_top_eco/crossings.sdc"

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
reason = "CONFIG and CONTROL hold two bits each; the other bits of a write are ignored and read back as 0"

[[macro]]
name = "fakeram_256x128"
model = ["build/swd_top_eco/src/tb/fakeram_256x128.sv"]

[[macro]]
name = "swd_tile"
lef = "build/swd_tile/swd_tile.lef"
gds = "build/swd_tile/final.gds"
lib = { slow = "build/swd_tile/swd_tile_slow.lib", typical = "build/swd_tile/swd_tile_typical.lib", fast = "build/swd_tile/swd_tile_fast.lib" }

# Block bench of the core register half (tb/swd_regs_core_tb.sv), with the
# clear request held low: its carry run counts past the carry into the
# counters' top segment, which no run of the unit's bench reaches. The unit's
# mutant draw simulates the unit alone, so this bench cannot catch that draw's
# mutants there. The bench check runs the design's own bench only, and extra
# benches run in the mutant check, whose runs must all pass with no mutant on.
[[extra_bench]]
top = "swd_regs_core_tb"
files = ["build/swd_top_eco/src/tb/swd_regs_core_tb.sv"]
plusargs = ["+test=carry", "+test=mixed +seed=1"]
timescale = "1ns/1ps"

# Mutant 98 planted in the block: its carry run, as an own test, must fail.
# A failing extra bench stops the mutant check as an error, which is no catch.
[[fault]]
name = "carry_into_segment_3"
build = "sh tests/faults/carry_into_segment_3.sh"
command = "make bench-regs-core"
says = "BENCH FAIL"

# Release 1.0's top is the start. Its ports, pins, pin order and outline stay,
# no released cell moves, and the M8 and M9 grid with its vias is untouched.
[frozen]
start = "build/swd_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["M8", "V8", "M9"]
# The only exceptions are the released gates of the replaced cones, which
# drive nothing once the changed registers take their new cones and are
# removed by the ECO script (its report lists them).
except = [
    "_17817_",
    "_17818_",
    "_17820_",
    "_17822_",
    "_17828_",
    "_17830_",
    "_17831_",
    "_17832_",
    "_17833_",
    "_17834_",
    "_17835_",
    "_17836_",
    "_17837_",
    "_17838_",
    "_17839_",
    "_17840_",
    "_17841_",
    "_17842_",
    "_17843_",
    "_17845_",
    "_17847_",
    "_17849_",
    "_17850_",
    "_17860_",
    "_17861_",
    "_17862_",
    "_17863_",
    "_17864_",
    "_17865_",
    "_17866_",
    "_17867_",
    "_17868_",
    "_18172_",
    "_18173_",
    "_18174_",
    "_18175_",
    "_18957_",
    "_18958_",
    "_18959_",
    "_18960_",
    "_18961_",
    "_18962_",
    "_18963_",
    "_18964_",
    "_18965_",
    "_18966_",
    "_18967_",
    "_18968_",
    "_18969_",
    "_18970_",
    "_18971_",
    "_18972_",
    "_20828_",
    "_20829_",
]
reason = "gates of the replaced fan-in cones of the changed registers, left driving nothing by the ECO and removed"

# Size of the ECO, estimated before the sign-off run from the cones of the
# patched registers (138 gates and 7 flops, 54 released gates left driving
# nothing) and a trial of the frozen check on the first ECO layout (148 cells
# added with 3 hold delay cells, 360 nets rewired, the router's neighbours
# included), with some room
[[goal]]
figure = "cells_added"
max = 170

[[goal]]
figure = "cells_removed"
max = 70

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 450
