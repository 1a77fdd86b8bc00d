========================
Sicily-SWD specification
========================

Sicily-SWD is the streaming sliding-window peeling unit of a surface-code
decoder. The decoder chip carries 16 of them, one per logical-qubit patch.
The unit takes the grown clusters of each syndrome round from the
cluster-growth block, keeps the last D rounds in a window of flip-flops, builds
a spanning forest over the grown edges, peels it into edge flips and sends the
corrections of the oldest round to the Pauli-frame block. It is built in ASAP7
for 850 MHz and holds about 183,000 placed cells and eight 256 x 128 SRAMs.

A round arrives as four 256-bit beats and is written into the arrival buffer,
eight SRAMs that hold up to 256 pending rounds at one address each. The
sequencer reads the oldest pending round from all eight SRAMs in one cycle into
the staging registers of the eight tiles (swd_tile), and loads it into the
window while a slot is free. Each tile owns two lattice columns and holds D
rounds of them. When the window is full and the next round is staged, the
sequencer runs a step. GROW builds the forest, PEEL turns it into edge flips
and COMMIT retires the oldest round, whose 768 correction bits go to the
packer and leave as six 128-bit beats. The staged round then takes the freed
slot and the next step begins.

The ports, beat layouts, registers and the outcome of resets and
collisions are given in the Sicily-SWD interface document.

Lattice and boundary
====================

A round is a 16 x 16 lattice of vertices, with x = 0 to 15 from west to east
and y = 0 to 15 from south to north. Each vertex carries a defect bit and owns
three edges:

* E(x, y) to (x+1, y),
* N(x, y) to (x, y+1),
* T(x, y) to the same vertex in the next older round.

A round therefore carries 256 defect bits and 768 grown-edge bits. An edge bit
is set when the cluster-growth block grew that edge. E(15, y) and N(x, 15) lead
to a single virtual boundary node. Each of the two boundary sides can be
disabled in the CONFIG register, and a disabled boundary edge is ignored
entirely (it delivers no label, cannot be a parent and is not flipped, even
when its bit is set). There are no edges west of x = 0 or south of y = 0.

Tile j (0 to 7) owns columns 2j and 2j+1, called local columns c = 0 and
c = 1. E(2j+1, y) is stored only in tile j although it ends in tile j+1, so
tile j sends its E bit along with each eastward lane.

As an example, take a lone defect at (15, 7) with E(15, 7) grown and the east
boundary enabled. The cluster touches the boundary, the node takes label 0
with parent EAST, and because its parity is 1 the edge E(15, 7) flips, which
pairs the defect with the boundary. With the east boundary disabled the same
node is an isolated odd cluster, which is counted as a fault when its round
commits (see COMMIT below).

Window
======

Each tile holds D slots for each of its 32 vertices, so 2 x 16 x D nodes. The
window depth D is the WINDOW_DEPTH parameter of swd_tile and swd_top, accepted
from 3 to 6. Slot s of node (c, y) sits at physical height y x D + s in the
tile, which is also its lane index.

The slots form a ring. Each tile keeps a pointer ``newest`` (a slot index) and
``count`` (valid rounds, 0 to D). The age of slot s is (newest - s) mod D, and
slot s is valid when its age is less than count. Age 0 is the newest valid
round and age count-1 the oldest. The eight tiles receive the same commands,
so their pointers agree, and the sequencer keeps a copy of count. An
invalid slot holds all-zero round bits (defect, E, N, T and the stored T
flip).

Each node has an ID, and the boundary has label 0::

    id = age x 256 + y x 16 + x + 1        (1 to D x 256)

Node (5, 9) at age 2 has ID 512 + 144 + 5 + 1 = 662. Labels are LABEL_WIDTH =
11 bits wide for all D, and the largest ID (1,536 at D = 6) stays clear of
the two reserved codes:

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Code
     - Value
     - Use
   * - no-edge
     - 11'h7FF
     - lane input registers at the start of GROW, tied-off lanes
   * - peel word
     - 11'h7C0 to 11'h7DF
     - {5'b11111, 1'b0, parent[2:0], done, parity}, recognised by
       bits [10:5] = 6'b111110

