Tile clock tree, routing and sign-off (tile_route_1)
====================================================

The window tile was taken from its placed database (WINDOW_DEPTH 3, 3,397 scan flops,
four chains) through the clock tree, routing and fill to its GDS and its views for the
top, and then through a full sign-off run. Every stage from the tree on loads the slow
and the fast corner together, in the two flavours that synthesis used (LVT and RVT),
and estimates clock wires on M5. The tree hangs below the root clock gate beside the
``clk`` pin and is built of LVT buffers from ``BUFx4`` to ``BUFx12``, with its skew bounded
at 20 ps. Setup is repaired at SS and hold at SS and FF with 5 ps of margin, once on the
built tree and once on the global routes. The router then ran on M2 to M6. The log lines
quoted below are kept in ``tools/log_excerpts/tile_route_1.txt``.

Hold at the input ports
-----------------------

The first tree left 1,184 hold misses at SS, the worst -67 ps from ``scan_in[0]`` to
``west_lane[2]``. Almost all of them are input paths. An input's minimum delay of -10 ps
counts from the early arrival at the reference register, and the capturing register
sees its late arrival. With the 5% derates on a tree of about 260 ps that is 25 ps
before any skew, and the scan flop's hold time (12.5 ps) and the 8 ps of uncertainty
come on top. So every lane, round data and sequencer input needs some 40 ps of delay
at SS, and the tile's 10 ps of hold margin at its ports is part of that figure.

Hold repair with the buffers that the weak-cell bar leaves took 3,426 ``BUFx2`` cells
and 6.5% of area. We now lift the bar for the kit's delay cells (``HB1xp67`` to
``HB4xp67``) during hold repair alone, which did the same work with about 1,200 cells.

Port buffers
------------

Sign-off asks for a buffer between every switching port and the logic behind it, and
the placed tile had none. Placement now puts one on each input and output (1,249 and
1,207 ``BUFx3``) ahead of its timing-driven pass. ``seq_en`` is left bare, because the
specification and the floorplan check want it wired straight to the root clock gate.
Its net is marked dont_touch so that repair does not buffer it later. The buffers cost
5 ps of placed slack (+79.6 to +74.4 ps at SS) and took over part of the hold delay at
the inputs.

==============================  ==================  ==================  ==================
After the clock tree            first tree          delay cells         with port buffers
==============================  ==================  ==================  ==================
hold buffers                    3,435               1,209               1,150
cell area with taps (um2)       4,641               4,479               4,575
setup at SS (ps)                +35.2               +35.3               +36.7
hold at FF (ps)                 +5.3                +4.9                +4.9
==============================  ==================  ==================  ==================

Results
-------

Slack is the flow's own at each stage, from placement estimates up to the global routes
and from extracted wires after that. The clock figures take each register's arrival
midway between early and late, as sign-off does.

=================  =========  =========  =========  ===========  =========  ===========
Stage              setup SS   hold SS    hold FF    utilization  cells      overflow, DRC
=================  =========  =========  =========  ===========  =========  ===========
placement          +74.4      ideal      ideal      63.7%        34,702     0, not run
clock tree         +36.7      +29.6      +4.9       65.5%        35,936     not run
global route       +22.6      +30.4      +10.5      65.7%        36,324     0
detailed route     +25.8      +33.2      +12.1      65.7%        36,324     0, 0
sign-off           +40.2      +33.4      +11.1      65.7%        36,324     0, 0
=================  =========  =========  =========  ===========  =========  ===========

Sign-off read +163.1 ps of setup and +21.2 ps of hold at TT, and +204.8 and +11.1 ps at
FF. No setup or hold end fails in either mode, and no ECO was needed.

=========================================  ==========  ==========  ==========
Clock (sign-off, func mode)                SS          TT          FF
=========================================  ==========  ==========  ==========
mean insertion delay at the registers      263.2 ps    192.9 ps    152.9 ps
=========================================  ==========  ==========  ==========

Over all corners the registers' arrivals lie within 8.2 ps of each other, the registers
on port paths within 4.1 ps of the mean, and the largest clock-pin slew at TT is
26.4 ps. The tree has 143 buffers. The tile holds 36,324 cells (4,550 um2 without taps
and fill), 10,566 of them LVT (29.1%), 25,758 RVT and none SLVT. Setup repair moved
most cells that had slack from LVT to RVT. Sign-off puts the workload's power at
3.25 mW and the static drop at 0.165% of the supply, against the tile's 0.8%.

The stages from placement to the views took 49 seconds on eight threads, in at most
1.1 GB. A forced rebuild from synthesis to GDS gave the same DEF and netlist bit for bit.

Sign-off
--------

The run (``signoff run signoff/swd_tile.toml -j 8``) took 14 minutes 39 seconds on eight
cores. The memory in use on the machine peaked at about 18 GB, with 5.1 GB in its
largest process. Its report ends::

    FAIL  electrical   12 of 13 items passed, 125 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: seq_en
    PASS  slack        30 of 30 items passed, 128 s
    PASS  lvs          7 of 7 items passed, 152 s
    PASS  routing      6 of 6 items passed, 251 s
    FAIL  bench        14 of 15 items passed, 691 s
            fail run/test=core_reset: BENCH FAIL at 5472.310 ns: ROUNDS_IN 1 read in the first cycle after a core reset, ...
    PASS  clocks       10 of 10 items passed, 772 s
    FAIL  gatesim      0 of 24 items passed, 779 s
            fail synth/test=workload: fails from seed1, seed2, ones: BENCH FAIL at 1.176 ns: round starts without pf_first, ...
    PASS  power        3 of 3 items passed, 798 s
    PASS  drc          3 of 3 items passed, 800 s
            note: 21327 markers lie in 10 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 834 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for swd_tile: run once with --record, and commit it
    SIGNOFF FAIL swd_tile (not signed off): 22 passed; failed: bench, coverage, gatesim, electrical, record

The bench's ``core_reset`` failure came with changes to the top's RTL that were still
in the working tree during the run. With the RTL as committed afterwards, a
run of the bench alone and one of coverage and gate simulation passed the bench and
coverage, and the 24 gate-level items failed as before. Every item that still fails
stands in ``signoff/pending``, and runs of the electrical, record and gate simulation
checks with that list read them as open.

Open points
-----------

* ``seq_en`` has no port buffer, so ``electrical:port_buffers`` stays open. One buffer
  there would cost about 15 ps of the 465 ps that the enable has, but the floorplan
  check would then have to accept it.
* All 24 ``gatesim`` items fail in the unit's bench, not in the tile. From a random or
  all-ones start the bench takes a ``pf_`` beat in the first cycle, before the packer's
  synchronous reset has cleared ``pf_valid``, and the synthesised netlist fails just as
  the final one does.
* ``record`` needs a first ``--record`` run once the list above is settled.
* The views from the final layout (``make views-tile``) replace the placement's under
  the same names. The top's own ``abstract-tile`` rule still builds from the placement,
  and would write its views back if the placement changed again.
* The flow's hold at FF (+12.2 ps) and sign-off's (+11.1 ps) agree closely, but the
  port hold margin rests on the constraints' -10 ps alone. Flat timing of the unit has
  not been run.
