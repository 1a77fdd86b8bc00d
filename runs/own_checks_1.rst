Own checks 1: scan shift, reset, flat timing, metrics and power ratios
====================================================================

The project's own checks ran for the first time, each with ``make`` from the
scripts of commit 1dd3453, on the routed tile (route 2) and the rebuilt top
(route 3, commit de4cab5). Before that, each was seen to fail on a broken copy
of its input, as listed at the end. All passed.

Scan shift simulation
---------------------

A pseudo-random stream was shifted through every chain of the routed
netlists, at zero delay in four states, and compared bit by bit after the
chain's length. Lengths agree with the chain reports and with the chains
traced in the netlists::

    SCAN SHIFT PASS: swd_tile, 4 of 4 chains     (849, 849, 849, 850 flops)
    chain 0: length 6792 (report 6792, traced 6792), true (traced true), latches 7, ... PASS
    chain 4: length 55 (report 55, traced 55), inverted (traced inverted), latches 0, ... PASS
    chain 5: length 2486 (report 2486, traced 2486), true (traced true), latches 0, ... PASS
    SCAN SHIFT PASS: swd_top, 6 of 6 chains

The unit's chains 0 to 3 run through all eight tiles (6,792 to 6,800 flops,
seven lockup latches each). Chain 4 holds the 55 fabric_clk and test_clk
flops and chain 5 the 2,486 core_clk flops, so test time is set by chains 0
to 3. Only shift was simulated; capture and shift timing are left to the
timing checks.

Four-state reset simulation
---------------------------

With every register starting unknown, the resets were asserted together and
released on their own clocks. cl_ready, pf_valid, ahb_hreadyout, ahb_hresp,
ahb_hrdata and test_tdo hold their reset values from the first edge in reset,
and after release no control output (cl_ready, pf_valid, pf_first,
ahb_hreadyout, ahb_hresp, test_tdo) is unknown, on the RTL and on the routed
netlist. scan_out is not a functional output, and three of its bits stay
unknown in functional mode, since the chains end on flops without reset; this
is reported and not checked.

Flat timing
-----------

The top's and the tile's final netlists were linked as one design, with the
top's extracted wires and the tile's at each of the eight instance paths,
one corner and mode a session, with the constraints' 5% OCV::

    corner mode   check         WNS          TNS violating unconstrained
    slow   func   setup        27.3          0.0         0            44
    slow   func   hold         26.9          0.0         0            44
    slow   shift  setup       981.5          0.0         0            38
    slow   shift  hold         26.8          0.0         0            38
    fast   func   hold          9.2          0.0         0            44
    fast   shift  hold          9.2          0.0         0            38

The worst setup path lies inside u_tile_0: +27.3 ps flat, against +46.2 ps
in the tile's own sign-off. The 19 ps between them has not been traced to its
cause yet and is listed as open. Port budgets in the flat run count from the
mean clock arrival over every register of the unit, tiles included (on top
route 2, 500 ps against 471 ps for the top's own registers), so the cl_ and
pf_ port paths read later than at the top's sign-off; on top route 2 the same
script read fast-corner hold +4.3 ps at pf_data[17]. The 44 unconstrained
endpoints are the unread AHB inputs and the first scan flops' scan inputs.

Metrics
-------

::

    level   cells       L       R      SL       SLVT     cell area core - macros     util
    tile    36139   10305   25834       0      0.0 %     4542.0 um2    6986.3 um2   65.0 %
    top     16322    3204   13118       0      0.0 %     2151.2 um2   68216.2 um2    3.2 %
    unit   305434   85644  219790       0      0.0 %

    level clock       group        pins   earliest       mean     latest     spread
    tile  clk         registers    3397      231.7      252.4      273.8       42.1
    top   core_clk    registers    2492      437.8      484.2      528.4       90.6
    top   core_clk    sram            8      387.6      422.4      462.9       75.3
    top   core_clk    tile            8      239.0      258.2      277.3       38.3

The cell counts include tie cells and leave out fill, taps and decaps. A
tile's registers see the clock at 258 + 252 = 510 ps on average, 26 ps after
the top's own registers. The SRAMs are clocked 62 ps early on purpose.

Power ratios
------------

The workload, quarter and idle runs of the testbench drove the routed
netlists, and the timing tool priced the dumped activity at TT with the
extracted wires. The SRAMs are counted at 1.5 mW per access a cycle::

    run                 window (ns)  cycles  std cells     SRAM    total  enables  from dump
    workload      8000.3-   17634.1    8192    29.3005   0.3750  29.6755     2048    100.00%
    quarter      16000.1-   25633.9    8192     8.0204   0.0937   8.1142      512    100.00%
    idle          5100.3-   14734.1    8192     1.1003   0.0000   1.1003        0    100.00%

    idle / full load, std cells     3.76%   limit 15%
    quarter / full load, total     27.34%   limit 40%
    SRAM enables in idle window        0    limit 0

The sign-off run's own power figure (47.0 mW) differs because it counts each
tile at its own run's 3.28 mW and adds the SRAM view's 19.4 mW; here every
tile cell is priced with the unit's own activity and the SRAM view is left
out. Both rest on the typical-only SRAM view and are estimates. No glitch
power is counted.

Bad inputs
----------

=======================  ===================================================
Check                    Broken input and result
=======================  ===================================================
scan shift               one flop moved between chains: chain 0 length 848
                         (report 849), FAIL; a flop skipped and two chain
                         tails swapped: the trace stops
reset                    pf_valid's reset gate tied off in the netlist:
                         "pf_valid is X at 5.880 ns", FAIL; the same for
                         cl_ready in the netlist and in the RTL
flat timing              core_clk cut to 1,100 ps: setup WNS -48.7 ps, FAIL;
                         an SDC line matching nothing and a missing SPEF
                         also fail
metrics                  tile cells renamed to SLVT: "tile SLVT share 100.0 %
                         is over 25.0 %", FAIL
power ratios             the workload dump given as the idle one, SRAM
                         enables injected into the idle dump, a tile's scope
                         renamed (88% of pins annotated), a dump cut in half
                         and a loaded net removed from the SPEF: each FAIL
=======================  ===================================================

Repeated on top route 4
-----------------------

All five checks were run again on top route 4 (commit f16cbc1) and passed.
Flat timing read the same setup (+27.3 ps) and fast-corner hold +9.3 ps; the
unit counts 305,443 cells, none SLVT; idle standard-cell power is 3.75% and
quarter-load power 27.34% of full load (29.67 mW). The top's scan chains and
reset behaviour are unchanged.
