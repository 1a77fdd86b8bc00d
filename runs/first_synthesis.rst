First synthesis
===============

The tile was synthesised at each window depth the specification accepts, to set D by
its cell count, and the top with the tiles as black boxes. All runs are at the slow
corner (SS, 0.63 V, 100 C) against the functional constraints, with the settings that
``tools/README.rst`` describes: LVT flops, LVT and RVT logic, no SLVT, registers kept
as written. The tile's RTL was the first version that elaborated (its six sources, in
the order of ``designs/swd_tile.json``, hash to ``7fac2ee86774`` with SHA-256), and
each depth was given on the command line.

Tile
----

===  ======  =====  ==========  ======  =====  ============  ==========
D    Cells   Flops  Inverters   LVT     RVT    Area (um2)    Slack (ps)
===  ======  =====  ==========  ======  =====  ============  ==========
3    31,961  3,397  7,564       17,210  14,751 3,915.5       +4 / +1
4    41,501  4,447  8,806       22,915  18,586 5,173.6       +2 / -3
5    52,175  5,497  11,064      28,291  23,884 6,498.2       +3 / -76
6    62,510  6,547  13,482      33,273  29,237 7,808.8       +5 / -72
===  ======  =====  ==========  ======  =====  ============  ==========

The first slack is synthesis's own estimate of the layout (wires, tree and port
buffers), which every run met. The second times the netlist with ideal clocks and
wires by fan-out only. The closing notes of each run are kept in
``tools/log_excerpts/first_synthesis.txt``.

D = 3 comes nearest the planned 21,000 cells, and is still 52% over it. Nothing in the
tile misses the clock by much. The latest paths all run through one node's label
update, from a label flop through the minimum over its neighbours back into its own
label or parent, or into the settled detection of the tile control:

* ``g_column[0].g_row[13].g_slot[0].u_node.label[1]`` to
  ``g_column[0].g_row[13].g_slot[0].u_node.parent[1]`` (D = 3, 1,065 ps of 1,069)
* ``g_column[1].g_row[13].g_slot[0].u_node.label[7]`` to ``u_ctrl.lowered_group[10]``
  (D = 3, 1,064 ps of 1,069)
* ``g_column[0].g_row[2].g_slot[4].u_node.label[4]`` to
  ``g_column[0].g_row[2].g_slot[4].u_node.parent[1]`` (D = 5, -76 ps with ideal wires)

Between 21 and 24 of every 100 cells are inverters. The flops have only a ``QN``
output and keep the RTL's polarity, so nearly every flop needs one.

Top
---

The top's own logic came to 6,337 cells (2,599 flops, 19 clock gates, 1,121 um2) beside
the 8 SRAMs and 8 tile boxes, against the planned 15,000. The estimate met the clock
with 8 ps to spare, and called it loose by about 350 ps, which synthesis turned into
area. The latest path is the ripple of the 32-bit ``u_regs.u_core.rounds_out`` counter.

Synthesised again with the tile's first slow view (from its placed layout, before the
clock tree), the estimate still met the clock, with 2 ps to spare. A plain timing of
that netlist with ideal clocks and no wire shows the one path that misses by much::

    Startpoint: u_sequencer.seq_cmd[2]$_SDFF_PP0_
    Endpoint: u_sequencer.count[2]$_SDFF_PP0_
        12  115.72 1633.96  803.71  886.65 ^ _17246_/Y (INVx1_ASAP7_75t_R)
                               -323.66   slack (VIOLATED)

Synthesis leaves the buffering of that net to layout. It drives the ``seq_cmd[2]`` pins
of all eight tiles (14 fF each in the view) beside the sequencer's own logic,
so the top's repair must split it, or the sequencer must drive the tiles from copies
of the register. The commit path from ``u_tile_5/seq_settled`` to
``u_sequencer.commit_ready`` took 444 ps in the same timing, close to the commit
budget of about 450 ps.

Libraries
---------

The flavours were chosen on D = 4 before the count. With 5% of extra derate on paths
between registers in every run:

==========================  ======  ============  =========================
Flops, logic                Cells   Area (um2)    Ideal-wire slack (ps)
==========================  ======  ============  =========================
RVT flops, RVT and LVT      42,777  5,276.6       -81
LVT flops, LVT and RVT      41,501  5,173.6       -3
RVT flops, with SLVT too    41,122  5,100.2       -10 (40% SLVT)
==========================  ======  ============  =========================

LVT flops timed best with ideal wires, in a netlist 3% smaller than with RVT flops.
With SLVT allowed, synthesis made 40% of the cells SLVT, far over the 25% limit, and
SLVT leaks about ten times as much as LVT, which the idle power target cannot carry.

Not checked
-----------

Only the D = 3 tile has been placed since, to global placement with ideal clocks,
where its worst setup slack was +80 ps on the same label-to-settled path. Nothing
here says how the clock tree and the wires across the top will move these figures.
The first top run had only guessed times at the tile's pins, and the second a view
from before the tile's clock tree. The SRAMs' figures rest on their typical-only
model and are estimates.
