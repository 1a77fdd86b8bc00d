Release 1.0 sign-off
====================

``make signoff`` ran in a fresh clone of commit 0724e2f with an empty
``build/``, on the machine's 15 cores. It built both levels from the RTL to GDS
(the tile's final database equal to tile route 2 and the top's to top route 5,
the same DEF checksums), ran the tile's whole sign-off run with ``--record``,
and then the top's whole run with the project's own checks one after another
beside it. The full-load workload (3.69% errors per edge) priced power and IR
at both levels for the first time.

The clone stood outside the workspace, so the lock comparison had no locked
files beside it and was not applicable there. The release runs below were made
from the working checkout on the same build, where the lock is compared.

Tile
----

::

    SIGNOFF PASS swd_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    figures: setup +46.2 ps, hold +4.8 ps, power 5.44 mW at full load, IR 0.27%,
             mutants 29/30 and 20/20 with the tile-level bench, coverage 100% / 100%

The tile's release run (``make release-tile``, four jobs, against the record
just written) then passed with the lock and the record compared::

    SIGNOFF PASS swd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

At a release the tile-level bench does not count, and the mutant figures are
the unit's bench alone, 28 of 30 and 18 of 20, above the bars of 85% and 70%.

Top, first run
--------------

The top's run at 0724e2f passed every check but one, after 63 minutes::

    FAIL  slack        39 of 42 items passed
            fail hold/func/SS: -0.32995 ns (at least 0), lockup_chain0_1_from_fabric/Q
                 to u_regs.u_core.config_ack$_SDFF_PP0_/SI; 1 of 15109 endpoints miss
            (the same path at TT, -0.254 ns, and at FF, -0.211 ns)

This is the hop from the fabric_clk flops into the core_clk flops on scan
chain 0 (run record, top route 5). Commit 0724e2f had kept its bound to the
modes with scan_en left free, because a run without power and DRC had found
the bound, then written with ``-through`` the latch's output, matching no path
in sign-off's functional mode. Sign-off's timer does time the scan input with
scan_en held at 0, so the hop then stood as a path between related clocks.
Commit 48e1cb9 bounds it from the latch itself (``-from`` the lockup cell) in
every functional mode. The flow times the same paths as before, so the layout
did not change. The run was stopped there; all other checks had passed
(size, structure, design, equiv, rtl, bench, coverage, gatesim, mutants, lvs,
crossings, grid, macros, power, drc, electrical, parasitics, corners,
placement, clocks, constrained, exceptions, sdc).

Top, second run
---------------

After ``git pull`` of 48e1cb9 into the same clone, ``make layout-top`` rebuilt
the top from placement (its constraints had changed) to the same DEF checksum,
and the top's whole run with ``--record`` (eight jobs, 85 minutes) ended::

    PASS  size, structure, design, equiv, rtl, bench, gatesim, crossings, coverage,
          placement, mutants, parasitics, electrical, slack, corners, lvs, grid,
          drc, power, clocks, exceptions, constrained, sdc, macros, ir, routing,
          levels, goals
    SIGNOFF PASS swd_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

==========================================  ============  ============
Top, sign-off figures                       route 4       route 5
==========================================  ============  ============
setup, func, SS (ps)                        +147.1        +128.1
hold, worst corner (ps)                     +7.3          +7.4
power at the sign-off workload, TT (mW)     47.1 (1%)     64.4 (3.69%)
static IR drop, VDD / VSS                   1.00 / 0.99 % 1.08 / 1.00 %
cell area, own cells (um2)                  2,151         2,257
longest scan chain (flops)                  6,800         5,096
==========================================  ============  ============

The worst setup path runs from u_tile_7/seq_fault to the sequencer's fault
counter, and the worst hold is ahb_hrdata[9] into a scan input at TT
(+20.8 ps) and FF (+7.4 ps). The unit's own mutant draw caught 27 of 30 and 19
of 20, and coverage is 98.7% of lines and 94.8% of branches. Power and IR
count each tile at its own run's 5.44 mW and the SRAM view's own power, and
rest on the typical-only SRAM model, so they are estimates. The drop peaks at
the clock pins of SRAMs 6 and 7 (7.6 mV VDD, 7.0 mV VSS).

Own checks
----------

All ran on the clean build beside the top's first run, and flat timing after
the top's second run:

=====================  ======================================================
Check                  Result
=====================  ======================================================
scan shift, tile       PASS, 4 of 4 chains (849, 849, 849, 850)
scan shift, unit       PASS, 6 of 6 chains (4,882 to 5,096 flops, 11 latches)
reset, RTL and unit    PASS, no control output unknown after reset
metrics                SLVT 0% at both levels and over the unit's 307,002
                       cells; tile 65.0% utilized
power                  PASS: full load 46.7 mW (unit, estimate), idle standard
                       cells 2.32% of full load, quarter load 28.29%
IR margin              PASS: 13.62 mV VDD and 13.32 mV VSS of 21.0 mV at
                       1.25 x full load (estimate)
flat timing            PASS: setup +46.2 ps at SS (func), hold +28.8 ps at SS
                       and +7.4 ps at FF, shift setup +913.6 ps
=====================  ======================================================

Top, release run
----------------

The top's release run (``make release-top``, eight jobs, 90 minutes) was made
from the working checkout at e5829a0 on the same build, against the record of
the second run, with the lock compared::

    PASS  lock, size, structure, design, equiv, rtl, bench, gatesim, coverage,
          mutants, placement, crossings, lvs, grid, electrical, parasitics,
          slack, corners, drc, clocks, constrained, exceptions, sdc, macros,
          power, ir, routing, levels, goals, record
    SIGNOFF PASS swd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal the recorded run's (setup +128.1 ps, hold +7.4 ps at FF,
64.44 mW, IR 1.08% VDD and 1.00% VSS, mutants 27 of 30 and 19 of 20), and the
record check found all 22 recorded figures within their tolerances. Both
levels have now passed their release runs, so release 1.0 is signed off.

Later own checks
----------------

After the release runs, flat timing gained capture sessions at SS and FF (run
record, capture timing) and passed on the same build, with nothing to mask.
``make handoff`` then rebuilt every view with constraints that stand alone,
and all 8 view read-backs and the 8 constraint read-backs passed.

Second clean checkout
---------------------

``make signoff`` ran once more in a fresh clone of commit 8c51871 with an empty
``build/``, to show that the release's commit alone reproduces it. Both levels
rebuilt to the same final DEF and GDS checksums as the release (top DEF
5dfa8c02..., tile DEF 9749e486...). All 10 steps passed in 2 hours 7 minutes::

    SIGNOFF PASS swd_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS swd_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    10 of 10 passed

Both runs with ``--record`` left ``runs/signoff.csv`` unchanged. The own checks
gave the release's figures again: flat timing in func, shift and capture
(setup +46.2 ps, hold +28.8 ps at SS and +7.4 ps at FF), idle 2.32% and
quarter load 28.29%, and IR at 1.25 x full load 13.62 mV VDD and 13.32 mV VSS
of 21.0 mV. As before, the clone stood outside the workspace, so the lock was
not compared there. It was compared in the release runs.
