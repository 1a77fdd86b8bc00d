# Estimated routing congestion of a placed DEF: env DEF (input), IMAGE (PNG, with IMAGE.csv beside it) and PLATFORM_DIR

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(DEF)

# Wire density estimate over 2 um bins, with the cells and wires hidden
gui::set_heatmap RUDY GridX 2
gui::set_heatmap RUDY GridY 2
gui::set_heatmap RUDY ShowLegend 1
save_image -width 800 \
    -display_option {Instances/* false} \
    -display_option {Nets/* false} \
    -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] \
    $::env(IMAGE)
gui::dump_heatmap RUDY $::env(IMAGE).csv
