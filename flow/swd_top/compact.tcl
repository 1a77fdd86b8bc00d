# Unit top, compact derivative

set constraint_dir constraints/swd_top_eco

# Outline: 10 um margins west, east and north. The south band is what 1.6:1
# leaves below the SRAMs, about 41 um, so the west pins run on up beside SRAM 0,
# where the band west of the macro holds no other pins.
set edge_margin 10.0
set min_south_band 34.0
set west_pins_beside_srams 1

# Spare cells: a group of six and its tie cell on an 8 x 3 grid below the tile
# row, 168 cells against about 17,000
set spare_masters {NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R SDFHx1_ASAP7_75t_R}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_columns 8
set spare_rows 3
