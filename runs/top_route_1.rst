Top clock tree, routing and sign-off (top route 1)
==================================================

The unit's top level was taken from its second placement through scan
stitching, the clock tree, routing on M2 to M7 and fill to its GDS, with the
tiles as the routed tile's abstract and views (tile route 1), and then through a
whole sign-off run. The RTL was that of commit 5528214 with the testbench of the
same time; the layout scripts are those committed in c319dd5.

The run (``signoff run`` with the top's configuration, eight jobs) took 1 h 10 min
and at most 20.9 GB in its largest process. Its report::

    FAIL  structure    6 of 7 items passed
            fail unread_input: 38 unread inputs not listed under [[allow]] ...
    FAIL  gatesim      0 of 24 items passed
            fail synth/test=workload: ... BENCH FAIL at 1.176 ns: round starts without pf_first
    FAIL  crossings    9 of 11 items passed
            fail unlisted/func: 4 crossings with no [[crossing]] entry: scan_in[3] ...
            fail reset/core_rst_n: test_rst_n to u_tap.dr_shift[0]: stage 1 of 2 ...
    PASS  mutants      2 of 2 items passed
    FAIL  placement    3 of 4 items passed
            fail legal: check_placement: region placement (17): rebuffer567, u_packer.pf_data[0] ...
    PASS  slack        42 of 42 items passed
    PASS  lvs, grid, power, clocks, constrained, sdc, drc, macros, ir, routing
    FAIL  levels       0 of 1 items passed
    SIGNOFF FAIL swd_top (not signed off): 24 passed; failed: gatesim, structure,
    crossings, placement, levels, record

=======================================  ============  ============
Top, sign-off figures                    placement 2   route 1
=======================================  ============  ============
setup slack at SS, func (ps)             +76.2 ideal   +126.9
hold slack at FF, func (ps)              n/a           +9.0
clock insertion delay (ps)               ideal         677
clock skew (ps)                          ideal         121
static IR drop (limit 1.6%)              not run       0.94%
workload power (mW)                      not run       20.8
router violations, DRC markers           n/a           0, 0
=======================================  ============  ============

Timing, the grid, IR drop, routing, DRC and LVS pass at the top. The gate-level
failures share one cause with the tile's: the testbench took a pf_ handshake
sampled at the clock's first edge, before reset had acted. That was fixed in
the testbench afterwards (f04023c) and the synthesised tile netlist's runs were
seen to pass; the whole check has not been run again. The unread inputs, the
scan-in crossings, the test reset entry and the packer fence legality are open
and listed in ``signoff/pending``.
