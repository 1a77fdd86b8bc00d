Top placement: counters and the scan enable bound
=================================================

The first placement of the unit's top level (tiles as their placed abstract and
slow view, 6,337 cells of own logic) missed core_clk by 76 ps and fabric_clk by
431 ps at the slow corner, with ideal clocks. Two causes, one in the RTL and one
in the layout constraints.

The core_clk paths all ran through ``u_regs.u_core.parity_faults``. Each 32-bit
counter was a single add, and PARITY_FAULTS added 0 to 8 at a time, so synthesis
built a 32-bit ripple that its own estimate had called met::

    Startpoint: u_regs.u_core.parity_faults[0]$_SDFF_PP0_
    Endpoint: u_regs.u_core.parity_faults[31]$_SDFF_PP0_
                                -76.22   slack (VIOLATED)

We split every counter into four 8-bit segments with registered full flags, all
loaded on one edge so that a snapshot never sees half a carry, and drain the
faults of a commit one per cycle from a small pending count. A sequencer
assertion checks that commits stay far enough apart for that.

The fabric_clk misses were scan enables of fabric-domain flops timed against
core_clk, because the layout constraints gave scan_en an input delay on
core_clk. scan_en reaches flops of all three clocks and only changes with the
clocks stopped, so in the layout constraints it is now bounded with a maximum
delay and no hold check instead.

=====================  ==================  ==================
Top, SS, ideal clocks  placement 1         placement 2
=====================  ==================  ==================
core_clk WNS (ps)      -76.2               +76.2
fabric_clk WNS (ps)    -431.4              +350.6
TNS (ps)               -24,100             0
worst hold (ps)        -7.0                +20.0
commit                 cf49421             5528214
=====================  ==================  ==================

Placement 2 also stitched the top's scan chains: chains 0 to 3 run through the
tiles in row order (6,792, 6,792, 6,792 and 6,800 flops, seven lockup latches
each), chain 4 holds the 55 fabric_clk flops and chain 5 the 2,486 core_clk
flops. Routing, the tree and the hold figures after it are in the top's route
record.
