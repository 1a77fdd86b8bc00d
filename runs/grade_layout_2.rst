Grade layout 2 and the grade's sign-off
=======================================

After the review's budget change (run record "Grade layout 1", design review
rows G1 to G5) both levels of the 1,000 MHz grade were built again with
``make layout-tile-1000 layout-top-1000`` at commit 724f427: rst_n, seq_cmd,
seq_en and cfg\_ now have 480 ps outside the tile, the results 650 ps, and the
SLVT swap stage a hold guard of 20 ps. ``make signoff`` from a fresh clone of
411027c with an empty build folder then rebuilt release 1.0, the ECO of
release 1.1 and both levels of the grade, and signed off every level. The
grade's tile and top came out with the same DEF as in the workspace
(SHA-256 c90cab70... and 5605410c...), and release 1.0 and the ECO with their
release checksums (9749e486..., 5dfa8c02..., and the ECO's MD5 f282e9a2...).

.. image:: ../doc/images/swd_top_1000_routed.png
   :width: 480
   :alt: Routed top of the 1,000 MHz grade

The grade's routed top (picture from the clean-checkout run): the same
floorplan as release 1.0, eight tiles across the north and SRAM j under
tile j.

Flow timing
-----------

=====================  ===========  ==========  ===========  ==========
Stage (flow figures)   Tile setup   Tile hold   Top setup    Top hold
=====================  ===========  ==========  ===========  ==========
synthesis estimate     +7           -           +17          -
clock tree             +31.7        +6.0        +46.4        +9.7
global route           +22.6        +7.8        +81.8        +10.4
detailed route         +29.5        +8.0        +103.6       +8.5
after the swap stage   +29.5        +7.7        +103.6       +8.5
=====================  ===========  ==========  ===========  ==========

The tile gave 4.5 ps of its flow setup slack to the tighter sequencer and
result budgets, and the top gained 19.7 ps, because the grade's tile views now
ask less of the sequencer's paths. Again the swap stage found no path below
its 5 ps margin, so the grade has no SLVT cell::

    setup before 29.5 ps, hold before 7.7 ps, at most 7492 cells
    setup after 29.5 ps, hold after 7.7 ps, 0 cells swapped in 1 rounds

Sign-off
--------

``make signoff`` took 110 minutes and passed 18 of its 20 steps. The two that
did not pass are the grade's sign-off runs, which end SIGNOFF OPEN, because a
step passes only on SIGNOFF PASS::

    SIGNOFF OPEN swd_tile_1000 (not signed off): 23 passed; open: bench,
        coverage, mutants, gatesim
    SIGNOFF PASS swd_top_eco: 30 passed
    SIGNOFF OPEN swd_top_1000 (not signed off): 25 passed; open: bench,
        coverage, mutants, gatesim, levels
    18 of 20 passed

The open items are the four rows of the locked bench's fabric_reset run
(design review, row G6) and, at the top, levels, which stays open while the
tile's run is OPEN. Everything else passed at both levels: size, structure,
design, equiv, rtl, frozen (ports, pins, pin order and outline, and M8, V8
and M9 at the top, unchanged from release 1.0), crossings, grid, placement,
macros, LVS, DRC, routing, parasitics, corners, slack, electrical, clocks,
constraints and exceptions, power, IR, goals, and at the top the planted
fault of mutant 98. The lock was not applicable in the clone, which stands
outside the workspace. All eight own checks passed on the grade, and the
eight on release 1.1 again::

    flat timing     setup +41.8 ps (SS), hold +29.8 ps (SS), +9.1 ps (FF),
                    shift and capture clean
    scan shift      6 of 6 chains, 4,882 to 5,096 flops; tile 4 of 4
    reset           RTL and routed unit, no control output unknown
    metrics         SLVT 0 of 316,212 cells
    power ratios    idle 2.29%, quarter load 28.24%
    IR margin       17.62 mV VDD, 17.34 mV VSS at 1.25 x, against 21.0 mV

850 MHz against 1,000 MHz
-------------------------

Release 1.1 is the tile of release 1.0 and the top after the ECO. Both
columns come from the same clean-checkout run. Slack in ps with the sign-off
command's own extraction and 5% OCV. Power figures marked as estimates rest
on the typical-only SRAM model.

=======================================  ==============  ==============
Figure                                   850 MHz (1.1)   1,000 MHz (1.2)
=======================================  ==============  ==============
tile setup, func, SS                     +46.2           +41.9
tile hold, func, SS / TT / FF            +28.8 / +17.5   +30.1 / +20.0
                                         / +4.8          / +7.4
tile setup, shift, SS                    +8,870          +9,042
top setup, func, SS                      +118.1          +83.0
top hold, func, SS / TT / FF             +32.6 / +19.9   +29.6 / +16.2
                                         / +7.2          / +9.1
top setup, shift, SS                     +4,541          +4,512
top hold, shift, SS / TT / FF            +18.4 / +13.8   +22.8 / +15.5
                                         / +7.2          / +9.1
flat setup, SS / hold, FF                +46.2 / +7.2    +41.8 / +9.1
cells at synthesis, tile / top           31,961 / 6,509  32,706 / 6,503
placed cells over the unit               307,096         316,212
SLVT share, each level and unit          0%              0%
tile cell area (um2)                     4,542           4,752
top's own cell area (um2)                2,265           2,212
full load, unit (power check, mW)        46.73           56.34 (est.)
quarter load (mW), share of full         13.23, 28.30%   15.91, 28.24%
idle std cells (mW), share of full       1.08, 2.34%     1.28, 2.29%
full load, sign-off: tile / unit (mW)    5.44 / 64.4     6.58 / 77.0
IR at 1 x, sign-off: tile / top VDD      0.27% / 1.08%   0.45% / 1.31%
IR at 1.25 x, own check, VDD / VSS (mV)  13.62 / 13.32   17.62 / 17.34
=======================================  ==============  ==============

Power rises by about 20%, close to the clock's 17.6% with the added cells
and the faster repair. Idle and quarter load keep their shares, because the
root clock gates and the SRAM enables scale with the activity. The IR
figures rise with the current and stay inside the shares (tile 0.8%, top
1.6% at 1 x). The SRAM column of the power check counts 1.765 mW for an
access every cycle at 1,000 MHz, against 1.5 mW at 850 MHz.

Release runs
------------

``make release-tile-1000 release-top-1000`` ran in the workspace on the same
layouts and GDS as the clean run, with the lock and runs/signoff.csv
compared. The release bars allow nothing open, so both fail on the bench
item::

    SIGNOFF FAIL swd_tile_1000 (not signed off): 25 passed; failed: bench,
        coverage, mutants, gatesim
    SIGNOFF FAIL swd_top_1000 (not signed off): 27 passed; failed: bench,
        coverage, mutants, gatesim, levels

Lock and record passed at both levels. A first release run of the top had
power, IR, levels and record fail with an error, because the workspace then
held no report of the tile's run (the recorded run was made in the clone,
and the top prices each tile with its own run's power). The clone's reports
were copied into the workspace and the run repeated, which gave the figures
above.

Not run or not judged
---------------------

Coverage and the mutant draw did not run for the grade, because both stop
when a run fails with no mutant on. The RTL and the bench are release 1.1's,
whose draws passed at 1.176 ns (run records "Mutants 2" and "Mutants 3"), but
that was not repeated at 1.0 ns. The flat timing check reads the grade's tile
port budgets only as the constraints give them, and the 480 ps and 650 ps
shares were not measured again on this layout beyond the sign-off run's
slack.
