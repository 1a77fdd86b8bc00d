Runs
====

One row per run that decided something. Slack at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and 35 ps setup uncertainty; ideal clocks before the clock
tree. Commits are those of the RTL and scripts that the run used.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Commit
   * - First synthesis, D = 3
     - tile
     - synthesis
     - +4 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 3,915.5
     - db417a8
   * - First synthesis
     - top
     - synthesis
     - +8 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 1,121 (own logic)
     - db417a8
   * - Tile placement 1
     - tile
     - global placement, scan stitched
     - +79.6
     - 0
     - -19 (ideal clocks)
     - 0
     - n/a
     - 4,449
     - 27cc0c9
   * - Top placement 1
     - top
     - global placement
     - -76.2 (core_clk)
     - -546.9
     - -7.0 (ideal clocks)
     - 0
     - n/a
     - 1,683 (own logic)
     - cf49421
   * - Tile route 1a, scratch
     - tile
     - clock tree, hold repaired with BUFx2 alone
     - +35.2
     - 0
     - +5.3
     - n/a
     - n/a
     - 4,641
     - 9b09938
   * - Tile route 1b, scratch
     - tile
     - fill, extracted wires, no port buffers
     - +27.3
     - 0
     - +6.7
     - 0
     - 0
     - 4,508
     - 9b09938
   * - Tile route 1
     - tile
     - sign-off (fails on pending items)
     - +40.2
     - 0
     - +11.1
     - 0
     - 0
     - 4,590
     - 9b09938
   * - Top placement 2
     - top
     - global placement, scan stitched
     - +76.2 (core_clk)
     - 0
     - +20.0 (ideal clocks)
     - 0
     - n/a
     - 72,585 (with macros and tiles)
     - 5528214
   * - Top route 1
     - top
     - sign-off (fails on pending items)
     - +126.9
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 2,161 (own cells)
     - c319dd5
   * - Tile route 2
     - tile
     - sign-off, SIGNOFF PASS
     - +46.2
     - 0
     - +4.8
     - 0
     - 0
     - 4,542
     - ea80070
   * - Top route 2
     - top
     - sign-off (fails on the test_rst_n port buffer)
     - +175.7
     - 0
     - +7.5
     - 0
     - 0
     - 2,072 (own cells)
     - ea80070
   * - Top route 3
     - top
     - sign-off stopped at its electrical failure (test_mode slew)
     - +160.9 (flow's report)
     - 0
     - +9.2 (FF, flow's report)
     - 0
     - 0
     - 2,151 (own cells)
     - de4cab5
   * - Own checks 1
     - unit
     - scan shift, reset, flat timing, metrics, power ratios: all pass
     - +27.3 (flat)
     - 0
     - +9.2 (flat, FF)
     - n/a
     - n/a
     - n/a
     - 1dd3453
   * - Top route 4
     - top
     - sign-off, SIGNOFF PASS
     - +147.1
     - 0
     - +7.3
     - 0
     - 0
     - 2,151 (own cells)
     - f16cbc1
   * - Flat timing trace
     - unit
     - flat timing on tile route 2 and top route 4, traced and fixed
     - +46.2 (flat, was +27.3)
     - 0
     - +7.4 (flat, FF)
     - n/a
     - n/a
     - n/a
     - 2a41478
   * - Mutants 2
     - both
     - eight survivors worked through, tile-level bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6178a22
   * - Top route 5 (balanced chains)
     - top
     - sign-off without function, power and DRC: exceptions fail
     - +127.5 (flow's report)
     - 0
     - +7.9 (FF, flow's report)
     - 0
     - 0
     - 2,207 (own cells, flow)
     - 4ca3a53
   * - Release 1.0 sign-off
     - tile
     - clean checkout, sign-off SIGNOFF PASS; release run SIGNOFF PASS
     - +46.2
     - 0
     - +4.8
     - 0
     - 0
     - 4,542
     - 0724e2f
   * - Release 1.0 sign-off
     - top
     - clean checkout, sign-off SIGNOFF PASS (second run, after the hop's bound)
     - +128.1
     - 0
     - +7.4
     - 0
     - 0
     - 2,257 (own cells)
     - 48e1cb9
   * - Release 1.0 sign-off, own checks
     - unit
     - scan shift, reset, flat timing, metrics, power, IR margin: all pass
     - +46.2 (flat)
     - 0
     - +7.4 (flat, FF)
     - n/a
     - n/a
     - n/a
     - 0724e2f, flat timing 48e1cb9
   * - Release 1.0, top release run
     - top
     - release run SIGNOFF PASS (30 passed, lock and record compared)
     - +128.1
     - 0
     - +7.4
     - 0
     - 0
     - 2,257 (own cells)
     - 48e1cb9, run at e5829a0
   * - Capture timing
     - unit
     - flat timing with capture sessions: pass, nothing to mask
     - +46.2 (flat)
     - 0
     - +7.4 (flat, FF, capture too)
     - n/a
     - n/a
     - n/a
     - 61e520e
   * - Release 1.0, second clean checkout
     - unit
     - make signoff: both levels SIGNOFF PASS, own checks pass, same DEF and GDS
     - +128.1 (top), +46.2 (tile)
     - 0
     - +7.4
     - 0
     - 0
     - 2,257 (top own cells), 4,542 (tile)
     - 8c51871
   * - ECO 1 (release 1.1, maxima clear)
     - top
     - ECO on release 1.0's routed top; whole sign-off run: 30 checks pass, faults fails (wrong fault, corrected)
     - +118.1
     - 0
     - +7.2
     - 0
     - 0
     - 2,265 (own cells)
     - 9589e7c
   * - Release 1.1 sign-off, clean checkout
     - unit
     - make signoff: tile and top after the ECO SIGNOFF PASS, own checks pass, same DEF as release 1.0 and ECO 1
     - +118.1 (top), +46.2 (tile)
     - 0
     - +7.2
     - 0
     - 0
     - 2,265 (top own cells), 4,542 (tile)
     - b7c492e
   * - Grade timing 1 (release 1.1 at 1,000 ps)
     - unit
     - timing only, no layout: tile 1,364 failing endpoints, top 40
     - -138.5 (tile), -132.4 (top)
     - -144,929 (tile), -1,295 (top)
     - not timed
     - n/a
     - n/a
     - 4,542 (tile), 2,265 (top own cells)
     - 4c90e58
   * - Grade layout 1 (1,000 MHz)
     - unit
     - both levels routed, no SLVT; tile whole sign-off run: 24 pass, bench's fabric_reset run fails at 1.0 ns; top run stopped for the review's budget change
     - +45.3 (tile, sign-off), +83.9 (top, flow)
     - 0
     - +11.4 (tile, sign-off), +7.2 (top, flow)
     - 1 track before detailed route (top)
     - 0
     - 4,705 (tile), 2,155 (top own cells)
     - 4c90e58
   * - Grade layout 2 (1,000 MHz), clean checkout
     - unit
     - make signoff: 18 of 20 steps; release 1.1 SIGNOFF PASS, grade's tile and top SIGNOFF OPEN on the bench item only, all own checks pass
     - +41.9 (tile), +83.0 (top), +41.8 (flat)
     - 0
     - +7.4 (tile), +9.1 (top and flat, FF)
     - 2 tracks before detailed route (top)
     - 0
     - 4,752 (tile), 2,212 (top own cells)
     - 411027c
   * - Release 1.2 sign-off, clean checkout
     - unit
     - make signoff: 20 of 20 steps; every level of both grades SIGNOFF PASS with the STATUS poll in the testbench; all own checks pass
     - +41.9 (tile), +83.0 (top), +41.8 (flat)
     - 0
     - +7.4 (tile), +9.1 (top and flat, FF)
     - layouts of Grade layout 2
     - 0
     - 4,752 (tile), 2,212 (top own cells)
     - add02f6
   * - Release 1.2 release runs
     - unit
     - release bars in the workspace: swd_tile, swd_tile_1000, swd_top_eco and swd_top_1000 SIGNOFF PASS, lock and record compared
     - as the clean checkout
     - 0
     - as the clean checkout
     - layouts of Grade layout 2 and ECO 1
     - 0
     - as the clean checkout
     - add02f6
   * - Compact layout 1, first tile synthesis
     - tile
     - placement; synthesis had read no clock and built for area
     - -177.3 (ideal clocks)
     - -184,160
     - not timed
     - 0 after global route
     - n/a
     - 3,670.9 (synthesis)
     - f979ae9
   * - Compact layout 1 (release 1.3)
     - tile
     - routed and signed off: SIGNOFF PASS 29 (third whole run, after the spare tie cell names and the frozen check's pin order), release bars PASS 30
     - +54.7 (sign-off)
     - 0
     - +11.1 (sign-off, FF)
     - 0 after global route
     - 0
     - 4,574.7 (75.1% of the core)
     - 2a8ef4a
   * - Compact layout 1 (release 1.3)
     - unit
     - routed; whole sign-off run 28 passed, power, ir and levels stopped because the tile's report was removed by the tile's rerun beside it
     - +185.5 (sign-off), +54.6 (flat)
     - 0
     - +8.3 (sign-off, FF), +10.8 (flat, FF)
     - 55,411 tracks at the first global route, 0 after it
     - 0
     - 2,297.8 (top own cells)
     - 2a8ef4a
   * - Release 1.3 sign-off, clean checkout
     - unit
     - make signoff: 32 of 32 steps; every level of releases 1.1, 1.2 and 1.3 SIGNOFF PASS; all own checks pass; every DEF checksum reproduced
     - +54.7 (tile), +185.5 (top), +54.6 (flat)
     - 0
     - +11.1 (tile), +8.3 (top), +10.8 (flat, FF)
     - layouts of Compact layout 1
     - 0
     - 4,574.7 (tile), 2,297.8 (top own cells)
     - 4c1bf87
   * - Release 1.3, top run 3 and release runs
     - unit
     - workspace: swd_top_compact SIGNOFF PASS 31 (whole run, recorded); release bars swd_tile_compact SIGNOFF PASS 30 and swd_top_compact SIGNOFF PASS 32, lock and record compared
     - as the clean checkout
     - 0
     - as the clean checkout
     - layouts of Compact layout 1
     - 0
     - as the clean checkout
     - 4c1bf87
   * - Compact layout 2 (release 1.3, fabric reset mends)
     - unit
     - routed; whole sign-off run SIGNOFF PASS, 31 passed (recorded)
     - +150.9 (sign-off), +54.6 (flat)
     - 0
     - +9.6 (sign-off), +9.7 (flat, FF)
     - 0 after the global route
     - 0
     - 2,170.8 (top own cells)
     - aafe084
   * - Compact layout 2, tile
     - tile
     - layout of Compact layout 1; whole sign-off run with the new bench SIGNOFF PASS, 29 passed (recorded)
     - +54.7
     - 0
     - +11.1
     - layout of Compact layout 1
     - 0
     - 4,574.7
     - aafe084
   * - Compact layout 2, clean checkout
     - unit
     - make signoff: 11 of 11 steps; both compact levels SIGNOFF PASS; all own checks pass
     - +54.7 (tile), +150.9 (top), +54.6 (flat)
     - 0
     - +11.1 (tile), +9.6 (top), +9.7 (flat, FF)
     - layouts of Compact layout 2
     - 0
     - 4,574.7 (tile), 2,170.8 (top own cells)
     - aafe084
   * - Compact layout 2, release runs
     - unit
     - workspace release bars: swd_top_compact SIGNOFF PASS 32 and swd_tile_compact SIGNOFF PASS 30, lock and record compared
     - as the recorded runs
     - 0
     - as the recorded runs
     - layouts of Compact layout 2
     - 0
     - as the recorded runs
     - aafe084