The table below follows one tile at D = 4 through a COMMIT and a LOAD. Before
the step newest = 1 and count = 4, so slot 2 holds the oldest round. COMMIT
clears slot 2 and LOAD writes the staged round into slot (newest + 1) mod D,
which is slot 2 again.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - State
     - newest
     - count
     - Ages of slots 0, 1, 2, 3
   * - before COMMIT
     - 1
     - 4
     - 1, 0, 3, 2
   * - after COMMIT
     - 1
     - 3
     - 1, 0, invalid, 2
   * - after LOAD
     - 2
     - 4
     - 2, 1, 0, 3

After a core reset the window is empty. It fills without steps, since a staged
round is loaded whenever count < D. A step runs only with the window full and a
round staged, or during a flush, which retires the remaining rounds in order
with no new round behind them. Only valid rounds are sent.

Node rules
==========

Neighbours
----------

A node looks at up to six neighbours. The parent code names the neighbour that
delivered the node's final label.

.. list-table::
   :header-rows: 1
   :widths: 8 10 37 45

   * - Code
     - Name
     - Neighbour of (x, y, age a)
     - Edge present when
   * - 0
     - NONE
     - (root)
     -
   * - 1
     - WEST
     - (x-1, y, a)
     - E(x-1, y) is grown. For c = 1 that is the E bit of the c = 0 node. For
       c = 0 it is bit 11 of the west_in lane, and tile 0's west_in is tied to
       {1'b0, 11'h7FF}.
   * - 2
     - EAST
     - (x+1, y, a), or the boundary at x = 15
     - The node's E bit is set. For c = 1 the label comes from east_in,
       masked by that bit. In tile 7 it is the boundary (label 0) when the east
       boundary is enabled, and east_in is not used. With the boundary
       disabled, E(15, y) is ignored.
   * - 3
     - SOUTH
     - (x, y-1, a)
     - N(x, y-1) is grown. There is none at y = 0.
   * - 4
     - NORTH
     - (x, y+1, a), or the boundary at y = 15
     - The node's N bit is set. At y = 15 it is the boundary (label 0) when
       the north boundary is enabled, and no edge otherwise.
   * - 5
     - OLDER
     - (x, y, a+1), through the node's T edge
     - The node's T bit is set and a < count-1. The oldest round's T edges lead
       out of the window and are ignored.
   * - 6
     - NEWER
     - (x, y, a-1), through that node's T edge
     - The T bit of the node of age a-1 is set and a > 0.

Code 7 is unused. When several neighbours deliver the same smallest label, the
first in the order WEST, EAST, SOUTH, NORTH, OLDER, NEWER wins.

Note that an invalid node of age count can take a label through NEWER from the
oldest round. Its defect bit is 0 and it has no children, so it flips no
edge and reports no fault, but it can keep GROW busy for one more cycle.

GROW
----

