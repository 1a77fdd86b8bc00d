Grade layout 1: first layouts of the 1,000 MHz grade
====================================================

``make layout-tile-1000 layout-top-1000`` built both levels of the grade with
the released flow and the grade's settings (``flow/swd_tile/grade_1000.tcl``,
``flow/swd_top/grade_1000.tcl``): synthesis against 1,000 ps, release 1.0's
floorplans, scan, placement, clock tree, routing with repair, the SLVT swap
stage and finish. The top took the ECO-patched RTL of release 1.1 and the
grade's tile views. Commit of the scripts: 4c90e58 with the budgets of that
commit (sequencer inputs 400 ps and results 620 ps outside the tile).

Flow timing
-----------

Setup at SS and hold at FF as the flow's own reports give them (ps, flow
extraction, 5% OCV):

=====================  ===========  ==========  ===========  ==========
Stage                  Tile setup   Tile hold   Top setup    Top hold
=====================  ===========  ==========  ===========  ==========
synthesis estimate     +1           -           +7           -
clock tree             +32.4        +5.7        +21.2        +10.4
global route           +25.5        +10.4       +55.7        +11.7
detailed route         +34.0        +10.6       +83.9        +7.2
after the swap stage   +34.0        +11.8       +83.9        +7.2
=====================  ===========  ==========  ===========  ==========

The swap stage found no path below its 5 ps margin at either level and
swapped no cell::

    setup before 34.0 ps, hold before 11.8 ps, at most 7483 cells
    setup after 34.0 ps, hold after 11.8 ps, 0 cells swapped in 1 rounds

So both levels met 1,000 ps with LVT and RVT alone. Synthesis at the new
period did what SLVT could not do on release 1.1's tile (run record "Grade
timing 1"): the node's compare-select tree came out shallower, with 762 more
cells (32,723) and 660 more of them LVT. The tile fills 67.9% of its core
after routing (release 1.0: 65.0%), and the top's global route left 1 track of
overflow on 1 gcell edge before detailed routing, which ended with no
violation.

Tile sign-off
-------------

The tile's whole sign-off run on this layout passed 24 checks and failed four,
all on one run of the bench::

    PASS  placement, size, structure, design, grid, parasitics, electrical,
          slack, frozen, corners, equiv, crossings, lvs, rtl, routing,
          exceptions, clocks, constrained, sdc, drc, power, ir, goals
    ERROR coverage     1 of 2 items passed
    ERROR mutants      0 of 1 items passed
    FAIL  bench        14 of 15 items passed
            fail run/test=fabric_reset: BENCH FAIL at 5428.310 ns: STATUS 0x08
            with cl_ready high after both resets
    FAIL  gatesim      22 of 24 items passed
    figures: setup_slack_ns=0.0453 hold_slack_ns=0.011404 power_mw=6.49486

The frozen check found release 1.0's ports, pins, pin order and outline
unchanged. Setup is +45.3 ps and hold +11.4 ps at sign-off.

The bench's fabric_reset run
----------------------------

The sign-off command runs the bench at the design's first clock period, here
1.0 ns. The fabric_reset run fails at that period on the RTL, on the
synthesised netlist and on the routed one, and passes at 1.176 ns. A
simulation of the RTL with the signals printed on each fabric_clk edge
(fabric_clk at 2 ns, the core at 1 ns) shows the case::

    5424.5 ns  core  cfg_valid rises (configuration loaded after both resets)
    5425.5 ns  core  cl_ready rises
    5427.3 ns  fab   the bench's STATUS read: address phase, core ready still 0
    5428.3 ns        BENCH FAIL: STATUS 0x08 with cl_ready high after both resets
    5429.3 ns  fab   core ready (STATUS bit 0) rises in the fabric domain

STATUS bit 0 is cfg_valid through a two-flop synchroniser on fabric_clk, and
the interface document (Registers, STATUS) says that bits 0, 2 and 4 lag the
core by two fabric_clk cycles. The bench waits for cl_ready and reads STATUS
in the next fabric cycle, inside that lag. At 1.176 ns the edges fall so that
the read comes late enough, at 1.0 ns they do not. The RTL does what the
interface document says, and the check that fails is the bench's. Both are
locked as those of release 1.1, so the run stands failed, and with it the
coverage and mutant checks, which stop when a run fails with no mutant on.
The four items stand in signoff/pending, and the grade cannot pass its
release runs while they do.

Review
------

The independent review of the grade's budgets (design review, rows G1 to G5)
timed these layouts read-only, alone and flat. Nothing failed, but the top
used more than the tile's budgets left it on the sequencer inputs (up to
478 ps against 400 ps) and on the results (624 ps against 620 ps), so a tile
rebuilt within its budgets could pass alone and fail flat. The budgets were
changed to 480 ps and 650 ps, and the swap stage's hold guard raised from 15
to 20 ps, which made the layouts of "Grade layout 2". The top's whole sign-off
run on this layout was stopped for that change after structure, equiv, frozen
and rtl had passed.
