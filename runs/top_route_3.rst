Top route 3: port nets held, test_mode left unbuffered
=====================================================

Route 3 rebuilt the top from placement with ``set_dont_touch`` on every
non-clock port net after ``buffer_ports`` (commit de4cab5), to keep setup
repair from moving loads onto ``test_rst_n`` as it did in route 2. The port
buffer stayed ``test_rst_n``'s only load, and the flow's report read setup
+160.9 ps at SS and hold +9.2 ps at FF.

Its whole sign-off run was stopped after 55 minutes, once the electrical
check had failed; every check that had ended by then passed::

    PASS  lock, size, structure, design, equiv, rtl, bench, gatesim,
          coverage, mutants, crossings, lvs, placement, grid, parasitics,
          slack, corners
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 13 pins over; worst u_tile_7/test_mode 1.185 ns (at most 0.3198),
                 u_tile_6/test_mode 1.177 ns (at most 0.3198)
            (the same at TT and FF, and in shift mode)

The port-buffer item itself passed. ``test_mode`` is under case analysis, so
``buffer_ports`` gives it no buffer, and its port net runs straight to the two
root clock muxes and the eight tiles across the die. Route 2 had its slew
repaired by ``repair_design``; with the net held, nothing could buffer it.

Fix (commit f16cbc1): hold a port net only when its one load is a buffer, so
``test_mode`` and ``scan_en`` stay free for repair. Route 4 was built from
placement with that rule.

=====================================  ============  ============  ============
Top, flow's final report               route 2       route 3       route 4
=====================================  ============  ============  ============
setup, SS (ps)                         +178.2        +160.9        +143.2
hold, FF (ps)                          +7.9          +9.2          +9.3
loads on test_rst_n                    5             1             1
=====================================  ============  ============  ============

The own checks of run record "Own checks 1" ran on route 3 and passed.
