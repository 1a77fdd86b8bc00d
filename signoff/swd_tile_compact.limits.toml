# Window tile of the Sicily-SWD unit, compact derivative: release 1.1's function at 850 MHz in a smaller outline.
kind = "block"
kit = "asap7"
cells = 42000                       # twice the 21,000-cell estimate at a window depth of 4

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176                   # 850 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 0.8                   # the tile's share of 3% at 1.25 x full load, stated at 1 x

[[goal]]
figure = "die_area_um2"             # compact outline: 12% under release 1.0's 7,413 um2
max = 6500