In the first cycle of GROW each node loads its ID as its label, clears
its parent, done and parity, and all lane input registers load the no-edge
code (east_in registers 11'h7FF, west_in registers {1'b0, 11'h7FF}). Nothing of
the previous step survives this.

In each later cycle a node takes the minimum m over its present neighbours'
labels. In-tile neighbours are read from their label registers, and a
neighbour across a tile edge from the lane input register, masked as in the
table above. If m is smaller than the node's label, the label becomes m and the
parent becomes the direction that delivered it.

A node's label flop drives the tile port directly, and the neighbour tile
registers it in a lane input register before its node reads it. A hop inside a
tile therefore takes one cycle and a hop across a tile edge two. This lane
timing is part of the specification, because the forest depends on it.

The tile's settled flag is set when no label register and no lane input
register of the tile changed in the last cycle. It is held low in the first 3
cycles of GROW. One cycle in which all eight tiles are settled is a fixed
point of the whole window, because any change of a label is seen as a change
of some register in the next cycle.

As an example, take defects at (3, 5) and (4, 5) in the newest round with
E(3, 5) grown. They lie in tiles 1 and 2. Node (3, 5) has ID 84 and node (4, 5)
ID 85. The lane register in tile 2 takes 84 one cycle after the start, and
node (4, 5) takes it from there one cycle later, with parent WEST. Node (3, 5)
keeps its ID and becomes the root.

PEEL
----

In PEEL the label register holds the node's peel word, built from the
next-state values of done and parity so that the word and the done and parity
registers agree in the same cycle.

A neighbour u is a child of node v when the edge between them is grown and u's
parent points at v. In a tile this is read from u's registers. Across a tile
edge it is read from the lane input register, which counts only when it holds a
peel word. A lane whose edge is grown but whose register does not yet hold a
peel word is unknown.

A node becomes done when it has no unknown neighbour and all its children are done.
Its parity is set at the same time to its defect bit XOR the parities of its
children. Once done, a node keeps done and parity until the next GROW. When a
node is done with parity 1, the edge to its parent flips, including a boundary
edge.

The tile's peeled flag is set when all nodes of the tile are done. It cannot
fall during PEEL and is registered at the output. The tile's fault flag is
valid with the peeled flag and is set when some node of the oldest valid slot
has parent NONE, is done and has parity 1. That is a closed odd cluster lying
wholly in the oldest round, which no later round can repair.

In the example above, node (4, 5) is a leaf and becomes done with parity 1, so
E(3, 5) flips. Node (3, 5) then has one child of parity 1, so its parity is
1 XOR 1 = 0 and the root flips nothing.

COMMIT
------

COMMIT works on the oldest valid slot o (age count-1). The tile's correction
register (corr_data, 96 bits) is loaded with, for each local column c and row
y:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bit
     - Content
   * - 0 x 32 + c x 16 + y
     - flip of E(x, y) in round o
   * - 1 x 32 + c x 16 + y
     - flip of N(x, y) in round o
   * - 2 x 32 + c x 16 + y
     - stored T flip of round o, decided at the previous COMMIT

E(x, y) flips when node (x, y) is done with parity 1 and parent EAST, or node
(x+1, y) is done with parity 1 and parent WEST. For c = 1 the second case is
read from the peel word on east_in. N(x, y) flips when node (x, y) has parity 1
and parent NORTH (the boundary at y = 15 included), or node (x, y+1) has parity
1 and parent SOUTH.

If slot o' of age count-2 exists, its stored T flip becomes the flip of T
between o' and o (node o' with parity 1 and parent OLDER, or node o with parity
1 and parent NEWER), and its defect bits are XORed with that flip. Slot o is
then cleared and count falls by one.

Each COMMIT adds to the PARITY_FAULTS counter the number of tiles (0 to 8)
whose fault flag is set. A tile with several faulty roots counts once. The
corrections of a faulty round are sent as peeled.

LOAD
----

LOAD writes the staging register into slot n = (newest + 1) mod D (defect, E,
N and T, with the stored T flip cleared), then sets newest to n and raises
count by one. It is issued only while count < D.

The staging register holds 128 bits, loaded from round_data whenever
round_load is 1. Its layout is also that of an SRAM word and of one half of an
input beat: bit f x 32 + c x 16 + y, with field f = 0 for the defect bit, 1 for
E, 2 for N and 3 for T.

Why the forest is a shortest-path tree
======================================

Inside a cluster the smallest label wins. That is the boundary's 0 if the
cluster touches an enabled boundary edge, and otherwise the ID of its
newest-round node with the lowest (y, x). We call that node, or the boundary,
the leader. A root therefore lies in the oldest round only for a cluster that
lies wholly in it.

Give in-tile edges weight 1 and cross-tile edges weight 2, and
let d(v) be the weighted distance from the leader to node v (the boundary
starts at distance 0 and its edges have weight 1). The leader's label reaches
v in cycle d(v) after the start and no earlier, because it only moves one
edge at a time at those speeds. It arrives in that cycle from all neighbours u
with d(u) + w(u, v) = d(v) at once. Since the label is the cluster's minimum,
v does not change again, so its parent is the first such neighbour in
the tie order. The labels a node held before were larger, and the parents they
set are overwritten.

