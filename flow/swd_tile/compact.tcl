# Window tile, compact derivative

set constraint_dir constraints/swd_tile_compact

# Outline: 45.900 x 141.480 um (6,494 um2), which the unit's 135,000 um2 at
# 1.6:1 allows with 10 um margins. The netlist synthesised with the
# derivative's port budgets (3,898.3 um2) fills 64% of the core.
set core_sites 810
set core_rows 516
set grade_utilization 0.640
set target_utilization 0.640
set max_placed_utilization 0.74

# Spare cells: a group of six and its tie cell on a 4 x 13 grid over the core,
# 364 cells against about 36,000
set spare_masters {NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R SDFHx1_ASAP7_75t_R}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_columns 4
set spare_rows 13
