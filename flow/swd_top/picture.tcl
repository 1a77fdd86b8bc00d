# Picture of a top layout stage, from its DEF

set platform $::env(PLATFORM_DIR)
set tile_views [file join [file dirname $::env(BUILD)] swd_tile]
if {[info exists ::env(TILE_VIEWS)]} {
    set tile_views $::env(TILE_VIEWS)
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $tile_views/swd_tile.lef
read_def $::env(DEF)

# Supply straps, signal wires, taps and endcaps would hide the cells.
save_image -resolution 0.15 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Regions false} \
    $::env(PICTURE)