The forest is therefore a deterministic function of the window's edges. A
weighted breadth-first search from the leader with weights 1 and 2 and the
same tie order reproduces it, and the testbench's reference model does exactly
that, then compares all correction bits. GROW needs about the longest
weighted path of the largest cluster in cycles, and PEEL about as long again
on the way back.

Step sequence
=============

The sequencer (swd_sequencer) drives all tiles with one command at a time on
seq_cmd.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Action
     - Condition and effect
   * - prefetch
     - When nothing is staged and a round is pending, read all eight SRAMs at
       rptr. One cycle later round_load is asserted to all tiles, rptr
       advances and the round is staged.
   * - LOAD
     - When a round is staged, count < D and no step is running. count rises.
   * - GROW
     - Starts a step when count = D and a round is staged, or when a flush
       drain is active and count > 0. The active configuration is taken from
       the holding register in the same cycle.
   * - PEEL
     - Issued in the first cycle in which all eight settled flags are set.
   * - COMMIT
     - The commit register takes, in one cycle, the AND of the eight
       registered peeled flags, the pointer compare (count = D and a round
       staged, or a flush drain) and the packer's buffer-free signal. count
       falls and the fault flags are counted.

A flag reaches the sequencer through the sequencer's command flop, the tile's
command register, the node update, the flag register and the tile output. The
sequencer ignores the flags for a fixed number of cycles after each command to
cover this (see the sequencer), and each tile drives seq_settled only in GROW
and seq_peeled and seq_fault only in PEEL, so a flag of the previous phase cannot
be taken. The packer captures the 768 correction bits a fixed number of
cycles after COMMIT (see the sequencer).

seq_en opens each tile's root clock gate. It is a flop output, 1 while any
command, phase or staging load is in flight for the tiles and 0 when the
window is idle. It resets to 1 and stays 1 for at least 4 cycles after the core
reset ends, so that each tile takes its registered reset even when it was
gated.

Configuration written on the bus is captured in a holding register in the core
at once and acknowledged, and copied into the active configuration at the next
GROW. A step in progress therefore finishes with the setting it started with.
After a core reset cl_ready stays low until the first configuration has been
captured.

A flush has a separate request and acknowledge. When the request arrives the core
records the write pointer, which counts the rounds accepted completely. It
keeps committing normally until all rounds before that pointer are in the
window, then drains the window by committing with no staged round until count
is 0, and then acknowledges. The prefetch reads no round at or past the
recorded pointer until the flush is acknowledged, so rounds completed after
the request wait in the buffer and are processed normally after the drain.

Rated workload
==============

The unit is rated at one round per 64 core cycles (75.3 ns). The mean number
of cycles between retired rounds in steady state must not exceed 64 on the
workload below.

The workload draws independent errors on every edge with probability 1%. The
grown edges are the errors plus each edge at a defect, taken with probability
1/2. About 5% of vertices then carry a defect.

