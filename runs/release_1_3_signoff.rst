Release 1.3 sign-off
====================

Release 1.3 is the compact derivative of release 1.1 (specification, section
Compact derivative). This record covers its review, the sign-off runs of both
levels, the own checks, the release runs, the hand-off views of every
release with plain SDC, the clean-checkout ``make signoff`` and CI. The
layouts are those of run record "Compact layout 1".

Review
------

One independent pass, given only the requirements and the derivative's
section of the specification, found four serious and nine minor faults
(design review, rows C1 to C13). None of them needed a new layout. The
serious ones were the start utilization that a 6,500 um2 tile forces (64%
against the requirements' 56%, now stated with its reason), the lane shares'
wording, the bump array's dependence on its origin with the top close to its
own IR share, and the south pin step's derivation. The measured IR drop came
out lower than the plan's estimate (12.31 mV against 13.4 mV expected).

Sign-off runs in the workspace
------------------------------

The earlier session's runs took the layouts of run record "Compact layout 1"
as built in the workspace. After its build folder was lost, the workspace
took the build of the clean-checkout run below (commit 4c1bf87), whose tile
and top DEF reproduce them: the tile's run there gave exactly the recorded
figures, and the top's recorded run gave the same 20 figures as before.

==========================  ==========================================================
Run                         Result
==========================  ==========================================================
swd_tile_compact, 1         FAIL: spare tie cells named like their nets, 9 checks
swd_tile_compact, 2         FAIL: frozen pin_order only (lane pins interleave anew)
swd_tile_compact, 3         SIGNOFF PASS, 29 passed (recorded)
release-tile-compact        SIGNOFF PASS, 30 passed (lock and record compared)
swd_top_compact, 1          28 passed; power, ir and levels stopped with no tile
                            report, which tile run 3 had emptied beside it
swd_top_compact, 2          killed by the memory limit after 28 minutes, with a
                            clean-checkout run and CI on the machine
swd_top_compact, --only     power, ir and levels PASS (recorded), 63.9 mW,
power,ir,levels             1.05% drop at 1 x
release-tile-compact, 2     SIGNOFF PASS, 30 passed, on the rebuilt layouts
swd_top_compact, 3          SIGNOFF PASS, 31 passed, whole run (recorded)
release-top-compact         SIGNOFF PASS, 32 passed (lock and record compared)
==========================  ==========================================================

The whole recorded top run took 77 minutes with 6 cores beside the
clean-checkout run's compact top::

    PASS  lvs          7 of 7 items passed, 1294 s
    PASS  slack        42 of 42 items passed, 2157 s
    PASS  ir           2 of 2 items passed, 2694 s
    PASS  drc          3 of 3 items passed, 3922 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: ... die_area_um2=1.3329e+05 core_area_um2=62344 cell_area_um2=2297.8
        wire_length_um=5.0638e+05 power_mw=63.863 period_ns=1.176
        setup_slack_ns=0.1855 hold_slack_ns=0.008319 timed_endpoints=30736 ...
    SIGNOFF PASS swd_top_compact: 31 passed; not applicable: antenna, rebuilt, record

=============================  ==================  ==================
Item                           swd_tile_compact    swd_top_compact
=============================  ==================  ==================
die area (goal)                6,493.9 (6,500)     133,292 (135,000)
setup at SS (ps)               +54.7               +185.5
hold, worst corner (ps)        +11.1               +8.3
power at TT, sign-off (mW)     5.36                63.86
timed endpoints                16,004              30,736
=============================  ==================  ==================

Own checks
----------

Every own check of the derivative passed in the clean-checkout run with the
figures of run record "Compact layout 1"::

    floorplan check passed: build/swd_tile_compact/3_place.odb
    SCAN SHIFT PASS: swd_tile, 4 of 4 chains
    SCAN SHIFT PASS: swd_top, 6 of 6 chains
    RESET SIM PASS                         (RTL, and routed unit)
    idle / full load, std cells     2.45%   limit 15%
    quarter / full load, total     28.38%   limit 40%
    VDD      2.326    9.979   12.305   21.000    8.695
    VSS      2.313    8.265   10.578   21.000   10.422
    slow   func   setup        54.6          0.0         0            44
    fast   func   hold         10.8          0.0         0            44
    80 groups in 8 tiles, 0 over budget, 0 wholly tied, 31 ports tied

The flat timing check of the derivative fails when a group is over its
share. On the same build with seq_fault's share cut from 870 to 700 ps it
stopped with exit status 2::

    u_tile_7  seq_fault    out      1   700.0   752.8   -52.8   15.0   192.2  seq_fault          over
    80 groups in 8 tiles, 1 over budget, 0 wholly tied, 31 ports tied
    make: *** [tools/compact.mk:117: flat-timing-compact] Error 1

Clean-checkout sign-off
-----------------------

``make signoff`` ran from a fresh clone of 4c1bf87 with an empty build
folder. It rebuilt release 1.0 to its DEF checksums (SHA-256 9749e486... and
5dfa8c02...), the ECO of release 1.1 to its MD5 f282e9a2..., the grade to
c90cab70... and 5605410c..., and the compact derivative to 9063dc8d...
(tile) and 92369667... (top). It took 248 minutes, of which the layouts of
all seven builds took 31, and passed all 32 steps::

    SIGNOFF PASS swd_tile: 26 passed
    SIGNOFF PASS swd_tile_1000: 28 passed
    SIGNOFF PASS swd_tile_compact: 28 passed
    SIGNOFF PASS swd_top_eco: 30 passed
    SIGNOFF PASS swd_top_1000: 30 passed
    SIGNOFF PASS swd_top_compact: 30 passed
    32 of 32 passed

Lock and record are not applicable in a clone outside the workspace. The run
was slower than release 1.2's 89 minutes because it had three tops to sign
off instead of two, and because the workspace's runs of the derivative
(release-tile-compact and the recorded top run) went beside it from its
tile phase on.

Hand-off
--------

Every release's views were built and read back in the earlier session with
the plain SDC writer (``make handoff-1.0``, ``handoff``, ``handoff-1000`` and
``handoff-compact``), and every read-back passed. Each shipped SDC is one
file a mode, and the read-back fails one with Tcl control flow or a variable
(tools/log_excerpts/handoff_plain_sdc.txt). The views were not built again
in this session.

CI
--

``bash .ci/run`` on a fresh clone of c5b2711 with an empty HOME passed 13 of
13 steps in 31.6 minutes, beside the release run of the compact top on 8
cores. The earlier CI run of 2a8ef4a passed 13 of 13 in 30.5 minutes beside
a top sign-off and a clean-checkout run. Both are over CI's aim of 20
minutes, a miss, and neither ran on an idle machine. A first try on c5b2711 started
with an emptied environment, which has no FLOW_HOME, so every synthesis step
stopped on a missing library; its bench, mutant and coverage steps took 25
minutes beside the same release run.

Release runs
------------

``make release-tile-compact`` and then ``make release-top-compact`` ran in
the workspace, the lock and runs/signoff.csv compared::

    SIGNOFF PASS swd_tile_compact: 30 passed; not applicable: macros, antenna, rebuilt, levels
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS swd_top_compact: 32 passed; not applicable: antenna, rebuilt

Not run
-------

Release 1.0's own top sign-off (``signoff-top``) with the changed testbench.
The hand-off views were not rebuilt from the clean-checkout build. The
spare cells are not exercised by any fix yet, so the metal-only change that
they serve has not been tried.
