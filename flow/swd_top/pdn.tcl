# Top power grid: M1 and M2 rails, M7 straps, M8 and M9 under the bumps

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump array
# Bumps stand on a square grid over the whole unit, centred, with VDD and VSS
# alternating along both axes, so every bump column and row holds both nets.
# The M9 and M8 straps come in VDD and VSS pairs a quarter strap pitch either
# side of each bump column and row, and every pad covers one strap of each.
set bump_columns [expr {int(($die_width - $bump_size) / $bump_pitch) + 1}]
set bump_rows [expr {int(($die_height - $bump_size) / $bump_pitch) + 1}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]

proc upper_offset {bump_centre} {
    set first [expr {$bump_centre - $::upper_strap_pitch / 4 - $::upper_strap_width / 2}]
    return [expr {$first - floor($first / $::upper_strap_pitch) * $::upper_strap_pitch}]
}

# Core grid
# The via stacks from the rails to M7 and between M8 and M9 get a wider cut
# pitch, because the default arrays break the deck's V6 and V8 spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch \
    -offset [expr {$m7_strap_pitch / 4}] -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width $upper_strap_width -pitch $upper_strap_pitch \
    -offset [upper_offset $bump_y0]
add_pdn_stripe -grid core -layer M9 -width $upper_strap_width -pitch $upper_strap_pitch \
    -offset [upper_offset $bump_x0]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles
# The M7 straps cross the tiles' M6 supply pins.
define_pdn_grid -name tiles -macro -cells swd_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs
# Their supply pins are M4 bars across the macro. M5 and M6 straps over each
# SRAM carry them up to the M7 straps.
define_pdn_grid -name srams -macro -cells fakeram_256x128 -voltage_domains CORE
add_pdn_stripe -grid srams -layer M5 -width 0.12 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid srams -layer M6 -width 0.288 -pitch 4.32 -offset 2.16
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078

pdngen -failed_via_report $build/reports/pdn_failed_vias.rpt
