Release 1.2 sign-off
====================

Release 1.2, the 1,000 MHz grade, had closed every timing, layout, power and
IR check at both levels, and failed only the testbench's fabric_reset run at
a core period of 1.0 ns (run record "Grade layout 1", design review row G6).
This run record covers the testbench change that closes it, the sign-off of
both grades from a clean checkout with the changed testbench, and the
measurement of the tile port budgets on both routed tops.

The failing case
----------------

After a fabric reset with a core reset inside it, the run waited for
cl_ready and read STATUS once, expecting bit 0 (core ready). Bit 0 is
cfg_valid through a two-flop synchroniser on fabric_clk. A simulation of the
RTL at 1.0 ns with the events printed gives::

    5423.5 ns    cfg_valid rises (configuration loaded after both resets)
    5424.5 ns    cl_ready rises
    5427.31 ns   second fabric_clk edge after cl_ready: the read's address
                 phase, and bit 0 leaves the synchroniser on the same edge
    5428.31 ns   BENCH FAIL: STATUS 0x08 with cl_ready high after both resets

The read samples bit 0 just before the edge on which it rises. At 1.176 ns
the same sequence puts bit 0 at the first fabric_clk edge after cl_ready,
and the read passes. Run record "Grade layout 1" placed cfg_valid and
cl_ready one core cycle later and bit 0 one fabric cycle later than this
print shows. The failing read itself was the same.

The change
----------

The interface document (Registers, STATUS) now gives the bound. Bit 0 rises
at least one core_clk cycle before cl_ready first rises after a core reset,
so a STATUS read whose data phase ends 4 or more rising fabric_clk edges
after that first rise returns bit 0 set: two edges for the synchroniser, then
the read's address and data phases. In run_fabric_reset the testbench now
polls STATUS after both resets until bit 0 is set. It fails a read that ends
at or beyond that bound with bit 0 clear, and any read with bit 2 set. No
other line of the testbench changed, and eco/bench.patch applies to it
without fuzz.

A first version counted the edges from the last rise of cl_ready. cl_ready
falls and rises again within a few cycles of its first rise here, so that
count restarted, and the planted late fault passed the run at 1.0 ns. The
count now starts at the first rise. With the change, at 1.0 ns the first poll
ends 3 edges after that rise and reads 0x08, and the second ends at 5 edges
and reads 0x01. At 1.176 ns the first poll reads 0x01.

Planted faults
--------------

Both are [[fault]] entries of the grade's configurations, each planted in the
register block that the level's testbench reads (rtl/ for the tile,
the patched copy for the top). status_ready_stuck holds STATUS bit 0 at 0.
status_ready_late passes it through three more fabric_clk flops, the
smallest extra lag that a poll every second fabric_clk cycle catches at every
phase of the clocks. Both fail
the fabric_reset run at both levels in the clean-checkout run::

    status_ready_stuck  BENCH FAIL at 5432.310 ns: STATUS 0x00 at 5 fabric_clk
                        edges after cl_ready rose
    status_ready_late   BENCH FAIL at 5432.310 ns: STATUS 0x00 at 5 fabric_clk
                        edges after cl_ready rose
    PASS  faults       2 of 2 items passed     (swd_tile_1000)
    PASS  faults       3 of 3 items passed     (swd_top_1000, with mutant 98)

Clean-checkout sign-off
-----------------------

``make signoff`` ran from a fresh clone of add02f6 with an empty build folder.
It rebuilt release 1.0 to its DEF checksums (SHA-256 9749e486... and
5dfa8c02...), the ECO of release 1.1 to its MD5 f282e9a2..., and the grade
to the DEF of Grade layout 2 (SHA-256 c90cab70... and 5605410c...). It took
89 minutes and passed all 20 steps::

    SIGNOFF PASS swd_tile: 26 passed
    SIGNOFF PASS swd_tile_1000: 28 passed
    SIGNOFF PASS swd_top_eco: 30 passed
    SIGNOFF PASS swd_top_1000: 30 passed
    20 of 20 passed

The lock is not applicable in a clone outside the workspace. The changed
fabric_reset run passed at 1.176 ns (swd_tile, and swd_top_eco with the
ECO's bench patch) and at 1.0 ns (swd_tile_1000, and swd_top_1000 with the
patch), on the RTL and in gatesim on the synthesised and final netlists from
three random starts and from all ones. Release 1.0's own top run
(``signoff-top``), whose testbench also changed, was not repeated. All 16
own checks passed with the figures of Grade layout 2, and runs/signoff.csv
came out unchanged.

