# Layout entries of the compact unit's sign-off: the bump feed points, the SRAMs'
# power for IR and the cells that scan insertion adds

[power]
# Full load (specification, Rated workload), priced over its steady state
workload = "test=full_load,error_ppm=36875"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
# Each SRAM is counted at 1.5 mW for an access every cycle, times the 32
# accesses per 1,000 cycles that the full_load run reports for each macro
# (FIGURE sram_accesses_per_kcycle).
macro_mw.fakeram_256x128 = 0.048

# Feed points on the M9 straps under the bumps, as the floorplan writes them to
# build/swd_top_compact/power_sources.toml. They follow the outline and the
# grid, and are copied here again whenever either changes.
# 9 x 6 bumps at a 50.0 um pitch with 16.0 um pads, VDD and VSS alternating
sources.VDD = [
    ["M9", 33.229, 12.315],
    ["M9", 33.229, 14.315],
    ["M9", 33.229, 16.315],
    ["M9", 33.229, 18.315],
    ["M9", 33.229, 20.315],
    ["M9", 33.229, 22.315],
    ["M9", 33.229, 24.315],
    ["M9", 33.229, 26.315],
    ["M9", 33.229, 112.315],
    ["M9", 33.229, 114.315],
    ["M9", 33.229, 116.315],
    ["M9", 33.229, 118.315],
    ["M9", 33.229, 120.315],
    ["M9", 33.229, 122.315],
    ["M9", 33.229, 124.315],
    ["M9", 33.229, 126.315],
    ["M9", 33.229, 212.315],
    ["M9", 33.229, 214.315],
    ["M9", 33.229, 216.315],
    ["M9", 33.229, 218.315],
    ["M9", 33.229, 220.315],
    ["M9", 33.229, 222.315],
    ["M9", 33.229, 224.315],
    ["M9", 33.229, 226.315],
    ["M9", 83.229, 62.315],
    ["M9", 83.229, 64.315],
    ["M9", 83.229, 66.315],
    ["M9", 83.229, 68.315],
    ["M9", 83.229, 70.315],
    ["M9", 83.229, 72.315],
    ["M9", 83.229, 74.315],
    ["M9", 83.229, 76.315],
    ["M9", 83.229, 162.315],
    ["M9", 83.229, 164.315],
    ["M9", 83.229, 166.315],
    ["M9", 83.229, 168.315],
    ["M9", 83.229, 170.315],
    ["M9", 83.229, 172.315],
    ["M9", 83.229, 174.315],
    ["M9", 83.229, 176.315],
    ["M9", 83.229, 262.315],
    ["M9", 83.229, 264.315],
    ["M9", 83.229, 266.315],
    ["M9", 83.229, 268.315],
    ["M9", 83.229, 270.315],
    ["M9", 83.229, 272.315],
    ["M9", 83.229, 274.315],
    ["M9", 83.229, 276.315],
    ["M9", 133.229, 12.315],
    ["M9", 133.229, 14.315],
    ["M9", 133.229, 16.315],
    ["M9", 133.229, 18.315],
    ["M9", 133.229, 20.315],
    ["M9", 133.229, 22.315],
    ["M9", 133.229, 24.315],
    ["M9", 133.229, 26.315],
    ["M9", 133.229, 112.315],
    ["M9", 133.229, 114.315],
    ["M9", 133.229, 116.315],
    ["M9", 133.229, 118.315],
    ["M9", 133.229, 120.315],
    ["M9", 133.229, 122.315],
    ["M9", 133.229, 124.315],
    ["M9", 133.229, 126.315],
    ["M9", 133.229, 212.315],
    ["M9", 133.229, 214.315],
    ["M9", 133.229, 216.315],
    ["M9", 133.229, 218.315],
    ["M9", 133.229, 220.315],
    ["M9", 133.229, 222.315],
    ["M9", 133.229, 224.315],
    ["M9", 133.229, 226.315],
    ["M9", 183.229, 62.315],
    ["M9", 183.229, 64.315],
    ["M9", 183.229, 66.315],
    ["M9", 183.229, 68.315],
    ["M9", 183.229, 70.315],
    ["M9", 183.229, 72.315],
    ["M9", 183.229, 74.315],
    ["M9", 183.229, 76.315],
    ["M9", 183.229, 162.315],
    ["M9", 183.229, 164.315],
    ["M9", 183.229, 166.315],
    ["M9", 183.229, 168.315],
    ["M9", 183.229, 170.315],
    ["M9", 183.229, 172.315],
    ["M9", 183.229, 174.315],
    ["M9", 183.229, 176.315],
    ["M9", 183.229, 262.315],
    ["M9", 183.229, 264.315],
    ["M9", 183.229, 266.315],
    ["M9", 183.229, 268.315],
    ["M9", 183.229, 270.315],
    ["M9", 183.229, 272.315],
    ["M9", 183.229, 274.315],
    ["M9", 183.229, 276.315],
    ["M9", 233.229, 12.315],
    ["M9", 233.229, 14.315],
    ["M9", 233.229, 16.315],
    ["M9", 233.229, 18.315],
    ["M9", 233.229, 20.315],
    ["M9", 233.229, 22.315],
    ["M9", 233.229, 24.315],
    ["M9", 233.229, 26.315],
    ["M9", 233.229, 112.315],
    ["M9", 233.229, 114.315],
    ["M9", 233.229, 116.315],
    ["M9", 233.229, 118.315],
    ["M9", 233.229, 120.315],
    ["M9", 233.229, 122.315],
    ["M9", 233.229, 124.315],
    ["M9", 233.229, 126.315],
    ["M9", 233.229, 212.315],
    ["M9", 233.229, 214.315],
    ["M9", 233.229, 216.315],
    ["M9", 233.229, 218.315],
    ["M9", 233.229, 220.315],
    ["M9", 233.229, 222.315],
    ["M9", 233.229, 224.315],
    ["M9", 233.229, 226.315],
    ["M9", 283.229, 62.315],
    ["M9", 283.229, 64.315],
    ["M9", 283.229, 66.315],
    ["M9", 283.229, 68.315],
    ["M9", 283.229, 70.315],
    ["M9", 283.229, 72.315],
    ["M9", 283.229, 74.315],
    ["M9", 283.229, 76.315],
    ["M9", 283.229, 162.315],
    ["M9", 283.229, 164.315],
    ["M9", 283.229, 166.315],
    ["M9", 283.229, 168.315],
    ["M9", 283.229, 170.315],
    ["M9", 283.229, 172.315],
    ["M9", 283.229, 174.315],
    ["M9", 283.229, 176.315],
    ["M9", 283.229, 262.315],
    ["M9", 283.229, 264.315],
    ["M9", 283.229, 266.315],
    ["M9", 283.229, 268.315],
    ["M9", 283.229, 270.315],
    ["M9", 283.229, 272.315],
    ["M9", 283.229, 274.315],
    ["M9", 283.229, 276.315],
    ["M9", 333.229, 12.315],
    ["M9", 333.229, 14.315],
    ["M9", 333.229, 16.315],
    ["M9", 333.229, 18.315],
    ["M9", 333.229, 20.315],
    ["M9", 333.229, 22.315],
    ["M9", 333.229, 24.315],
    ["M9", 333.229, 26.315],
    ["M9", 333.229, 112.315],
    ["M9", 333.229, 114.315],
    ["M9", 333.229, 116.315],
    ["M9", 333.229, 118.315],
    ["M9", 333.229, 120.315],
    ["M9", 333.229, 122.315],
    ["M9", 333.229, 124.315],
    ["M9", 333.229, 126.315],
    ["M9", 333.229, 212.315],
    ["M9", 333.229, 214.315],
    ["M9", 333.229, 216.315],
    ["M9", 333.229, 218.315],
    ["M9", 333.229, 220.315],
    ["M9", 333.229, 222.315],
    ["M9", 333.229, 224.315],
    ["M9", 333.229, 226.315],
    ["M9", 383.229, 62.315],
    ["M9", 383.229, 64.315],
    ["M9", 383.229, 66.315],
    ["M9", 383.229, 68.315],
    ["M9", 383.229, 70.315],
    ["M9", 383.229, 72.315],
    ["M9", 383.229, 74.315],
    ["M9", 383.229, 76.315],
    ["M9", 383.229, 162.315],
    ["M9", 383.229, 164.315],
    ["M9", 383.229, 166.315],
    ["M9", 383.229, 168.315],
    ["M9", 383.229, 170.315],
    ["M9", 383.229, 172.315],
    ["M9", 383.229, 174.315],
    ["M9", 383.229, 176.315],
    ["M9", 383.229, 262.315],
    ["M9", 383.229, 264.315],
    ["M9", 383.229, 266.315],
    ["M9", 383.229, 268.315],
    ["M9", 383.229, 270.315],
    ["M9", 383.229, 272.315],
    ["M9", 383.229, 274.315],
    ["M9", 383.229, 276.315],
    ["M9", 433.229, 12.315],
    ["M9", 433.229, 14.315],
    ["M9", 433.229, 16.315],
    ["M9", 433.229, 18.315],
    ["M9", 433.229, 20.315],
    ["M9", 433.229, 22.315],
    ["M9", 433.229, 24.315],
    ["M9", 433.229, 26.315],
    ["M9", 433.229, 112.315],
    ["M9", 433.229, 114.315],
    ["M9", 433.229, 116.315],
    ["M9", 433.229, 118.315],
    ["M9", 433.229, 120.315],
    ["M9", 433.229, 122.315],
    ["M9", 433.229, 124.315],
    ["M9", 433.229, 126.315],
    ["M9", 433.229, 212.315],
    ["M9", 433.229, 214.315],
    ["M9", 433.229, 216.315],
    ["M9", 433.229, 218.315],
    ["M9", 433.229, 220.315],
    ["M9", 433.229, 222.315],
    ["M9", 433.229, 224.315],
    ["M9", 433.229, 226.315],
]
sources.VSS = [
    ["M9", 26.979, 62.315],
    ["M9", 26.979, 64.315],
    ["M9", 26.979, 66.315],
    ["M9", 26.979, 68.315],
    ["M9", 26.979, 70.315],
    ["M9", 26.979, 72.315],
    ["M9", 26.979, 74.315],
    ["M9", 26.979, 76.315],
    ["M9", 26.979, 162.315],
    ["M9", 26.979, 164.315],
    ["M9", 26.979, 166.315],
    ["M9", 26.979, 168.315],
    ["M9", 26.979, 170.315],
    ["M9", 26.979, 172.315],
    ["M9", 26.979, 174.315],
    ["M9", 26.979, 176.315],
    ["M9", 26.979, 262.315],
    ["M9", 26.979, 264.315],
    ["M9", 26.979, 266.315],
    ["M9", 26.979, 268.315],
    ["M9", 26.979, 270.315],
    ["M9", 26.979, 272.315],
    ["M9", 26.979, 274.315],
    ["M9", 26.979, 276.315],
    ["M9", 76.979, 12.315],
    ["M9", 76.979, 14.315],
    ["M9", 76.979, 16.315],
    ["M9", 76.979, 18.315],
    ["M9", 76.979, 20.315],
    ["M9", 76.979, 22.315],
    ["M9", 76.979, 24.315],
    ["M9", 76.979, 26.315],
    ["M9", 76.979, 112.315],
    ["M9", 76.979, 114.315],
    ["M9", 76.979, 116.315],
    ["M9", 76.979, 118.315],
    ["M9", 76.979, 120.315],
    ["M9", 76.979, 122.315],
    ["M9", 76.979, 124.315],
    ["M9", 76.979, 126.315],
    ["M9", 76.979, 212.315],
    ["M9", 76.979, 214.315],
    ["M9", 76.979, 216.315],
    ["M9", 76.979, 218.315],
    ["M9", 76.979, 220.315],
    ["M9", 76.979, 222.315],
    ["M9", 76.979, 224.315],
    ["M9", 76.979, 226.315],
    ["M9", 126.979, 62.315],
    ["M9", 126.979, 64.315],
    ["M9", 126.979, 66.315],
    ["M9", 126.979, 68.315],
    ["M9", 126.979, 70.315],
    ["M9", 126.979, 72.315],
    ["M9", 126.979, 74.315],
    ["M9", 126.979, 76.315],
    ["M9", 126.979, 162.315],
    ["M9", 126.979, 164.315],
    ["M9", 126.979, 166.315],
    ["M9", 126.979, 168.315],
    ["M9", 126.979, 170.315],
    ["M9", 126.979, 172.315],
    ["M9", 126.979, 174.315],
    ["M9", 126.979, 176.315],
    ["M9", 126.979, 262.315],
    ["M9", 126.979, 264.315],
    ["M9", 126.979, 266.315],
    ["M9", 126.979, 268.315],
    ["M9", 126.979, 270.315],
    ["M9", 126.979, 272.315],
    ["M9", 126.979, 274.315],
    ["M9", 126.979, 276.315],
    ["M9", 176.979, 12.315],
    ["M9", 176.979, 14.315],
    ["M9", 176.979, 16.315],
    ["M9", 176.979, 18.315],
    ["M9", 176.979, 20.315],
    ["M9", 176.979, 22.315],
    ["M9", 176.979, 24.315],
    ["M9", 176.979, 26.315],
    ["M9", 176.979, 112.315],
    ["M9", 176.979, 114.315],
    ["M9", 176.979, 116.315],
    ["M9", 176.979, 118.315],
    ["M9", 176.979, 120.315],
    ["M9", 176.979, 122.315],
    ["M9", 176.979, 124.315],
    ["M9", 176.979, 126.315],
    ["M9", 176.979, 212.315],
    ["M9", 176.979, 214.315],
    ["M9", 176.979, 216.315],
    ["M9", 176.979, 218.315],
    ["M9", 176.979, 220.315],
    ["M9", 176.979, 222.315],
    ["M9", 176.979, 224.315],
    ["M9", 176.979, 226.315],
    ["M9", 226.979, 62.315],
    ["M9", 226.979, 64.315],
    ["M9", 226.979, 66.315],
    ["M9", 226.979, 68.315],
    ["M9", 226.979, 70.315],
    ["M9", 226.979, 72.315],
    ["M9", 226.979, 74.315],
    ["M9", 226.979, 76.315],
    ["M9", 226.979, 162.315],
    ["M9", 226.979, 164.315],
    ["M9", 226.979, 166.315],
    ["M9", 226.979, 168.315],
    ["M9", 226.979, 170.315],
    ["M9", 226.979, 172.315],
    ["M9", 226.979, 174.315],
    ["M9", 226.979, 176.315],
    ["M9", 226.979, 262.315],
    ["M9", 226.979, 264.315],
    ["M9", 226.979, 266.315],
    ["M9", 226.979, 268.315],
    ["M9", 226.979, 270.315],
    ["M9", 226.979, 272.315],
    ["M9", 226.979, 274.315],
    ["M9", 226.979, 276.315],
    ["M9", 276.979, 12.315],
    ["M9", 276.979, 14.315],
    ["M9", 276.979, 16.315],
    ["M9", 276.979, 18.315],
    ["M9", 276.979, 20.315],
    ["M9", 276.979, 22.315],
    ["M9", 276.979, 24.315],
    ["M9", 276.979, 26.315],
    ["M9", 276.979, 112.315],
    ["M9", 276.979, 114.315],
    ["M9", 276.979, 116.315],
    ["M9", 276.979, 118.315],
    ["M9", 276.979, 120.315],
    ["M9", 276.979, 122.315],
    ["M9", 276.979, 124.315],
    ["M9", 276.979, 126.315],
    ["M9", 276.979, 212.315],
    ["M9", 276.979, 214.315],
    ["M9", 276.979, 216.315],
    ["M9", 276.979, 218.315],
    ["M9", 276.979, 220.315],
    ["M9", 276.979, 222.315],
    ["M9", 276.979, 224.315],
    ["M9", 276.979, 226.315],
    ["M9", 326.979, 62.315],
    ["M9", 326.979, 64.315],
    ["M9", 326.979, 66.315],
    ["M9", 326.979, 68.315],
    ["M9", 326.979, 70.315],
    ["M9", 326.979, 72.315],
    ["M9", 326.979, 74.315],
    ["M9", 326.979, 76.315],
    ["M9", 326.979, 162.315],
    ["M9", 326.979, 164.315],
    ["M9", 326.979, 166.315],
    ["M9", 326.979, 168.315],
    ["M9", 326.979, 170.315],
    ["M9", 326.979, 172.315],
    ["M9", 326.979, 174.315],
    ["M9", 326.979, 176.315],
    ["M9", 326.979, 262.315],
    ["M9", 326.979, 264.315],
    ["M9", 326.979, 266.315],
    ["M9", 326.979, 268.315],
    ["M9", 326.979, 270.315],
    ["M9", 326.979, 272.315],
    ["M9", 326.979, 274.315],
    ["M9", 326.979, 276.315],
    ["M9", 376.979, 12.315],
    ["M9", 376.979, 14.315],
    ["M9", 376.979, 16.315],
    ["M9", 376.979, 18.315],
    ["M9", 376.979, 20.315],
    ["M9", 376.979, 22.315],
    ["M9", 376.979, 24.315],
    ["M9", 376.979, 26.315],
    ["M9", 376.979, 112.315],
    ["M9", 376.979, 114.315],
    ["M9", 376.979, 116.315],
    ["M9", 376.979, 118.315],
    ["M9", 376.979, 120.315],
    ["M9", 376.979, 122.315],
    ["M9", 376.979, 124.315],
    ["M9", 376.979, 126.315],
    ["M9", 376.979, 212.315],
    ["M9", 376.979, 214.315],
    ["M9", 376.979, 216.315],
    ["M9", 376.979, 218.315],
    ["M9", 376.979, 220.315],
    ["M9", 376.979, 222.315],
    ["M9", 376.979, 224.315],
    ["M9", 376.979, 226.315],
    ["M9", 426.979, 62.315],
    ["M9", 426.979, 64.315],
    ["M9", 426.979, 66.315],
    ["M9", 426.979, 68.315],
    ["M9", 426.979, 70.315],
    ["M9", 426.979, 72.315],
    ["M9", 426.979, 74.315],
    ["M9", 426.979, 76.315],
    ["M9", 426.979, 162.315],
    ["M9", 426.979, 164.315],
    ["M9", 426.979, 166.315],
    ["M9", 426.979, 168.315],
    ["M9", 426.979, 170.315],
    ["M9", 426.979, 172.315],
    ["M9", 426.979, 174.315],
    ["M9", 426.979, 176.315],
    ["M9", 426.979, 262.315],
    ["M9", 426.979, 264.315],
    ["M9", 426.979, 266.315],
    ["M9", 426.979, 268.315],
    ["M9", 426.979, 270.315],
    ["M9", 426.979, 272.315],
    ["M9", 426.979, 274.315],
    ["M9", 426.979, 276.315],
]

[[allow]]
what = "latch"
names = ["lockup_chain*"]
reason = "lockup latches wherever a scan chain passes from one clock tree to the next (tile to tile, top to tile, fabric_clk to core_clk), each open while its launching clock is low"

[[inserted]]
hold = { "swd_tile/scan_in" = 0 }
stage = "layout"
reason = "the layout takes the tile chains apart and joins them again through lockup latches and the top's own flops, so each tile's scan_in is driven from elsewhere than in the RTL; the tiles read it only while scan_en is high"
