Release 1.1 sign-off
====================

Commit b7c492e, the first at which the planted fault of the ECO's sign-off is
caught by an own test. Release 1.1 is release 1.0's tile and top with the ECO
of run record "ECO 1" on the top.

The planted fault
-----------------

In run record "ECO 1" the fault of mutant 98 was caught by the block bench,
but only inside the mutant check's baseline, where a failing run is an error
and not a failed item. The fault now names an own test instead: ``make
bench-regs-core`` runs the block bench's carry run in the simulator on the
patched sources as they stand in the ECO's build folder, and passes only on
exit code 0 together with the bench's PASS line. On the clean sources it
passed in 2 minutes 13 seconds::

    stall cycles counted: 16778252, read back 0x0100040c
    regs core bench: carry, 132106 snapshots, 2 other handshakes, 0 error(s)
    BENCH PASS

With step[3] of every counter changed as the fault script does, the same run
printed::

    BENCH FAIL at 19730079.810 ns: snapshot word 3 is 0x00000016, expected 0x01000014 to 0x01000017
    regs core bench: carry, 132106 snapshots, 2 other handshakes, 64 error(s)
    BENCH FAIL 64 error(s) in carry

The simulator exits 0 on this bench's failure, so the rule's grep for the PASS
line is what fails it. ``signoff run signoff/swd_top_eco.toml --only faults``
(334 s) then passed the fault and failed only the pending row, which had
nothing left to list, so the row was removed.

make signoff from a clean checkout
----------------------------------

``make signoff`` ran in a fresh clone of b7c492e with an empty ``build/``,
outside the workspace (so the lock was not compared there). It rebuilt the
tile and release 1.0's top to the same final DEF as release 1.0 (SHA-256
9749e486... and 5dfa8c02...), made the ECO on that top to the same final DEF
as run record "ECO 1" (MD5 f282e9a2...), and passed all 10 steps in 84
minutes::

    SIGNOFF PASS swd_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS swd_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, record
    10 of 10 passed

The top's run after the ECO, with ``--record``::

    PASS  frozen       9 of 9 items passed, 312 s
    PASS  equiv        6 of 6 items passed, 181 s
    PASS  rtl          6 of 6 items passed, 180 s
    PASS  crossings    15 of 15 items passed, 310 s
    PASS  bench        17 of 17 items passed, 317 s
    PASS  coverage     3 of 3 items passed, 330 s
    PASS  gatesim      24 of 24 items passed, 400 s
    PASS  mutants      2 of 2 items passed, 890 s
    PASS  slack        42 of 42 items passed, 1932 s
    PASS  drc          3 of 3 items passed, 2177 s
    PASS  ir           2 of 2 items passed, 3045 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 296 s
    SIGNOFF PASS swd_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, record

Its figures are those of run record "ECO 1" to the last digit, and neither
run changed ``runs/signoff.csv``:

=========================  ===================
Figure                     Top after the ECO
=========================  ===================
Setup, func, SS            +118.1 ps
Hold, func, SS / TT / FF   +32.6 / +19.9 / +7.2 ps
Hold, shift, SS / FF       +18.4 / +7.2 ps
Cells added / removed      148 / 54
Cells moved / resized      0 / 0
Nets rerouted              360
Mutants                    27 of 30, 19 of 20 in control
Coverage                   98.7% lines, 94.8% branches
Power (TT, estimate)       64.45 mW
IR drop (estimate)         1.08% of 0.7 V
DRC                        0 violations, 266,362 markers of stock rules
=========================  ===================

The own checks on the top after the ECO:

=====================  ======================================================
Check                  Result
=====================  ======================================================
scan-sim-tile          PASS: 4 of 4 chains (849, 849, 849 and 850 flops)
scan-sim-eco           PASS: 6 of 6 chains (4,887, 4,881, 4,882, 4,881,
                       5,095 and 5,096 flops), 0 mismatches
reset-sim-rtl-eco      PASS (patched RTL)
reset-sim-eco          PASS (routed netlist after the ECO)
metrics-eco            PASS: SLVT 0% in the tile (36,139 cells), the top
                       (17,984) and the unit (307,096)
power-ratios-eco       PASS: idle 2.34% (1.08 of 46.36 mW of standard
                       cells), quarter 28.30% (13.23 of 46.73 mW, estimate),
                       no SRAM enable in the idle window
ir-margin-eco          PASS: 13.62 mV VDD, 13.32 mV VSS of 21.0 mV at 1.25 x
                       full load (estimate)
flat-timing-eco        PASS: setup +46.2 ps at SS, hold +28.8 ps at SS and
                       +7.2 ps at FF, func, shift and capture alike
=====================  ======================================================

Port margins
------------

The worst port paths in that run's per-endpoint slack tables, read for the
integration notes (section Port budgets):

======================  =====================  ======================
Ports                   Setup at SS            Hold at FF
======================  =====================  ======================
link inputs             +145.5 ps (pf_ready)   +34.1 ps (cl_first)
link outputs            +282.0 ps (pf_valid)   +47.9 ps (pf_data[11])
AHB                     +326.0 ps              +17.4 ps (ahb_hwrite)
                        (ahb_haddr[11])
JTAG                    +2.76 ns (test_tdo)    +21.3 ps (test_tdi)
scan, shift mode        +7.27 ns (scan_out[5]) +12.4 ps (scan_in[0])
======================  =====================  ======================

Release 1.0's AHB setup margin was +393.4 ps. The worst AHB path now ends at
snapshot_req, whose input logic gained the clear's in-flight term. The other
margins moved by 3.7 ps or less.

Hand-off
--------

``make handoff`` at b7c492e in the workspace (2 minutes) wrote the views of
the tile and of the top after the ECO and read every one back: 8 view
read-backs and 8 constraint read-backs passed. The top's views name run
"top ECO 1", and its DEF has the same MD5 as the ECO's final DEF.

Release runs
------------

With the record of those runs in ``runs/signoff.csv``, the release runs were
made in the workspace on the same build of b7c492e (documents only had
changed since), beside each other. ``make release-tile`` (6 jobs, 20
minutes) and ``make release-eco`` (8 jobs, 59 minutes) both passed, with the
lock and the record compared::

    SIGNOFF PASS swd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS swd_top_eco: 32 passed; not applicable: antenna, rebuilt

The release draws of mutants gave the tile 93% and 90% in control, and the top
after the ECO 90% and 95%, with the same survivors as the recorded run.

CI (``bash .ci/run`` on a clean clone of 93d320e, empty HOME) passed 11 of 11
steps in 20 minutes, beside the release runs.