============================  ==============  ==============  ==============
Item                          Grade layout 2  this run, 1.1   this run, 1.2
============================  ==============  ==============  ==============
tile verdict                  OPEN (1.2)      PASS            PASS
top verdict                   OPEN (1.2)      PASS            PASS
bench, tile / top runs        11 of 12 (1.2)  15 / 17 items   15 / 17 items
gatesim, tile / top           fails (1.2)     24 / 24         24 / 24
coverage lines, branches      not run (1.2)   98.7%, 94.8%    98.7%, 94.8%
mutants unit, all / control   not run (1.2)   90%, 95%        90%, 95%
mutants tile, all / control   not run (1.2)   93.3%, 90%      93.3%, 90%
setup, tile / top (ps)        +41.9 / +83.0   +46.2 / +118.1  +41.9 / +83.0
hold FF, tile / top (ps)      +7.4 / +9.1     +4.8 / +7.2     +7.4 / +9.1
============================  ==============  ==============  ==============

Mutants at both periods
-----------------------

The draws are the same at both periods, because they come from the RTL. The
tile's 51 mutants got the same verdicts at 1.0 and 1.176 ns. Of the unit's
50, two (99 and 102, done_next of a node stuck at 0) hung at 1.176 ns and
failed at 1.0 ns, and both count as caught. No mutant survives at one period
and not at the other. The survivors are those of run records "Mutants 2" and
"Mutants 3" (unit 10, 22, 29 and 98, tile 8).

Port budgets measured
---------------------

The flat timing check now reports how much of each tile port budget the top
uses at each tile (slow_func_budgets.rpt of flat-timing-eco and
flat-timing-1000). The tables are in the specification (Timing budgets, and
1,000 MHz grade, Tile port budgets)::

    release 1.1: 80 groups in 8 tiles, 14 over budget, 0 wholly tied, 31 ports tied
    release 1.2: 80 groups in 8 tiles, 1 over budget, 0 wholly tied, 31 ports tied

Release 1.1's top uses up to 680 ps of rst_n's 400 ps at tile 7, 653 ps of
seq_cmd's, 527 ps of seq_en's and 423 ps of cfg_boundary_north's, while the
unit keeps at least 251 ps of flat setup slack through those ports. In the
grade only seq_cmd[2] at tile 7 is over, 483 ps against 480 ps, with 228 ps of
flat slack. Both are listed weaknesses. The frozen layouts are not changed
for them. The report was seen to stop the session on a budget group that
matches no port and on a budget list with a missing value.

Hand-off constraints
--------------------

The constraint read-back now also compares every crossing and bound that the
timer holds under the project's constraints with those of the shipped file.
On the hand-off views of both tops (``make handoff-sdc-check`` on the views
that ``make handoff`` and ``make handoff-1000`` had built) it found all 15
crossings of each func file, the maxima clear's request and acknowledge among
them, with the same slack::

    crossing fabric_clk -> u_regs.u_core.u_sync_clear_req.first_stage$_DFF_P_/D:
        max 1000, setup slack 441.026, hold cut
    crossing core_clk -> u_regs.u_sync_clear_ack.first_stage$_DFF_P_/D:
        max 1000, setup slack 859.567, hold cut
    SDC CHECK PASS swd_top func standalone

It failed on a copy of the shipped file without the clear request's bound,
and on one whose bound names the synchroniser's second stage instead.

Release runs
------------

``make release-tile release-tile-1000`` and then ``make release-eco
release-top-1000`` ran in the workspace on the same layouts, with the tiles'
reports of that workspace's recorded runs, the lock and runs/signoff.csv
compared. The release bars allow nothing open::

    SIGNOFF PASS swd_tile: 28 passed
    SIGNOFF PASS swd_tile_1000: 30 passed
    SIGNOFF PASS swd_top_eco: 32 passed
    SIGNOFF PASS swd_top_1000: 32 passed

Lock and record passed in all four (the record with 21 and 22 figures).

Not run
-------

Release 1.0's own top sign-off (``signoff-top``) with the changed testbench.
``make handoff`` and ``make handoff-1000`` did not build the views again: the
constraint read-back ran on the views they had built from the same layouts
(hand-off manifests at 411027c and 7394db6). A workspace run of the grade's
top sign-off beside the clean-checkout run was stopped by the machine's
memory limit after bench, coverage, gatesim and mutants had passed, and was
not repeated.
