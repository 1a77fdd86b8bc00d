Top route 2: whole sign-off run
===============================

The top of commit ea80070 (route 2), rebuilt from a clean build folder with
the tile's route 2 views and GDS, had its first whole sign-off run, eight jobs,
with ``--record``. The tile's own whole run on the same GDS ended SIGNOFF PASS
first (14 min), with the same figures as before.

The top's run took 87 minutes, most of it in the grid, DRC and IR checks. It
ended SIGNOFF FAIL, with one real failure::

    PASS  lock, size, structure, design, equiv, rtl, bench, coverage,
          placement, crossings, mutants, lvs, grid, power, drc, parasitics,
          slack, corners, macros, clocks, constrained, exceptions, sdc,
          routing, ir, goals
    FAIL  gatesim      24 of 25 items passed
            fail pending/*: nothing fails under the pending row swd_top:gatesim:*: remove the row
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: test_rst_n
    FAIL  levels       1 of 2 items passed
            fail pending/swd_tile: nothing fails under the pending row swd_top:levels:swd_tile: remove the row
    FAIL  record       0 of 1 items passed
            fail pending/run: nothing fails under the pending row swd_top:record:run: remove the row
    figures: setup_slack_ns=0.17574 hold_slack_ns=0.007504 power_mw=47.037
             cell_area_um2=2071.7 die_area_um2=1.6193e+05 synth_cells=6493

All 24 gate-level runs now pass (from three random starts and from all ones,
on the synthesised and the routed netlists), so the testbench fix of the last
pass holds; the levels and record rows passed too. The three pending rows
were removed.

Cause of the port-buffer miss
-----------------------------

The placed netlist had one buffer (input290) as the only load of
``test_rst_n``. After the clock tree, setup repair of the recovery path from
``test_rst_n`` (a 1,176 ps bound, ignoring clock latency) moved four
asynchronous reset pins of the test access controller (``test_tdo`` and
``dr_shift[21..23]``) from the buffer's output onto the port net itself. The
routed netlist showed the port with five loads. The fix keeps every non-clock
port net as ``buffer_ports`` leaves it (``set_dont_touch`` after it, in the
top's placement script, commit de4cab5). The rebuilt top (route 3) has the
buffer as the port's only load.

Figures of this run
-------------------

=========================================  =================================
Item                                       Top route 2
=========================================  =================================
setup, func, SS                            +175.7 ps (u_tile_7/seq_fault to
                                           u_sequencer.count_faults)
hold, func, SS                             +23.6 ps
hold, worst corner                         +7.5 ps
output hold, func, SS                      +105.9 ps (pf_data[17])
port register skew, core_clk, SS           17.1 ps (at most 58.8)
static IR drop, VDD / VSS                  1.10 % / 0.92 % (at most 1.6 %)
power at the workload, TT                  47.0 mW (tiles at 3.28 mW each)
coverage, lines / branches                 98.7 % / 94.8 %
mutants, all / control                     27 of 30 / 19 of 20
=========================================  =================================

The power and IR figures rest on the typical-only SRAM view (its own 19.4 mW
is part of the 47.0 mW) and are estimates.

The mutant draw left four survivors, within the bars: the clock pin of one
counter's clock gate inverted, one node's parent compare, one node's parity
under grow_step, and one term of a counter's carry into its upper segment.
None has a sharper test yet. The tile's four survivors of its own draw were
worked through by simulation against the unit's ports (every output hashed in
every cycle over all twelve runs): none changes any port of the unit under
any command sequence that the sequencer issues, so they stay listed, with no
test that could catch them from the unit's ports. One of them (``grow_step``
stuck at 1 in the tile's settled flag) shows at the tile's own port, where a
bench that drives the tile alone could catch it; there is no such bench.