A step costs about twice the longest weighted path of its largest cluster
(GROW and PEEL) plus about 14 cycles of control. On this workload the longest
path averages about 9 cycles and reaches about 29, so a step averages about 32
cycles and passes 64 only rarely. The 256-round buffer absorbs the slow steps,
and cl_ready falls when it is full. Full load is this workload at the rated
rate, quarter load is one round per 256 cycles and idle is no arrivals with
the window settled.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Unit
     - Level
     - Contents
   * - swd_node
     - tile
     - label, parent, defect, E, N and T bits, stored T flip, done and parity,
       and a minimum tree over up to seven inputs
   * - swd_tile_ctrl
     - tile
     - phase decode, settled and peeled detection, the 128-bit staging
       register, the 96-bit correction register and the root clock gate
   * - swd_tile
     - tile
     - node array and lane input registers. This is the hardened block, placed
       eight times.
   * - swd_arrival
     - top
     - input link, beat register, write steering, the eight SRAM wrappers,
       256-entry pointers and read and write arbitration
   * - swd_sequencer
     - top
     - phase state machine, commit register, window count, tile enables and
       the prefetch into the staging registers
   * - swd_packer
     - top
     - two 768-bit round buffers, the six output beats and the pf\_ handshake
   * - swd_regs
     - top
     - AHB-Lite slave on fabric_clk with configuration and counters, and the
       crossings to the core
   * - swd_mbist
     - top
     - March C- on the eight macros in parallel, on core_clk
   * - swd_tap
     - top
     - IEEE 1149.1 test access controller on test_clk with BYPASS, IDCODE and
       the MBIST control and status registers
   * - wrappers
     - both
     - sram_256x128 (fakeram_256x128), clock_gate, clock_mux, sync_2ff and
       reset_sync

The tile instances are u_tile_0 to u_tile_7, all in R0. Every register group
at the top (beat register, packer buffers and output register, counters and
their snapshot, configuration registers) is clock gated on its load enable, so
an idle top clocks only the sequencer's state.

Tile outputs are driven by flops, and tile inputs are registered before
logic except seq_en (straight to the root clock gate), round_load (the
staging load enable, timed from a sequencer flop to the SRAM read data) and the
scan and test inputs. The tile has no asynchronous reset.

Floorplan
=========

The tile is tall and narrow so that its east and west edges hold the lanes and
eight tiles fit a 1.6 : 1 top. Node (c, y, slot) is placed in column c at
height y x D + slot, and each lane pin sits at the same height on both edges,
so a lane crosses the channel straight. Lane pins use M4 and M6, with the M6
straps laid between the pin rows. The top-facing ports are on the tile's south
edge, with clk, rst_n and seq\_ at its centre.

The top is laid out from the data flow, from north to south:

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Band
     - Height
     - Contents
   * - margin
     - 10 um
     -
   * - tile row
     - 180 um
     - tiles 0 to 7 from west to east
   * - channel
     - 12 um
     - the sequencer at the centre, under tiles 3 and 4
   * - SRAM band
     - 84 um
     - SRAM j at the east side of tile j's slice, R0, its pins facing west to
       the slice's logic
   * - south band
     - about 60 um
     - input registers and write steering and MBIST at the centre, the
       packer's output registers under each tile, swd_regs, swd_tap and the
       scan logic at the west end

Placed on that outline, tile j's lower-left corner is at (20 + 66j, 159) um and
SRAM j's at (59.28 + 66j, 63) um, both rounded to the site grid.

cl\_ and core\_ pins take the centre of the south edge, and pf_data[16j+15:16j]
lies under tile j with pf_valid, pf_first and pf_ready spread beside it. In
each bus the bit index rises from west to east. The ahb\_, fabric\_, test\_ and
scan\_ pins are on the west edge.

Tiles route M1 to M6 with supply pins on M6, and the top routes M1 to M7. M1
and M2 carry the rails and M5 and M6 the straps in the tile. The top adds M7,
M8 and M9 straps, fed from a 50 um bump array of alternating VDD and VSS over
the whole unit, each bump a source point on M9. The top joins the tiles' M6
and the SRAMs' M4 through macro grids.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Clock
     - Period
     - Domain
   * - core_clk
     - 1.176 ns
     - window, buffer, sequencer, packer, MBIST
   * - fabric_clk
     - 2.0 ns, asynchronous to core_clk
     - AHB-Lite slave
   * - test_clk
     - 10 ns
     - test access controller, and the shift clock of every flop

There are two modes. In func, test_mode = 0 and scan_en = 0. In shift,
test_mode = 1 and scan_en = 1, and the root clock_mux of core_clk and of
fabric_clk passes test_clk, so all flops shift on test_clk. Setup is checked
at the slow corner (SS, 0.63 V, 100 C) and hold at the slow and fast corners,
with 35 ps setup and 8 ps hold uncertainty and 5% OCV in both modes. The cl\_
and pf\_ ports have 470 ps input and output delay on core_clk and the ahb\_
ports 1,000 ps on fabric_clk.

