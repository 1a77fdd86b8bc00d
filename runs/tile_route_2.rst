Tile and top rebuilt with the seq_en port buffer (tile route 2, top route 2)
===========================================================================

Both levels were rebuilt from a clean build folder, from synthesis to GDS, with
the scripts of commit ea80070 (the flow unchanged since tile route 1, apart from
the single port buffer that it now keeps on ``seq_en``). The tile took all its
stages, to its views at three corners and its GDS, in under two minutes on eight
threads; the top's stages, with the tile's routed views, in a few minutes more.

Tile: whole sign-off run
------------------------

``signoff run`` on the tile's configuration, eight jobs, 14 min 9 s. Every check
passed; the run ended SIGNOFF FAIL only because three pending rows no longer
matched a failure (the port buffer, the gate-level runs and the record). The
rows were removed and the run repeated with ``--record``, which wrote the
tile's rows of ``runs/signoff.csv``. Excerpt of the first run::

    PASS  placement, size, structure, design, grid, lvs, parasitics, slack,
          corners, routing, equiv, crossings, rtl, coverage, clocks,
          exceptions, constrained, sdc, bench, drc, power, ir, mutants
    FAIL  electrical   13 of 14 items passed
            fail pending/port_buffers: nothing fails under the pending row ...
    FAIL  gatesim      24 of 25 items passed
            fail pending/*: nothing fails under the pending row ...
    FAIL  record       0 of 1 items passed
    figures: setup_slack_ns=0.046187 hold_slack_ns=0.004799 power_mw=3.2801
             cell_area_um2=4542 die_area_um2=7412.2 synth_cells=31961

=====================================  ============  ============
Tile, sign-off figures                 route 1       route 2
=====================================  ============  ============
setup slack (ps)                       +40.2         +46.2
hold slack (ps)                        +11.1         +4.8
power at the workload (mW)             3.25          3.28
cell area (um2)                        4,590         4,542
gate-level runs                        0 of 24       24 of 24
=====================================  ============  ============

The hold margin fell to 4.8 ps. Flat timing of a block inside its top can read
hold a few picoseconds worse than the block alone, so this margin may not hold
in flat timing; flat timing has not been run yet.

The mutant draw left four survivors (the tile's root clock gate enable stuck at
1, one neighbour-edge term in column 0, one done condition, one grow_step
term); the check passed within its bars, but each survivor still wants a
sharper test and is listed here as open.

Top: structure, crossings and placement
---------------------------------------

The rebuilt top was checked with ``--only structure,crossings,placement`` (six
jobs). With the new entries (the unread AHB inputs under [[allow]], scan_in as
static data in functional mode, test_rst_n as the test access controller's own
reset) all three passed::

    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  crossings    13 of 13 items passed

The packer fence legality miss of top route 1 did not recur in this rebuild.
The flow's own final report gave setup +178.2 ps at the slow corner and hold
+7.9 ps at the fast corner (flow figures, not sign-off's). The top has not had a
whole sign-off run on this layout.
