Compact layout 2: the unit with the fabric reset mends
======================================================

Two faults of a fabric reset alone were found in the function that releases
1.1 to 1.3 share (design review, rows F1 and F2). A fabric reset cleared the
fabric side's request flops while the core could still be serving a request,
so a flush written after the reset could take the acknowledge of the flush
the core was finishing, and rounds stayed in the window with STATUS[1] clear.
A transfer that another slave's data phase handed to the unit during its
reset was dropped by the reset and then ended OKAY with no effect. We mended
both in the register block (``eco/rtl.patch``): a request already passed to
the core is held through a fabric reset until acknowledged, on all four
crossings, and only a fabric reset with the core reset flag set clears it;
ahb_hreadyout is 1 in reset, and every transfer taken then, or a counter read
left waiting, ends with ERROR. The tile is not touched, so release 1.3 keeps
the tile of run record "Compact layout 1" (DEF SHA-256 9063dc8d...), and only
the unit was synthesised and laid out again, with the same scripts and
settings (``make layout-top-compact``).

Tests
-----

The bench gained a test for each fault, and each fails on the previous
register block (commit 5369afd's patch) and passes on the mended one::

    previous: STATUS[1] cleared with 8 of the 12 rounds accepted before the second flush out, 8 after 40 more cycles
    previous: CONFIG write taken at edge 1 of a fabric reset held 4.25 ns: OKAY with 0x00000000, not ERROR
    mended:   12 of 12 rounds out when STATUS[1] cleared, 12 after 40 more cycles
    mended:   every transfer taken during a reset ends with ERROR, at edges 3 to 13 of the reset

The flush run repeats the first sequence with resets of 6.3, 11.1 and
15.7 ns. The fabric_reset run puts a second slave on the bus, whose data
phase ends during the unit's reset while a CONFIG write, an ID read or a
counter read of this unit is on the bus, at the first, a middle and the last
edge of resets of 4.25 to 16.44 ns, and starts three more counter reads that
the reset finds waiting. Every run also checks ahb_hreadyout at 1 and
ahb_hresp OKAY from the third edge of each fabric reset with the bus idle, and
the reset check judges the same on the routed unit. On the previous register
block all twelve runs fail that check. The planted faults status_ready_stuck
and status_ready_late still fail the fabric_reset run.

The bench's throughput figures changed at the same time: each is now the
mean sustained with rounds offered as fast as cl_ready takes them, printed
with two decimals, and a mean above 64 fails the run (specification, Rated
workload). On the RTL the rated workload sustains 32.66 cycles a round and
full load 60.46. At 4% errors the full_load run measures 66.80 and fails. The
previous register block gives the same means, since the mend does not touch
the data path.

Layout
------

Synthesis of the mended unit gave 6,514 cells by the sign-off command's
count, against 6,512 before. The layout then ran as in Compact layout 1. The global route ended with no overflow after eight extra
iterations, its tightest spot at (8.0, 135.7) um, and the detailed route
with no violation. Setup at SS and hold at FF as the flow's own reports give
them (ps, flow extraction, 5% OCV):

=====================  ===================  ==================
Stage                  Layout 1 setup/hold  Layout 2 setup/hold
=====================  ===================  ==================
placement              -119.1 / +18.9       -117.6 / +20.4
clock tree             +68.9 / +10.0        +121.7 / +9.9
global route           +134.8 / +10.3       +119.8 / +10.7
detailed route         +179.7 / +11.0       +127.8 / +10.0
=====================  ===================  ==================

As in layout 1 the miss at placement is the core reset tree with ideal
clocks, which the clock tree takes up. The routed unit's DEF has SHA-256
a8f444cd..., and release 1.0's tile and top, which the compact levels'
frozen tables start from, rebuilt to their checksums 9749e486... and
5dfa8c02.... The flat figures of the unit against layout 1:

==========================  ==============  ==============
Item                        Layout 1        Layout 2
==========================  ==============  ==============
setup at SS, sign-off (ps)  +185.5          +150.9
hold, worst corner (ps)     +8.3            +9.6
cell area, own cells (um2)  2,297.8         2,170.8
wire length (um)            506,385         505,040
power at TT, sign-off (mW)  63.86           63.75
timed endpoints             30,736          30,740
==========================  ==============  ==============


Sign-off
--------

Both levels were signed off in the workspace with whole recorded runs, and
then with the release bars. The tile's run gave exactly the figures of its
earlier runs but for the two throughput figures, which the bench now takes
differently. The unit's run took 64 minutes on 7 cores::

    SIGNOFF PASS swd_tile_compact: 29 passed; not applicable: macros, antenna, rebuilt, levels, record

    PASS  lvs          7 of 7 items passed, 979 s
    PASS  slack        42 of 42 items passed, 1398 s
    PASS  ir           2 of 2 items passed, 2011 s
    PASS  drc          3 of 3 items passed, 3277 s
    figures: ... bench_round_cycles=32.66 bench_full_load_round_cycles=60.46 synth_cells=6514
        die_area_um2=1.3329e+05 cell_area_um2=2170.8 wire_length_um=5.0504e+05 power_mw=63.752
        setup_slack_ns=0.15086 hold_slack_ns=0.009551 timed_endpoints=30740 ...
    SIGNOFF PASS swd_top_compact: 31 passed; not applicable: antenna, rebuilt, record

The unit's draw kept the coverage of layout 1 (lines 98.7%, branches 94.9%)
and its mutant score (90% of all, 95% in control), with the same survivors
10, 22, 29 and 98. The tile's draw scored 96.7% and 100% with one survivor,
mutant 8, a stuck term in a node's child test.

The release runs followed in the workspace, the lock and runs/signoff.csv
compared (``make release-top-compact``, then ``make release-tile-compact``).
A first tile release run beside two unit runs was stopped when the machine's
free memory fell to 2 GB, and was run again once one of them had ended::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS swd_top_compact: 32 passed; not applicable: antenna, rebuilt
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS swd_tile_compact: 30 passed; not applicable: macros, antenna, rebuilt, levels

``make signoff`` ran from a fresh clone of aafe084 with an empty build
folder, beside the workspace's runs. It laid out release 1.0's tile and top
to their checksums and both compact levels to 9063dc8d... and a8f444cd...,
and passed all 11 steps in 139 minutes::

    SIGNOFF PASS swd_tile_compact: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
    SIGNOFF PASS swd_top_compact: 31 passed; not applicable: antenna, rebuilt, record
    11 of 11 passed

Own checks
----------

In that clean-checkout run::

    floorplan check passed: build/swd_tile_compact/3_place.odb
    SCAN SHIFT PASS: swd_tile, 4 of 4 chains
    SCAN SHIFT PASS: swd_top, 6 of 6 chains
    RESET SIM PASS                         (RTL, and routed unit)
    slow   func   setup        54.6          0.0         0            44
    fast   func   hold          9.7          0.0         0            44
    80 groups in 8 tiles, 0 over budget, 0 wholly tied, 31 ports tied

The closest tile port group is now round_load at tile 7, 387.0 of its
450 ps. The reset check now expects ahb_hreadyout at 1 in a fabric reset, and
it fails on release 1.0's register block (``in reset: ahb_hreadyout is 0 at
9.408 ns, 1 expected``).

