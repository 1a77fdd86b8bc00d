# Modes, port budgets and inserted scan of the window tile, compact derivative. The
# budgets are derived in the constraints, constraints/swd_tile/lanes.sdc and
# constraints/swd_tile_compact/control.sdc.

[[mode]]
name = "func"
sdc = ["constraints/swd_tile_compact/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swd_tile_compact/shift.sdc"]

# Every input is driven as if by a neighbour's port buffer, every output sees 5 fF.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Lanes and scan chains: the cycle split evenly with the neighbour, 10 ps hold margin
[[timing.port]]
name = "east_in"
input_ns = [-0.010, 0.575]

[[timing.port]]
name = "west_in"
input_ns = [-0.010, 0.575]

[[timing.port]]
name = "east_out"
output_ns = [-0.010, 0.575]

[[timing.port]]
name = "west_out"
output_ns = [-0.010, 0.575]

[[timing.port]]
name = "scan_in"
input_ns = [-0.010, 0.575]

[[timing.port]]
name = "scan_out"
output_ns = [-0.010, 0.575]

# Sequencer signals and the reset 760 ps outside, the root gate enable 610 ps and
# the staging load 450 ps
[[timing.port]]
name = "seq_en"
input_ns = [-0.010, 0.610]

[[timing.port]]
name = "seq_cmd"
input_ns = [-0.010, 0.760]

[[timing.port]]
name = "round_load"
input_ns = [-0.010, 0.450]

[[timing.port]]
name = "cfg_*"
input_ns = [-0.010, 0.760]

[[timing.port]]
name = "rst_n"
input_ns = [-0.010, 0.760]

# SRAM read data: 450 ps outside
[[timing.port]]
name = "round_data"
input_ns = [-0.010, 0.450]

# Flags 870 ps outside for the commit logic, the correction register 560 ps for
# the packer
[[timing.port]]
name = "seq_settled"
output_ns = [-0.010, 0.870]

[[timing.port]]
name = "seq_peeled"
output_ns = [-0.010, 0.870]

[[timing.port]]
name = "seq_fault"
output_ns = [-0.010, 0.870]

[[timing.port]]
name = "corr_data"
output_ns = [-0.010, 0.560]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement; the RTL ties scan_out low"
