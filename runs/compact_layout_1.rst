Compact layout 1: first layouts of the compact derivative
=========================================================

``make layout-tile-compact layout-top-compact`` built both levels of release
1.3 with the released flow and the derivative's settings
(``flow/swd_tile/compact.tcl``, ``flow/swd_top/compact.tcl``): synthesis
with the derivative's tile port shares, the new outlines, scan, spare cells,
placement, clock tree, routing with repair and finish. Both levels take
release 1.1's patched RTL. The outlines are those derived in the
specification (section Compact derivative): a tile of 45.900 x 141.480 um
(6,493.9 um2) and a unit of 461.808 x 288.630 um (133,291 um2).

First synthesis
---------------

The first tile synthesis read none of the tile's shared constraint files,
because the synthesis script let the SDC source files from its own folder
only. With no clock, synthesis built for area (3,670.9 um2, 29,668 cells),
and placement missed by 177 ps on the node label trees. The script now reads
``constraints/swd_tile`` too. Synthesis then met 1,176 ps by its estimate
with 5.5 ps to spare, at 3,898.3 um2 (31,607 cells), and every later figure
is from that netlist.

Flow timing
-----------

Setup at SS and hold at FF as the flow's own reports give them (ps, flow
extraction, 5% OCV). Placement is timed with ideal clocks:

=====================  ===========  ==========  ===========  ==========
Stage                  Tile setup   Tile hold   Top setup    Top hold
=====================  ===========  ==========  ===========  ==========
placement              +69.5        -           -119.1       +18.9
clock tree             +38.0        +6.3        +68.9        +10.0
global route           +30.1        +10.9       +134.8       +10.3
detailed route         +36.8        +11.5       +179.7       +11.0
=====================  ===========  ==========  ===========  ==========

The top's miss at placement is the core reset tree with ideal clocks, as in
release 1.0 (-113.8 ps there), and the clock tree takes it up.

Congestion
----------

The tile's placement fills 73.5% of the core (the floorplan check's ceiling
for the derivative is 74%) and routes 75.7% with the clock tree, hold buffers
and taps. The global route at placement ended with no overflow, its tightest
spot at (20.5, 30.8) um in the middle of the tile at 99% of what detailed
routing can fill. The wire density estimate by 3 um column
(``make congestion-tile-compact``) shows the lane edges lighter than the
middle, because the lane registers sit beside their pins and their wires are
short::

         x (um)   mean    p95    max
       0.0-3.0    11.5   19.9   26.1
       3.0-6.0    19.7   30.2   38.8
      18.0-21.0   33.7   51.3   60.7
      24.0-27.0   35.8   49.2   64.2
      39.0-42.0   22.7   34.4   44.3
      42.0-45.0   14.9   25.1   34.1

Detailed routing ended with no violation at either level. The top's global
route started from 55,411 tracks of overflow, about as release 1.0's did
(76,131), and ended at none.

.. image:: ../doc/images/swd_tile_compact_congestion.png
   :width: 120

Tile sign-off
-------------

The first whole sign-off run of the tile failed nine checks on one cause.
Each spare group's tie cell was named like its tie net (spare_0_tie), which
Verilog does not allow, so every check that reads the netlist stopped::

    ERROR gatesim  final/build: yosys exited with 1: final.v:185578: ERROR:
          Cannot add cell `\spare_0_tie' because a signal with the same name
          was already created
    FAIL  parasitics  52 of 37362 loaded nets have no or partial parasitics

The tie cells are now spare_G_0, and the nets keep spare_G_tie. The second
run failed only the frozen check, on pin_order: the lane pins on M4 and M6
interleave differently along the shorter edge, 678 of them changing places
with a pin of the other layer. That check now keeps the ports only, and the
floorplan check holds the pin order instead (lanes by band, facing pins at
the same height, and a new test of the south pins' order from west to east,
seen to fail with corr_data[5] and corr_data[6] swapped). The third run
passed::

    SIGNOFF PASS swd_tile_compact: 29 passed; not applicable: macros,
    antenna, rebuilt, levels, record
    figures: die_area_um2=6493.9 core_area_um2=6093.9 cell_area_um2=4574.7
    power_mw=5.3635 setup_slack_ns=0.054663 hold_slack_ns=0.011126

The tile meets its 6,500 um2 goal with 6.1 um2 to spare. Setup is +54.7 ps
and hold +11.1 ps at sign-off. The mutant draw gave 93.3% of all and 90.0%
in control (survivor 8, a stuck-at on a node's child detection, as in release
1.1's tile). Equivalence proved the placed netlist with its 364 spare cells
in CI's proof and in the sign-off run.

Own checks
----------

==========================  ========  =============================================
Check                       Result    Figure
==========================  ========  =============================================
floorplan (tile)            pass      placed 73.5%, 249 south pins in order, 364
                                      spare cells off the chains
scan shift, tile            pass      4 of 4 chains
scan shift, unit            pass      6 of 6 chains
four-state reset, RTL       pass
four-state reset, unit      pass
metrics                     pass      no SLVT cell at either level
power ratios                pass      idle 2.45%, quarter 28.38% of full load
IR at 1.25 x, both levels   pass      12.31 mV VDD, 10.58 mV VSS of 21.0 mV
==========================  ========  =============================================

The scan shift check first failed at both levels, because it counted the 52
spare flops of each tile as scan flops that no chain reached ("3397 of the
3449 scan flops of swd_tile are on the chains"). It now leaves spare_*
flops out of that count and reports them. The IR figure is lower than the
13.4 mV the plan expected: the top's worst point reads 9.98 mV at
1.25 x (release 1.0: 10.31 mV) with 27 VDD bumps instead of 35, and the
tile's 2.33 mV (release 1.0: 3.31 mV). These rest on the typical-only SRAM
model and are estimates.

Flat timing and port budgets
----------------------------

Flat timing across the hierarchy, with the wires of both levels' sign-off
runs, is clean in every session::

    corner mode   check         WNS          TNS violating unconstrained
    slow   func   setup        54.6          0.0         0            44
    slow   func   hold         29.9          0.0         0            44
    fast   func   hold         10.8          0.0         0            44
    fast   shift  hold          8.2          0.0         0            38
    fast   capture hold         10.2          0.0         0            44
    80 groups in 8 tiles, 0 over budget, 0 wholly tied, 31 ports tied

The 44 and 38 unconstrained endpoints are those of release 1.1's flat run
too. Every tile port group stays inside the derivative's shares, the closest
being seq_fault at tile 7 (752.8 of 870 ps) and cfg_boundary_north at tile 7
(583.8 of 760 ps). The check fails on any group over its share.