core_clk enters at the centre of the south edge, passes its clock_mux and
feeds the top's tree, which reaches each tile's clk pin at the centre of its
south edge. Each tile's root clock gate sits beside that pin. The SRAM clocks
are taken early from the tree to absorb the SRAM hold time on the write path.

Each domain has a separate active-low reset port (core_rst_n, fabric_rst_n,
test_rst_n), asserted asynchronously and released through a reset_sync on the
second clock edge. The domain's flops use the synchronised reset as a
synchronous reset, because no ASAP7 scan flop has an asynchronous one. Tiles
register rst_n before use. The test access controller and the MBIST control
flops are the exception and clear asynchronously on test_rst_n, as IEEE 1149.1
asks of TRST.

The clock domains meet only at these crossings:

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Signal
     - Direction
     - Method
   * - configuration
     - fabric to core
     - request and acknowledge, data held from request to acknowledge
   * - flush request and done
     - fabric to core and back
     - four-phase request and acknowledge on levels
   * - counter snapshot
     - core to fabric
     - request and acknowledge, data held
   * - core reset flag, core ready, MBIST active
     - core to fabric
     - sync_2ff on levels
   * - MBIST run
     - test to core
     - sync_2ff on a static level
   * - MBIST done and fail
     - core to test
     - sync_2ff on levels. done rises at least 4 cycles after the last change
       of fail, so fail has settled when done is seen.

Test
====

The unit has full scan with muxed scan flops (the kit's SDFH cells, whose only
output is QN), swapped in after the floorplan and stitched in placement order.
Each tile has four chains. At the top, chain k (0 to 3) runs through chain k
of tiles 0 to 7 in order, and chains 4 and 5 hold the top's own flops.
A lockup latch is placed wherever a chain changes clock tree. The reset
synchronisers, the test access controller and the MBIST control flops stay off
the chains, because their flops clear asynchronously.

At D = 4 a tile holds about 4,400 flops, so chains 0 to 3 are each about 8,800
flops long and set the shift time (about 88 us a pattern at 100 MHz). The exact
lengths are set at first synthesis.

Every clock gate's test enable is scan_en. The tile's root gate is also held
open by test_mode, so its test enable is scan_en OR test_mode.

The buffer SRAMs are tested by MBIST (March C- on all eight macros in
parallel), started and read through the test access controller. The sequence
and its effect on traffic are given in the Sicily-SWD interface document.

Sizes and margins
=================

Tile outline and window depth
-----------------------------

At D = 4 a floor count gives 21 flops a node (label 11, parent 3, done,
parity, defect, E, N, T and the stored T flip), 2,688 node flops, 1,472 lane
input flops (64 lanes of 11 bits from the east and 64 of 12 from the west),
128 staging and 96 correction flops, about 4,400 in all. With the
eleven-bit compare-selects that is about 25,000 cells and 4,000 um2, and a
realistic count is nearer 40,000 cells and 5,500 um2.

The tile starts at 56% utilization. The first cut is 56 x 180 um, and 56% of
its 10,080 um2 holds 5,650 um2 of cells. The outline is recomputed from the
first synthesis as cell area / 0.56, keeping the 56 um width while the height
stays within 180 um, and frozen at RTL freeze. A larger tile is widened
instead, and the top outline follows from the same margins.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - tile cells at D = 4
     - (set at first synthesis)
   * - tile cell area at D = 4
     - (set at first synthesis)
   * - top logic cells
     - (set at first synthesis)
   * - WINDOW_DEPTH
     - (set at first synthesis)
   * - final tile outline
     - (set at first synthesis)

