# Sicily-SWD unit top, compact derivative: release 1.1's function at 850 MHz in a smaller outline with the same pin order
include = ["signoff/swd_top_compact.limits.toml", "signoff/swd_top.timing.toml", "signoff/swd_top_compact.layout.toml"]
design = "eco/design.json"

[files]
synth = "build/swd_top_compact/synth.v"
def = "build/swd_top_compact/final.def"
gds = "build/swd_top_compact/final.gds"

# Modes of release 1.1, with its crossing bounds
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
lef = "build/swd_tile_compact/swd_tile.lef"
gds = "build/swd_tile_compact/final.gds"
lib = { slow = "build/swd_tile_compact/swd_tile_slow.lib", typical = "build/swd_tile_compact/swd_tile_typical.lib", fast = "build/swd_tile_compact/swd_tile_fast.lib" }
report = "build/signoff/swd_tile_compact/report.json"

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

# Release 1.0's routed top is the start: the derivative keeps its ports and
# the edge and order of every pin, in a smaller outline
[frozen]
start = "build/swd_top/final.def"
keep = ["ports", "pin_order"]
reason = "the derivative is a new layout of the same unit, whose south and west pins keep their edges and order so that the abutting blocks' pin plans still hold"
