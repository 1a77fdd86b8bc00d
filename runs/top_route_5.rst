Top route 5: balanced scan chains
=================================

Up to route 4 the unit's chains 0 to 3 each ran through one chain of every
tile, 6,792 to 6,800 flops, while chain 4 held the 55 fabric_clk flops and
chain 5 the 2,486 core_clk flops. Test time is set by the longest chain, which
was 37% over the mean of 4,953.

Placement now takes the tiles' chains apart and deals the 32 of them out in
tile order, five to each of chains 0 to 3 and six to chains 4 and 5. The top's
own flops fill chains 0 to 3 up to the mean, the fabric_clk flops at the head
of chain 0 and the core_clk flops in stripes from west to east. A lockup latch,
open while its launching clock is low, goes in wherever a chain passes from
one clock tree to the next, which is 11 latches in all (21 before)::

    chain  route                                          flops  latches
    0      fabric:55 core:581 tile_0.0 tile_0.1 tile_0.2 tile_0.3 tile_1.0    4882        3
    1      core:635 tile_1.1 tile_1.2 tile_1.3 tile_2.0 tile_2.1    4881        2
    2      core:636 tile_2.2 tile_2.3 tile_3.0 tile_3.1 tile_3.2    4882        2
    3      core:634 tile_3.3 tile_4.0 tile_4.1 tile_4.2 tile_4.3    4881        2
    4      tile_5.0 tile_5.1 tile_5.2 tile_5.3 tile_6.0 tile_6.1    5095        1
    5      tile_6.2 tile_6.3 tile_7.0 tile_7.1 tile_7.2 tile_7.3    5096        1
    longest 5096 flops, mean 4952.8, 2.9% over the mean; 5096 shift cycles a pattern

The placement script stops if the longest chain is more than 5% over the
mean.

The fabric_clk hop
------------------

The first build of the new chains read setup -26.3 ps and hold -197.9 ps at
SS in the flow's final report, both on one path: from the lockup latch behind
the fabric_clk flops into the scan input of ``u_regs.u_core.config_ack``. The
flow times shift paths at the functional clocks (scan_en is left free so that
they get hold repair), and there fabric_clk and core_clk are asynchronous, so
the hop was timed as if the clocks were related. Case analysis on scan_en does
not remove the check either, since the scan flop's setup and hold arcs on SI
are not conditioned on SE. Hold repair had already spent four delay cells on
it.

The latch behind the fabric_clk flops is now named
``lockup_chain0_N_from_fabric``, and where scan_en is left free (placement and
repair) the constraints bound the hop like the scan ports (5 ns without clock
latency, no hold check), because no data moves on the chains in functional
mode. Shift mode times it on test_clk as before.

A run of the sign-off command on this build without the function, power and
DRC checks (six jobs, 68 minutes) then passed lock, size, structure, equiv,
rtl, grid, placement, lvs, electrical, parasitics, slack (42 items), corners,
crossings, macros, clocks, constrained and sdc, and failed one::

    FAIL  exceptions   2 of 3 items passed, 4039 s
            fail paths: 2 of 42 exceptions match no path in any mode:
            set_max_delay at constraints/swd_top/test.sdc:51, set_false_path at constraints/swd_top/test.sdc:52

Sign-off's functional mode holds scan_en at 0, and its timer then drops the
scan input checks that the flow's timer keeps, so the two bounds matched
nothing there. They now apply only where scan_en is left free (commit
0724e2f), which changes nothing in the layout. The run was stopped before its
routing and DRC checks, since the whole run from a clean checkout followed
(record "Release 1.0 sign-off").

==================================  ==========  ==========  ==========
Flow's final report, ps             route 4     route 5a    route 5
==================================  ==========  ==========  ==========
setup, func, SS                     +143.2      -26.3       +127.5
hold, func, SS                      +26.9       -197.9      +35.9
hold, func, FF                      +9.3        -140.6      +7.9
setup, shift, SS                    +978.6      +895.9      +906.7
hold, shift, FF                     +9.3        +8.6        +7.9
longest chain (flops)               6,800       5,096       5,096
==================================  ==========  ==========  ==========

The scan shift simulation of route 5 passed on all six chains, with lengths,
polarity and latch counts equal in the chain report and in the chains traced
through the routed netlist::

    chain 0: length 4882 (report 4882, traced 4882), true (traced true), latches 3, ... PASS
    chain 5: length 5096 (report 5096, traced 5096), true (traced true), latches 1, ... PASS
    SCAN SHIFT PASS: swd_top, 6 of 6 chains