In that run the IR margin's rule, which did not pass the power check's
settings, ran the four power runs again with release 1.0's bench and design
file before it computed the drop, and so replaced the compact power results.
The rule now passes the same settings (commit a966a72), and the power check
and the IR margin were run again in the same clone at that commit:

    idle / full load, std cells     2.25%   limit 15%
    quarter / full load, total     28.23%   limit 40%
    full load: 60.46 cycles a round sustained; worst tile u_tile_5 at 5.6085 mW, tile mean 5.5670 mW
    VDD      2.326    9.953   12.279   21.000    8.721
    VSS      2.313    9.270   11.583   21.000    9.417

Full load is 45.99 mW (45.62 mW of standard cells and 0.38 mW of SRAM),
quarter load 12.98 mW and idle 1.03 mW of standard cells, against 46.10,
13.08 and 1.12 mW in layout 1. The power check's limit on the sustained
figure fails as it should on a copy of that run's full-load log with the
figure set to 64.30 (``power-ratios: FAIL: full load: 64.30 cycles a round at
36875 errors per million edges, so arrival is not sustained``).


Hand-off
--------

``make handoff-compact`` built release 1.3's views in the same clone at
a966a72 from the clean-checkout build (the unit's DEF MD5 1be2e42c...) and
read each one back, 16 of 16 read-back checks passing, with the manifest
naming Compact layout 1 for the tile and Compact layout 2 for the unit.

Not run
-------

The whole make signoff was not repeated at a966a72, whose change touches
only the IR margin's rule, which was run again alone. CI passed 4 of 4 steps
in 32.0 minutes on a clean clone of a966a72 with an empty HOME, beside the
two release runs and the power check, so its aim of 20 minutes is not met on
a loaded machine and has not been timed on an idle one. Releases 1.0 to 1.2
were not laid out again with the mends and are not signed off. The rule
ir-margin-eco of release 1.1 does not pass the power settings either, which
was seen in the tree and not run. The overlap of a fabric reset with the end
of a core reset (design review, row F7) has no test. The tile's mutant 8 and
the unit's mutants 10, 22, 29 and 98 survive.
