# Sicily-SWD unit top, compact derivative: release 1.1's function at 850 MHz in a smaller 1.6 : 1 outline with the same pin order.
kind = "block"
kit = "asap7"
cells = 30000                       # twice the 15,000-cell estimate of the top's own logic

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176                   # 850 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.0                     # 500 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "test_clk"
modes = ["func"]
period_ns = 10.0                    # test access controller
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "cl_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "pf_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 1.6                   # the top's share of 3% at 1.25 x full load, stated at 1 x

[[goal]]
figure = "bench_round_cycles"       # FIGURE round_cycles from the workload run
max = 64

[[goal]]
figure = "die_area_um2"             # compact outline at 1.6 : 1: 17% under release 1.0's 161,929 um2
max = 135000
