# Layout entries of the unit top's sign-off, 1,000 MHz grade: the bump feed
# points, the SRAMs' power for IR and the cells that scan insertion adds

[power]
# Full load (specification, Rated workload), priced over its steady state
workload = "test=full_load,error_ppm=36875"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
# Each SRAM is counted at 1.5 mW for an access every cycle at 850 MHz. The
# energy of an access stays, so at 1,000 MHz that is 1.765 mW, times the 32
# accesses per 1,000 cycles that the full_load run reports for each macro
# (FIGURE sram_accesses_per_kcycle).
macro_mw.fakeram_256x128 = 0.057

# Feed points on the M9 straps under the bumps, as the floorplan writes them to
# build/swd_top_1000/power_sources.toml. They follow the outline and the grid, and
# are copied here again whenever either changes.
# 10 x 7 bumps at a 50.0 um pitch with 16.0 um pads, VDD and VSS alternating
sources.VDD = [
    ["M9", 31.881, 2.030],
    ["M9", 31.881, 4.030],
    ["M9", 31.881, 6.030],
    ["M9", 31.881, 8.030],
    ["M9", 31.881, 10.030],
    ["M9", 31.881, 12.030],
    ["M9", 31.881, 14.030],
    ["M9", 31.881, 16.030],
    ["M9", 31.881, 102.030],
    ["M9", 31.881, 104.030],
    ["M9", 31.881, 106.030],
    ["M9", 31.881, 108.030],
    ["M9", 31.881, 110.030],
    ["M9", 31.881, 112.030],
    ["M9", 31.881, 114.030],
    ["M9", 31.881, 116.030],
    ["M9", 31.881, 202.030],
    ["M9", 31.881, 204.030],
    ["M9", 31.881, 206.030],
    ["M9", 31.881, 208.030],
    ["M9", 31.881, 210.030],
    ["M9", 31.881, 212.030],
    ["M9", 31.881, 214.030],
    ["M9", 31.881, 216.030],
    ["M9", 31.881, 302.030],
    ["M9", 31.881, 304.030],
    ["M9", 31.881, 306.030],
    ["M9", 31.881, 308.030],
    ["M9", 31.881, 310.030],
    ["M9", 31.881, 312.030],
    ["M9", 31.881, 314.030],
    ["M9", 31.881, 316.030],
    ["M9", 81.881, 52.030],
    ["M9", 81.881, 54.030],
    ["M9", 81.881, 56.030],
    ["M9", 81.881, 58.030],
    ["M9", 81.881, 60.030],
    ["M9", 81.881, 62.030],
    ["M9", 81.881, 64.030],
    ["M9", 81.881, 66.030],
    ["M9", 81.881, 152.030],
    ["M9", 81.881, 154.030],
    ["M9", 81.881, 156.030],
    ["M9", 81.881, 158.030],
    ["M9", 81.881, 160.030],
    ["M9", 81.881, 162.030],
    ["M9", 81.881, 164.030],
    ["M9", 81.881, 166.030],
    ["M9", 81.881, 252.030],
    ["M9", 81.881, 254.030],
    ["M9", 81.881, 256.030],
    ["M9", 81.881, 258.030],
    ["M9", 81.881, 260.030],
    ["M9", 81.881, 262.030],
    ["M9", 81.881, 264.030],
    ["M9", 81.881, 266.030],
    ["M9", 131.881, 2.030],
    ["M9", 131.881, 4.030],
    ["M9", 131.881, 6.030],
    ["M9", 131.881, 8.030],
    ["M9", 131.881, 10.030],
    ["M9", 131.881, 12.030],
    ["M9", 131.881, 14.030],
    ["M9", 131.881, 16.030],
    ["M9", 131.881, 102.030],
    ["M9", 131.881, 104.030],
    ["M9", 131.881, 106.030],
    ["M9", 131.881, 108.030],
    ["M9", 131.881, 110.030],
    ["M9", 131.881, 112.030],
    ["M9", 131.881, 114.030],
    ["M9", 131.881, 116.030],
    ["M9", 131.881, 202.030],
    ["M9", 131.881, 204.030],
    ["M9", 131.881, 206.030],
    ["M9", 131.881, 208.030],
    ["M9", 131.881, 210.030],
    ["M9", 131.881, 212.030],
    ["M9", 131.881, 214.030],
    ["M9", 131.881, 216.030],
    ["M9", 131.881, 302.030],
    ["M9", 131.881, 304.030],
    ["M9", 131.881, 306.030],
    ["M9", 131.881, 308.030],
    ["M9", 131.881, 310.030],
    ["M9", 131.881, 312.030],
    ["M9", 131.881, 314.030],
    ["M9", 131.881, 316.030],
    ["M9", 181.881, 52.030],
    ["M9", 181.881, 54.030],
    ["M9", 181.881, 56.030],
    ["M9", 181.881, 58.030],
    ["M9", 181.881, 60.030],
    ["M9", 181.881, 62.030],
    ["M9", 181.881, 64.030],
    ["M9", 181.881, 66.030],
    ["M9", 181.881, 152.030],
    ["M9", 181.881, 154.030],
    ["M9", 181.881, 156.030],
    ["M9", 181.881, 158.030],
    ["M9", 181.881, 160.030],
    ["M9", 181.881, 162.030],
    ["M9", 181.881, 164.030],
    ["M9", 181.881, 166.030],
    ["M9", 181.881, 252.030],
    ["M9", 181.881, 254.030],
    ["M9", 181.881, 256.030],
    ["M9", 181.881, 258.030],
    ["M9", 181.881, 260.030],
    ["M9", 181.881, 262.030],
    ["M9", 181.881, 264.030],
    ["M9", 181.881, 266.030],
    ["M9", 231.881, 2.030],
    ["M9", 231.881, 4.030],
    ["M9", 231.881, 6.030],
    ["M9", 231.881, 8.030],
    ["M9", 231.881, 10.030],
    ["M9", 231.881, 12.030],
    ["M9", 231.881, 14.030],
    ["M9", 231.881, 16.030],
    ["M9", 231.881, 102.030],
    ["M9", 231.881, 104.030],
    ["M9", 231.881, 106.030],
    ["M9", 231.881, 108.030],
    ["M9", 231.881, 110.030],
    ["M9", 231.881, 112.030],
    ["M9", 231.881, 114.030],
    ["M9", 231.881, 116.030],
    ["M9", 231.881, 202.030],
    ["M9", 231.881, 204.030],
    ["M9", 231.881, 206.030],
    ["M9", 231.881, 208.030],
    ["M9", 231.881, 210.030],
    ["M9", 231.881, 212.030],
    ["M9", 231.881, 214.030],
    ["M9", 231.881, 216.030],
    ["M9", 231.881, 302.030],
    ["M9", 231.881, 304.030],
    ["M9", 231.881, 306.030],
    ["M9", 231.881, 308.030],
    ["M9", 231.881, 310.030],
    ["M9", 231.881, 312.030],
    ["M9", 231.881, 314.030],
    ["M9", 231.881, 316.030],
    ["M9", 281.881, 52.030],
    ["M9", 281.881, 54.030],
    ["M9", 281.881, 56.030],
    ["M9", 281.881, 58.030],
    ["M9", 281.881, 60.030],
    ["M9", 281.881, 62.030],
    ["M9", 281.881, 64.030],
    ["M9", 281.881, 66.030],
    ["M9", 281.881, 152.030],
    ["M9", 281.881, 154.030],
    ["M9", 281.881, 156.030],
    ["M9", 281.881, 158.030],
    ["M9", 281.881, 160.030],
    ["M9", 281.881, 162.030],
    ["M9", 281.881, 164.030],
    ["M9", 281.881, 166.030],
    ["M9", 281.881, 252.030],
    ["M9", 281.881, 254.030],
    ["M9", 281.881, 256.030],
    ["M9", 281.881, 258.030],
    ["M9", 281.881, 260.030],
    ["M9", 281.881, 262.030],
    ["M9", 281.881, 264.030],
    ["M9", 281.881, 266.030],
    ["M9", 331.881, 2.030],
    ["M9", 331.881, 4.030],
    ["M9", 331.881, 6.030],
    ["M9", 331.881, 8.030],
    ["M9", 331.881, 10.030],
    ["M9", 331.881, 12.030],
    ["M9", 331.881, 14.030],
    ["M9", 331.881, 16.030],
    ["M9", 331.881, 102.030],
    ["M9", 331.881, 104.030],
    ["M9", 331.881, 106.030],
    ["M9", 331.881, 108.030],
    ["M9", 331.881, 110.030],
    ["M9", 331.881, 112.030],
    ["M9", 331.881, 114.030],
    ["M9", 331.881, 116.030],
    ["M9", 331.881, 202.030],
    ["M9", 331.881, 204.030],
    ["M9", 331.881, 206.030],
    ["M9", 331.881, 208.030],
    ["M9", 331.881, 210.030],
    ["M9", 331.881, 212.030],
    ["M9", 331.881, 214.030],
    ["M9", 331.881, 216.030],
    ["M9", 331.881, 302.030],
    ["M9", 331.881, 304.030],
    ["M9", 331.881, 306.030],
    ["M9", 331.881, 308.030],
    ["M9", 331.881, 310.030],
    ["M9", 331.881, 312.030],
    ["M9", 331.881, 314.030],
    ["M9", 331.881, 316.030],
    ["M9", 381.881, 52.030],
    ["M9", 381.881, 54.030],
    ["M9", 381.881, 56.030],
    ["M9", 381.881, 58.030],
    ["M9", 381.881, 60.030],
    ["M9", 381.881, 62.030],
    ["M9", 381.881, 64.030],
    ["M9", 381.881, 66.030],
    ["M9", 381.881, 152.030],
    ["M9", 381.881, 154.030],
    ["M9", 381.881, 156.030],
    ["M9", 381.881, 158.030],
    ["M9", 381.881, 160.030],
    ["M9", 381.881, 162.030],
    ["M9", 381.881, 164.030],
    ["M9", 381.881, 166.030],
    ["M9", 381.881, 252.030],
    ["M9", 381.881, 254.030],
    ["M9", 381.881, 256.030],
    ["M9", 381.881, 258.030],
    ["M9", 381.881, 260.030],
    ["M9", 381.881, 262.030],
    ["M9", 381.881, 264.030],
    ["M9", 381.881, 266.030],
    ["M9", 431.881, 2.030],
    ["M9", 431.881, 4.030],
    ["M9", 431.881, 6.030],
    ["M9", 431.881, 8.030],
    ["M9", 431.881, 10.030],
    ["M9", 431.881, 12.030],
    ["M9", 431.881, 14.030],
    ["M9", 431.881, 16.030],
    ["M9", 431.881, 102.030],
    ["M9", 431.881, 104.030],
    ["M9", 431.881, 106.030],
    ["M9", 431.881, 108.030],
    ["M9", 431.881, 110.030],
    ["M9", 431.881, 112.030],
    ["M9", 431.881, 114.030],
    ["M9", 431.881, 116.030],
    ["M9", 431.881, 202.030],
    ["M9", 431.881, 204.030],
    ["M9", 431.881, 206.030],
    ["M9", 431.881, 208.030],
    ["M9", 431.881, 210.030],
    ["M9", 431.881, 212.030],
    ["M9", 431.881, 214.030],
    ["M9", 431.881, 216.030],
    ["M9", 431.881, 302.030],
    ["M9", 431.881, 304.030],
    ["M9", 431.881, 306.030],
    ["M9", 431.881, 308.030],
    ["M9", 431.881, 310.030],
    ["M9", 431.881, 312.030],
    ["M9", 431.881, 314.030],
    ["M9", 431.881, 316.030],
    ["M9", 481.881, 52.030],
    ["M9", 481.881, 54.030],
    ["M9", 481.881, 56.030],
    ["M9", 481.881, 58.030],
    ["M9", 481.881, 60.030],
    ["M9", 481.881, 62.030],
    ["M9", 481.881, 64.030],
    ["M9", 481.881, 66.030],
    ["M9", 481.881, 152.030],
    ["M9", 481.881, 154.030],
    ["M9", 481.881, 156.030],
    ["M9", 481.881, 158.030],
    ["M9", 481.881, 160.030],
    ["M9", 481.881, 162.030],
    ["M9", 481.881, 164.030],
    ["M9", 481.881, 166.030],
    ["M9", 481.881, 252.030],
    ["M9", 481.881, 254.030],
    ["M9", 481.881, 256.030],
    ["M9", 481.881, 258.030],
    ["M9", 481.881, 260.030],
    ["M9", 481.881, 262.030],
    ["M9", 481.881, 264.030],
    ["M9", 481.881, 266.030],
]
sources.VSS = [
    ["M9", 25.631, 52.030],
    ["M9", 25.631, 54.030],
    ["M9", 25.631, 56.030],
    ["M9", 25.631, 58.030],
    ["M9", 25.631, 60.030],
    ["M9", 25.631, 62.030],
    ["M9", 25.631, 64.030],
    ["M9", 25.631, 66.030],
    ["M9", 25.631, 152.030],
    ["M9", 25.631, 154.030],
    ["M9", 25.631, 156.030],
    ["M9", 25.631, 158.030],
    ["M9", 25.631, 160.030],
    ["M9", 25.631, 162.030],
    ["M9", 25.631, 164.030],
    ["M9", 25.631, 166.030],
    ["M9", 25.631, 252.030],
    ["M9", 25.631, 254.030],
    ["M9", 25.631, 256.030],
    ["M9", 25.631, 258.030],
    ["M9", 25.631, 260.030],
    ["M9", 25.631, 262.030],
    ["M9", 25.631, 264.030],
    ["M9", 25.631, 266.030],
    ["M9", 75.631, 2.030],
    ["M9", 75.631, 4.030],
    ["M9", 75.631, 6.030],
    ["M9", 75.631, 8.030],
    ["M9", 75.631, 10.030],
    ["M9", 75.631, 12.030],
    ["M9", 75.631, 14.030],
    ["M9", 75.631, 16.030],
    ["M9", 75.631, 102.030],
    ["M9", 75.631, 104.030],
    ["M9", 75.631, 106.030],
    ["M9", 75.631, 108.030],
    ["M9", 75.631, 110.030],
    ["M9", 75.631, 112.030],
    ["M9", 75.631, 114.030],
    ["M9", 75.631, 116.030],
    ["M9", 75.631, 202.030],
    ["M9", 75.631, 204.030],
    ["M9", 75.631, 206.030],
    ["M9", 75.631, 208.030],
    ["M9", 75.631, 210.030],
    ["M9", 75.631, 212.030],
    ["M9", 75.631, 214.030],
    ["M9", 75.631, 216.030],
    ["M9", 75.631, 302.030],
    ["M9", 75.631, 304.030],
    ["M9", 75.631, 306.030],
    ["M9", 75.631, 308.030],
    ["M9", 75.631, 310.030],
    ["M9", 75.631, 312.030],
    ["M9", 75.631, 314.030],
    ["M9", 75.631, 316.030],
    ["M9", 125.631, 52.030],
    ["M9", 125.631, 54.030],
    ["M9", 125.631, 56.030],
    ["M9", 125.631, 58.030],
    ["M9", 125.631, 60.030],
    ["M9", 125.631, 62.030],
    ["M9", 125.631, 64.030],
    ["M9", 125.631, 66.030],
    ["M9", 125.631, 152.030],
    ["M9", 125.631, 154.030],
    ["M9", 125.631, 156.030],
    ["M9", 125.631, 158.030],
    ["M9", 125.631, 160.030],
    ["M9", 125.631, 162.030],
    ["M9", 125.631, 164.030],
    ["M9", 125.631, 166.030],
    ["M9", 125.631, 252.030],
    ["M9", 125.631, 254.030],
    ["M9", 125.631, 256.030],
    ["M9", 125.631, 258.030],
    ["M9", 125.631, 260.030],
    ["M9", 125.631, 262.030],
    ["M9", 125.631, 264.030],
    ["M9", 125.631, 266.030],
    ["M9", 175.631, 2.030],
    ["M9", 175.631, 4.030],
    ["M9", 175.631, 6.030],
    ["M9", 175.631, 8.030],
    ["M9", 175.631, 10.030],
    ["M9", 175.631, 12.030],
    ["M9", 175.631, 14.030],
    ["M9", 175.631, 16.030],
    ["M9", 175.631, 102.030],
    ["M9", 175.631, 104.030],
    ["M9", 175.631, 106.030],
    ["M9", 175.631, 108.030],
    ["M9", 175.631, 110.030],
    ["M9", 175.631, 112.030],
    ["M9", 175.631, 114.030],
    ["M9", 175.631, 116.030],
    ["M9", 175.631, 202.030],
    ["M9", 175.631, 204.030],
    ["M9", 175.631, 206.030],
    ["M9", 175.631, 208.030],
    ["M9", 175.631, 210.030],
    ["M9", 175.631, 212.030],
    ["M9", 175.631, 214.030],
    ["M9", 175.631, 216.030],
    ["M9", 175.631, 302.030],
    ["M9", 175.631, 304.030],
    ["M9", 175.631, 306.030],
    ["M9", 175.631, 308.030],
    ["M9", 175.631, 310.030],
    ["M9", 175.631, 312.030],
    ["M9", 175.631, 314.030],
    ["M9", 175.631, 316.030],
    ["M9", 225.631, 52.030],
    ["M9", 225.631, 54.030],
    ["M9", 225.631, 56.030],
    ["M9", 225.631, 58.030],
    ["M9", 225.631, 60.030],
    ["M9", 225.631, 62.030],
    ["M9", 225.631, 64.030],
    ["M9", 225.631, 66.030],
    ["M9", 225.631, 152.030],
    ["M9", 225.631, 154.030],
    ["M9", 225.631, 156.030],
    ["M9", 225.631, 158.030],
    ["M9", 225.631, 160.030],
    ["M9", 225.631, 162.030],
    ["M9", 225.631, 164.030],
    ["M9", 225.631, 166.030],
    ["M9", 225.631, 252.030],
    ["M9", 225.631, 254.030],
    ["M9", 225.631, 256.030],
    ["M9", 225.631, 258.030],
    ["M9", 225.631, 260.030],
    ["M9", 225.631, 262.030],
    ["M9", 225.631, 264.030],
    ["M9", 225.631, 266.030],
    ["M9", 275.631, 2.030],
    ["M9", 275.631, 4.030],
    ["M9", 275.631, 6.030],
    ["M9", 275.631, 8.030],
    ["M9", 275.631, 10.030],
    ["M9", 275.631, 12.030],
    ["M9", 275.631, 14.030],
    ["M9", 275.631, 16.030],
    ["M9", 275.631, 102.030],
    ["M9", 275.631, 104.030],
    ["M9", 275.631, 106.030],
    ["M9", 275.631, 108.030],
    ["M9", 275.631, 110.030],
    ["M9", 275.631, 112.030],
    ["M9", 275.631, 114.030],
    ["M9", 275.631, 116.030],
    ["M9", 275.631, 202.030],
    ["M9", 275.631, 204.030],
    ["M9", 275.631, 206.030],
    ["M9", 275.631, 208.030],
    ["M9", 275.631, 210.030],
    ["M9", 275.631, 212.030],
    ["M9", 275.631, 214.030],
    ["M9", 275.631, 216.030],
    ["M9", 275.631, 302.030],
    ["M9", 275.631, 304.030],
    ["M9", 275.631, 306.030],
    ["M9", 275.631, 308.030],
    ["M9", 275.631, 310.030],
    ["M9", 275.631, 312.030],
    ["M9", 275.631, 314.030],
    ["M9", 275.631, 316.030],
    ["M9", 325.631, 52.030],
    ["M9", 325.631, 54.030],
    ["M9", 325.631, 56.030],
    ["M9", 325.631, 58.030],
    ["M9", 325.631, 60.030],
    ["M9", 325.631, 62.030],
    ["M9", 325.631, 64.030],
    ["M9", 325.631, 66.030],
    ["M9", 325.631, 152.030],
    ["M9", 325.631, 154.030],
    ["M9", 325.631, 156.030],
    ["M9", 325.631, 158.030],
    ["M9", 325.631, 160.030],
    ["M9", 325.631, 162.030],
    ["M9", 325.631, 164.030],
    ["M9", 325.631, 166.030],
    ["M9", 325.631, 252.030],
    ["M9", 325.631, 254.030],
    ["M9", 325.631, 256.030],
    ["M9", 325.631, 258.030],
    ["M9", 325.631, 260.030],
    ["M9", 325.631, 262.030],
    ["M9", 325.631, 264.030],
    ["M9", 325.631, 266.030],
    ["M9", 375.631, 2.030],
    ["M9", 375.631, 4.030],
    ["M9", 375.631, 6.030],
    ["M9", 375.631, 8.030],
    ["M9", 375.631, 10.030],
    ["M9", 375.631, 12.030],
    ["M9", 375.631, 14.030],
    ["M9", 375.631, 16.030],
    ["M9", 375.631, 102.030],
    ["M9", 375.631, 104.030],
    ["M9", 375.631, 106.030],
    ["M9", 375.631, 108.030],
    ["M9", 375.631, 110.030],
    ["M9", 375.631, 112.030],
    ["M9", 375.631, 114.030],
    ["M9", 375.631, 116.030],
    ["M9", 375.631, 202.030],
    ["M9", 375.631, 204.030],
    ["M9", 375.631, 206.030],
    ["M9", 375.631, 208.030],
    ["M9", 375.631, 210.030],
    ["M9", 375.631, 212.030],
    ["M9", 375.631, 214.030],
    ["M9", 375.631, 216.030],
    ["M9", 375.631, 302.030],
    ["M9", 375.631, 304.030],
    ["M9", 375.631, 306.030],
    ["M9", 375.631, 308.030],
    ["M9", 375.631, 310.030],
    ["M9", 375.631, 312.030],
    ["M9", 375.631, 314.030],
    ["M9", 375.631, 316.030],
    ["M9", 425.631, 52.030],
    ["M9", 425.631, 54.030],
    ["M9", 425.631, 56.030],
    ["M9", 425.631, 58.030],
    ["M9", 425.631, 60.030],
    ["M9", 425.631, 62.030],
    ["M9", 425.631, 64.030],
    ["M9", 425.631, 66.030],
    ["M9", 425.631, 152.030],
    ["M9", 425.631, 154.030],
    ["M9", 425.631, 156.030],
    ["M9", 425.631, 158.030],
    ["M9", 425.631, 160.030],
    ["M9", 425.631, 162.030],
    ["M9", 425.631, 164.030],
    ["M9", 425.631, 166.030],
    ["M9", 425.631, 252.030],
    ["M9", 425.631, 254.030],
    ["M9", 425.631, 256.030],
    ["M9", 425.631, 258.030],
    ["M9", 425.631, 260.030],
    ["M9", 425.631, 262.030],
    ["M9", 425.631, 264.030],
    ["M9", 425.631, 266.030],
    ["M9", 475.631, 2.030],
    ["M9", 475.631, 4.030],
    ["M9", 475.631, 6.030],
    ["M9", 475.631, 8.030],
    ["M9", 475.631, 10.030],
    ["M9", 475.631, 12.030],
    ["M9", 475.631, 14.030],
    ["M9", 475.631, 16.030],
    ["M9", 475.631, 102.030],
    ["M9", 475.631, 104.030],
    ["M9", 475.631, 106.030],
    ["M9", 475.631, 108.030],
    ["M9", 475.631, 110.030],
    ["M9", 475.631, 112.030],
    ["M9", 475.631, 114.030],
    ["M9", 475.631, 116.030],
    ["M9", 475.631, 202.030],
    ["M9", 475.631, 204.030],
    ["M9", 475.631, 206.030],
    ["M9", 475.631, 208.030],
    ["M9", 475.631, 210.030],
    ["M9", 475.631, 212.030],
    ["M9", 475.631, 214.030],
    ["M9", 475.631, 216.030],
    ["M9", 475.631, 302.030],
    ["M9", 475.631, 304.030],
    ["M9", 475.631, 306.030],
    ["M9", 475.631, 308.030],
    ["M9", 475.631, 310.030],
    ["M9", 475.631, 312.030],
    ["M9", 475.631, 314.030],
    ["M9", 475.631, 316.030],
]

[[allow]]
what = "latch"
names = ["lockup_chain*"]
reason = "lockup latches wherever a scan chain passes from one clock tree to the next (tile to tile, top to tile, fabric_clk to core_clk), each open while its launching clock is low"

[[inserted]]
hold = { "swd_tile/scan_in" = 0 }
stage = "layout"
reason = "the layout takes the tile chains apart and joins them again through lockup latches and the top's own flops, so each tile's scan_in is driven from elsewhere than in the RTL; the tiles read it only while scan_en is high"
