Grade timing 1: release 1.1's layouts timed at 1,000 ps
=======================================================

Before any layout of the 1,000 MHz grade, we timed release 1.1's routed
databases at the grade's period to see where they fail and how many cells lie
on failing paths. ``make grade-timing-1.1`` reads the released tile
(``build/swd_tile``) and the top after the ECO (``build/swd_top_eco``) with
their own extracted wires, the kit's SS libraries and the grade's functional
constraints (``constraints/swd_tile_1000/func.sdc`` and
``constraints/swd_top_1000/func.sdc``), and sorts the worst path to every
failing endpoint by its start and end (``flow/checks/grade_timing.tcl``). The
top is timed with the released tile's slow view. Nothing was changed or
placed. Commit of the scripts: the one that adds this record.

Tile
----

::

    swd_tile at func.sdc, slow corner
    worst setup -138.5 ps, total -144929.4 ps
    class                                    endpoints worst (ps)
    control to nodes                                 4       -0.8
    node cones from the lane registers             121     -138.2
    node cones inside the tile                    1223     -138.5
    node to control                                 13     -136.6
    other                                            1      -86.4
    sequencer inputs                                 2       -6.3
    failing endpoints 1364, cells on their worst paths 6721
    logic cells with an output below zero 23039 (L 10150, R 12889, SL 0) of 36139

Almost every failing endpoint is a node's label or parent register. The worst
path runs from a label register through the node's compare-select tree, 28
cells of AO and OA gates in series, into the parent register of the node
below, about 1,076 ps of data path. 64% of the tile's cells have an output on
some path below zero, while SLVT may take at most 25% and buys 15 to 19% of a
cell's delay. Swapping cells alone can therefore not close the released tile.
The tile's ports are not the problem: only two sequencer inputs miss, by
6.3 ps.

Top
---

::

    swd_top at func.sdc, slow corner
    worst setup -132.4 ps, total -1294.7 ps
    class                                    endpoints worst (ps)
    SRAM reads                                       2      -31.3
    SRAM writes and address                          3      -11.0
    into the tiles                                   9     -128.2
    link inputs                                      1      -33.9
    reset tree                                      25     -132.4
    failing endpoints 40, cells on their worst paths 256
    logic cells with an output below zero 375 (L 57, R 318, SL 0) of 17984

The worst paths are those that cross the tile row. The core reset leaves its
synchroniser, whose clock arrives 290 ps after the tile's, and runs through
nine buffers to tile 7's rst_n (-132.4 ps), and the sequencer's seq_cmd[2] and
round_load reach tile 7 and tile 6 last (-128.2 and -78.5 ps). These are
judged against the released tile's view, which keeps 741 ps inside the tile
for the sequencer inputs; the grade's budget leaves the tile 565 ps. The
reset also misses at the packer's output registers under tiles 6 and 7, the
MBIST compare of SRAMs 6 and 7 misses by 31.3 ps, and pf_ready to the
packer's free flag by 33.9 ps. No commit path, no seq_en path and no crossing
fails. Only 375 of the top's 17,984 cells have an output below zero.

Decision
--------

The grade is a new implementation of both levels at the new period, not a
swap on the released layouts. The tile is synthesised again against
1,000 ps, and synthesis estimated that its restructured netlist meets the
period with 2% more cells (32,723 against 31,961). The top is synthesised
again with the grade's tile view and placed again. SLVT stays in reserve for
the paths that still miss after routing, through the swap stage of the Vt
plan (specification, 1,000 MHz grade).