The estimates are 21,000 cells a tile and 15,000 for the top's own logic, so
8 x 21,000 + 15,000 = 183,000 cells. Nodes and lanes both grow linearly with D,
so the count at D = 4 scales by D / 4. D is set within 3 to 6 to come nearest
to the estimates. For example, 40,000 cells at D = 4 gives about 30,000 at
D = 3, and D = 3 is taken. If the count is still off, the planned size is
corrected to the measured one, and nothing is padded or cut to reach it.

Top outline
-----------

The width is set by the tile row:

    20 + 8 x 56 + 7 x 10 + 20 = 558 um

with 20 um margins and eight tiles at a 66 um pitch, leaving 10 um channels
(the limit is 12 um). At 1.6 : 1 with the long edge south the height is
558 / 1.6 = 349 um, which the bands take as 10 + 180 + 12 + 84 + 63.
The cells of the tiles (8 x 5,650 um2), the SRAMs (8 x 1,404 um2) and the
top's logic fill about 30% of the 195,000 um2, so the outline is set by the
tile row and the aspect ratio, not by the top's logic.

Pins
----

The south edge holds 392 pins: 259 cl\_ pins and the two core\_ pins at the
centre and 131 pf\_ pins, of which 16 data pins sit under each tile. The west
edge holds 114 pins.

Each tile edge carries 23 pins per lane (12 + 11), so 368 x D pins a side, or
1,472 at D = 4. On 180 um that is one pin every 0.12 um. Split evenly between
M4 (0.048 um pitch) and M6 (0.064 um pitch), that puts about 20% of the M4 tracks
and 26% of the M6 tracks of an edge into lane pins before the straps.

Timing budgets
--------------

The core_clk period is 1,176 ps, of which 35 ps is uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Path
     - Route
     - Budget
   * - commit
     - tile settled or peeled flag flop, about 230 um from tile 0 or 7 to the
       sequencer at the centre, AND of eight, pointer compare, commit flop
     - one cycle, about 450 ps used
   * - lane
     - node flop, tile edge, 10 um channel, lane input flop
     - one cycle each way, with 10 ps of hold margin at each tile port
   * - seq_en
     - sequencer flop to the tile's root clock gate, which is clocked early
       by the tile's insertion delay. No logic follows the flop.
     - the period less that insertion, about 900 ps
   * - round data
     - SRAM clock to output (218 ps, 240 ps with a 10% derate), about 90 um,
       staging register
     - one cycle
   * - write data
     - beat register at the centre, up to about 330 um to SRAM 7's far pins,
       50 ps setup and hold at the SRAM
     - one cycle, about 500 ps spare

The lane hold margin is kept because flat timing on this kit was seen 4 to 6
ps worse than the block timed alone. The write path runs about 240 um east and
up to about 90 um north to SRAM 7's upper data pins. The nearest SRAMs (3 and
4) sit almost under the register, so their hold is met by taking the SRAM
clocks early, which the setup side pays for.

Figures that rest on the SRAM model are estimates, because the model has a
typical corner only. We take its delays 10% slower at the slow corner.

IR drop
-------

The limit is 3% of the 0.7 V nominal per rail at 1.25 times full-load power.
Static drop scales with current, so we check it at the workload's power
instead:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Share
     - Percent
     - Drop
     - Load
   * - whole unit
     - 3.0%
     - 21.0 mV
     - 1.25 x full
   * - whole unit
     - 2.4%
     - 16.8 mV
     - 1 x full
   * - tile
     - 0.8%
     - 5.6 mV
     - 1 x full
   * - top
     - 1.6%
     - 11.2 mV
     - 1 x full

The tile and top drops add, since the tile's grid hangs from the top's. Each
SRAM is modelled at 1.5 mW times its accesses per cycle in the workload run. At
the rated rate a macro sees one write and one read a round, 1/32 of the
cycles, or about 0.05 mW.

Power
-----

Idle standard-cell power must be at most 15% of full-load standard-cell power,
and quarter load at most 40% of full load. The tiles' root clock gates close
whenever the window is idle, all register groups at the top are clock gated,
and no SRAM is enabled in a cycle with neither a read nor a write. With the
tile gates alone, the top's ungated flops would put idle near 20%.
