========================
Sicily-SWD specification
========================

Sicily-SWD is the streaming sliding-window peeling unit of a surface-code
decoder. The decoder chip carries 16 of them, one per logical-qubit patch.
The unit takes the grown clusters of each syndrome round from the
cluster-growth block, keeps the last D rounds in a window of flip-flops, builds
a spanning forest over the grown edges, peels it into edge flips and sends the
corrections of the oldest round to the Pauli-frame block. It is built in ASAP7
for 850 MHz with a window of D = 3 rounds, and holds about 262,000 cells at
synthesis and eight 256 x 128 SRAMs.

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
window depth D is WINDOW_DEPTH in swd_pkg, which is 3. swd_tile takes it as the
default of its parameter, swd_top instantiates the tiles with no override, and
every module accepts 3 to 6. Slot s of node (c, y) uses lane y x D + s on the
tile edge next to column c.

The slots form a ring. Each tile keeps a pointer ``newest`` (a slot index) and
``count`` (valid rounds, 0 to D). The age of slot s is (newest - s) mod D, and
slot s is valid when its age is less than count. After a reset newest = D - 1
and count = 0, so the first round is loaded into slot 0. Age 0 is the newest valid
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

The table below follows one tile at D = 3 through a COMMIT and a LOAD. Before
the step newest = 1 and count = 3, so slot 2 holds the oldest round. COMMIT
clears slot 2 and LOAD writes the staged round into slot (newest + 1) mod D,
which is slot 2 again.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - State
     - newest
     - count
     - Ages of slots 0, 1, 2
   * - before COMMIT
     - 1
     - 3
     - 1, 0, 2
   * - after COMMIT
     - 1
     - 2
     - 1, 0, invalid
   * - after LOAD
     - 2
     - 3
     - 2, 1, 0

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
     - The T bit of the node of age a-1 is set and a > 0. For an invalid
       node (a = count) that is the oldest round's T bit, which is always 0
       (below), so an invalid node has no NEWER neighbour.

Code 7 is unused. When several neighbours deliver the same smallest label, the
first in the order WEST, EAST, SOUTH, NORTH, OLDER, NEWER wins.

The oldest round's T bits are always 0 in the window. A round loaded into an
empty window takes none of its T bits, and COMMIT clears the T bits of the
round that becomes the oldest. No T edge therefore leads out of the oldest
round, and an invalid node of age count has no NEWER neighbour. An invalid node
takes no label in GROW. It keeps its own ID, has no children and becomes done
with parity 0, so it flips no edge and reports no fault.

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

The tile's settled flag is set when no node of the tile lowered its label at
the last two clock edges. The second edge stands in for the lane input
registers, which copy a neighbour's label one edge later, so one cycle in
which all eight tiles are settled is a fixed point of the whole window. The
nodes' lowered signals are gathered in registers of eight nodes each before
the flag register, which keeps the wide OR off the end of the node's minimum
tree and costs one cycle. The flag is also held low for the first cycles of
the phase. The resulting latency is given under Step sequence.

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
peel word is unknown. The check looks at bits [10:6] only, so a lane holding
the no-edge code also counts as known, and with parent field 7 it is never a
child. Tile 7's east_in is tied to the no-edge code, so a disabled east
boundary never holds up PEEL. An enabled east boundary reaches tile 7's nodes
through the same lane input registers, which still hold label 0 in the first
PEEL cycle, so it is unknown in that cycle.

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
     - When nothing is staged, a round is pending and MBIST is not active,
       the read is decided in cycle t - 1 and all eight SRAMs are read at rptr
       in cycle t, in which cl_ready is low. round_load is asserted to all
       tiles in t + 1, rptr advances, and the round counts as staged from
       t + 2.
   * - LOAD
     - When a round is staged, count < D and no step is running. count rises.
   * - GROW
     - Starts a step when count = D and a round is staged, or when a flush
       drain is active and count > 0, and MBIST is not active. The active
       configuration is taken from the holding register in the same cycle.
       For the prefetch and GROW, MBIST counts as active also in the first
       cycle after it stops being active.
   * - PEEL
     - Issued one cycle after the first cycle of the GROW phase in which the
       flags are used and all eight settled flags are set.
   * - COMMIT
     - Issued one cycle after the first cycle of the PEEL phase in which the
       flags are used and all eight peeled flags are set, provided the window
       is full with a round staged (or a flush drain) and a packer buffer is
       free. count falls and the fault flags are counted.

Commands and flags are registered at both ends, which fixes the latencies
below. C is the cycle in which a command is on seq_cmd.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Event
   * - C
     - command on seq_cmd, straight from a sequencer flop
   * - C + 1
     - the command is in the tiles' command registers and the phase starts
   * - C + 2
     - a tile can show the new phase's seq_peeled and seq_fault
   * - C + 4
     - the sequencer uses the tile flags for the first time
   * - C + 5
     - seq_settled can be high, one cycle later because of its extra
       register stage

The sequencer therefore ignores the tile flags in the command cycle and the
three cycles after it. Each tile also drives seq_settled only in GROW and
seq_peeled and seq_fault only in PEEL, so a flag of the previous phase is never
taken. GROW takes at least 6 cycles (PEEL in C + 6 at the earliest) and PEEL at
least 5.

The commit register is the flop that issues COMMIT (seq_cmd[2]). The AND of
the eight peeled flags feeds it directly. The other terms (window full with a
round staged or a flush drain, and a free packer buffer) are registered a
cycle earlier, which keeps the long wires from the tiles off a deeper path.
None of them can fall during PEEL except through a commit.

With COMMIT in cycle K, a packer buffer is reserved at the end of K, the tiles
load corr_data at the end of K + 1, and the packer captures it at the end of
K + 3, one cycle later than needed for margin. The staged round is loaded with
LOAD in K + 2, and the next round is read in K + 3. A packer buffer is free
again from the cycle after its round's beat 4 is taken. The next GROW comes in K + 6 at the earliest, because the round
behind it must be prefetched first. A step therefore costs at least 17 cycles
of control: 6 in GROW, 5 in PEEL and 6 from COMMIT to the next GROW.

Two assertions in the sequencer check the step in every simulation. COMMIT
must follow a cycle in which all eight peeled flags of the current PEEL phase
were set outside the blanking cycles, and PEEL a cycle in which all eight
settled flags of the current GROW phase were.

seq_en opens every tile's root clock gate and comes from one flop shared by
the eight tiles. It resets to 1 and stays 1 for 5 cycles after the core reset
is released, so that every tile takes its registered reset even when it was
gated. After that it is 1 in every GROW and PEEL cycle, in every command and
round_load cycle and for 5 cycles after the last of these, and 0 otherwise.
The trailing cycles give the tiles the edges they need to take the NOP that
follows a command.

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
When a LOAD brings in the last round before the recorded pointer, the drain's
first GROW comes two cycles after it. The acknowledge rises as soon as count is
0 with no step running. With the drain's last COMMIT in K, the acknowledge
rises in K + 2 and the prefetch can read again from K + 3. It does not wait
for the packer, which may still hold the last two rounds.

When an MBIST run that went past the first cycle of its grant ends, the read
pointer moves up to the write pointer, which drops the pending rounds and a
partial round, and a recorded flush target moves with it. A run that MBIST
sees end no later than that cycle leaves the buffer as it is.

Rated workload
==============

The unit is rated at one round per 64 core cycles (75.3 ns). The mean number
of cycles between retired rounds in steady state must not exceed 64 on the
workload below. The bench measures it with rounds offered as fast as cl_ready
takes them, so that the buffer fills and the unit sets the pace: the workload
run follows its paced part with a 300-round stream and takes the mean from
the 40th retired round of that stream to the last one retired before the
closing flush (FIGURE round_cycles, with two decimals). A mean above 64 fails
the run. The rated workload sustains 32.66 cycles a round.

The workload draws independent errors on every edge with probability 1%. The
T edges stand for measurement errors, so this is the phenomenological noise
model with equal data and measurement error rates. The grown edges are the
errors plus each edge at a defect, taken with probability 1/2. About 5% of
vertices then carry a defect.

A step costs about twice the longest weighted path of its largest cluster
(GROW and PEEL) plus the 17 cycles of control. On this workload the longest
path averages about 9 cycles and reaches about 29, so a step averages about 35
cycles and passes 64 only rarely. In the power check's workload run the tiles
are clocked in 58% of the cycles. The 256-round buffer absorbs the slow steps,
and cl_ready falls when it is full.

Full load
---------

Full load is sustained arrival at one round per 64 cycles at 3.69% errors per
edge (36,875 errors per million edges), close to the highest error rate that
the unit keeps up with. About 18% of vertices then carry a defect, and in the power
check's full_load run the tiles are clocked in 98% of the cycles. Above that
rate, steps take longer on average than rounds take to arrive. The backlog in
the buffer then grows until it is full, and from then on cl_ready throttles the
source, so arrival is no longer sustained.

The full_load run takes its figure (FIGURE full_load_round_cycles) as the
workload run does, over a 500-round stream at 3.6875% that follows the paced
part. Sustained rates measured with the bench on the RTL:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Errors per edge
     - Stream offered
     - Cycles a round sustained
   * - 1% (rated workload)
     - 300 rounds
     - 32.66
   * - 1%
     - 2,400 rounds
     - 33.11
   * - 3.6875% (full load)
     - 500 rounds
     - 60.46
   * - 3.6875%
     - 800 rounds
     - 61.81
   * - 3.6875%
     - 2,400 rounds
     - 62.08
   * - 4%
     - 500 rounds
     - 66.80
   * - 4.5%
     - 500 rounds
     - 72.50

Slow steps come in runs, so short streams read lower than long ones, and
100-round windows at full load range from 58.5 to 66.3 cycles. The margin at
full load is therefore about 2 cycles, not the 3.5 that the 500-round figure
shows. At 4% the unit falls behind, and the run fails its limit of 64. The
limit lies between 3.69% and 4%.

The threshold of the surface code under phenomenological noise is about 3% per
edge. Above it, a larger code makes logical errors more likely rather than
less, so a decoder has no useful work there. The unit keeps up with every
error rate below the threshold, with some margin, and full load is therefore
the most that useful operation can ask of it.

Other loads
-----------

The rated workload is the 1% workload above at one round per 64 cycles. Quarter
load is one round per 256 cycles at the full-load error rate, so that its ratio
to full load compares the same rounds. Idle is no arrivals with the window
settled. In their paced parts the workload and full_load runs retire one
round per 64 cycles, the arrival rate, and the quarter-load run one per 256.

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
     - AHB-Lite slave on fabric_clk with the configuration, and the crossings
       to the core. Its core half (swd_regs_core) holds the counters, the
       snapshot and the configuration holding register.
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

The tile is tall and narrow, so that its east and west edges hold the lanes and
eight tiles fit a 1.6 : 1 top. The pins of lane l = y x D + slot are centred
at height (l + 0.5) x H / (16 D) on both edges, where H is the tile height, so
each lane owns a band of 3.122 um at D = 3. The 12 eastward bits (east_out and
west_in) are on M4 two tracks apart, and the 11 westward bits (east_in and
west_out) on M6 two tracks apart. Pins that face each other across a channel
sit at the same height on the same layer, so a lane crosses the channel
straight and needs no buffer.

The ports to the top are on the tile's south edge, from west to east:

* scan_in[0..3], scan_en, test_mode, cfg_tile_id[0..2], cfg_boundary_east,
  cfg_boundary_north and corr_data[0..95],
* at the centre, seq_cmd[0..2], seq_en, clk, rst_n, seq_settled, seq_peeled
  and seq_fault, all on M5,
* round_load, round_data[0..127] and scan_out[0..3].

The other south pins alternate between M5 and M3. scan_out sits at the east
corner, so a chain steps straight on into the next tile. The root clock gate is
fixed beside the clk pin, so its clock arrives early and seq_en has no wire
across the tile.

In the tile, M1 and M2 carry the rails. M5 straps come in VDD and VSS pairs
every 5.376 um, kept 2 um clear of the east and west edges where the lane pins
turn in. An M6 strap runs along every inner lane-band edge, VDD and VSS in
turn, between the pin groups of neighbouring lanes. The supply pins are on M6,
and tile signals use M2 to M6.

The top is laid out from the data flow, from north to south:

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Band
     - Height
     - Contents
   * - margin
     - 10 um
     -
   * - tile row
     - 149.85 um
     - tile j in R0 at (20.160 + 59.904 j, 158.208) um, from west to east
   * - channel
     - 12 um
     - the sequencer, under tiles 3 and 4
   * - SRAM band
     - 84 um
     - SRAM j in R0 at (52.416 + 59.904 j, 62.208) um, at the east side of
       tile j's slice, its pins on its west edge facing the slice's logic
   * - south band
     - 62.2 um
     - the rest of the top's logic, with the packer's output registers under
       each tile and the fabric half of swd_regs and swd_tap at the west end

Cell rows end 2 um below the tile row, so the channels between tiles and the
north margin hold no top cells. The sequencer is fenced to its channel, midway
between the eight tiles' flags. Each tile's 16 packer output registers are
fenced to a 10 x 8 um box above their pf_data pins, and the fabric half of
swd_regs and swd_tap to the south band under tile 0. The rest is placed
freely, and the top's standard cells fill about 3% of the rows.

The south edge holds 392 pins on M5 at a 0.192 um pitch, from west to east:

* pf_data[16j+15:16j] under tile j for tiles 0 to 3, bit 16j westmost,
* cl_valid, cl_first, cl_ready and cl_data[0..127], the half-beat for SRAMs
  0, 2, 4 and 6,
* core_rst_n and core_clk at the centre,
* cl_data[128..255], pf_valid, pf_first and pf_ready,
* pf_data of tiles 4 to 7.

The cluster-growth and Pauli-frame blocks abut this edge in the same order.
The west edge holds 114 pins on M4 at a 0.384 um pitch from y = 4 um
northward: scan_en, scan_in[0..5], scan_out[0..5], the test\_ pins,
fabric_clk, fabric_rst_n, the ahb\_ inputs, ahb_hreadyout, ahb_hresp and
ahb_hrdata[0..31].

The top's grid has M1 and M2 rails, M7 straps 0.544 um wide at a 10.8 um
pitch, and M8 and M9 straps 1.6 um wide at a 12.5 um pitch, in VDD and VSS
pairs about each bump row and column. A 10 x 7 array of 16 um bumps at a 50 um
pitch covers the unit, VDD and VSS alternating along both axes, and each bump
feeds the M9 straps under its pad. The M7 straps cross the tiles' M6 supply
pins, and M5 and M6 straps over each SRAM lift its M4 supply bars to M7. Top
signals use M2 to M7.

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
fabric_clk passes test_clk, so all flops shift on test_clk. Each root
clock_mux is built from kit cells (an inverter and an AO22), so a constant
test_mode leaves exactly one clock through it and case analysis alone selects
the clock of each mode. Capture (test_mode = 1, scan_en = 0) is no sign-off
mode, but the flat timing of the unit times it as well, because the
functional crossings become paths on one clock there.

Setup is checked at the slow corner (SS, 0.63 V, 100 C) and hold at the slow
and fast corners, with 35 ps setup and 8 ps hold uncertainty and 5% OCV in
both modes. At both levels every input is driven by a BUFx4_ASAP7_75t_R and
every output sees 5 fF. The cl\_ and pf\_ ports have 470 ps input and output
delay on core_clk, the ahb\_ ports 1,000 ps on fabric_clk, and the test access
port and, in shift, the scan ports 2 ns on test_clk.

core_clk enters at the centre of the south edge, passes its clock_mux and
feeds the top's tree, which reaches each tile's clk pin at the centre of its
south edge. Each tile's root clock gate sits beside that pin. The SRAM clocks
are taken early from the tree to absorb the SRAM hold time on the write path.

Each domain has a separate active-low reset port (core_rst_n, fabric_rst_n,
test_rst_n), asserted asynchronously. core_rst_n and fabric_rst_n are released
through a reset_sync on the second clock edge, and the domain's flops use the
synchronised reset as a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. The exceptions are the fabric side's request flops of the
four handshakes below, which a fabric reset alone leaves to finish their
handshake and which only a fabric reset with the core reset flag set clears.
Tiles register rst_n before use. test_rst_n goes straight to
the asynchronous clears of the test access controller, which also holds the
MBIST run bit. It has no synchroniser, because IEEE 1149.1's TRST is
asynchronous and a synchroniser would make the controller ignore the first
test_clk edges after the release.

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
   * - clear of the maxima, request and acknowledge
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
     - sync_2ff on levels. done rises 4 core cycles after the last compare,
       so fail has settled when done is seen.

Test
====

The unit has full scan with muxed scan flops (the kit's SDFH cells, whose only
output is QN), swapped in after the floorplan and stitched in placement order.
Each tile has four chains of 849, 849, 849 and 850 flops. The unit has six
chains of about the same length. The 32 tile chains are dealt out in tile
order, five to each of chains 0 to 3 and six to chains 4 and 5, and the top's
own 2,541 flops fill chains 0 to 3 up to the mean. Chain 0 starts with the 55
fabric_clk flops, and the core_clk flops are split among chains 0 to 3 in
stripes from west to east.

.. list-table::
   :header-rows: 1
   :widths: 10 60 15 15

   * - Chain
     - Route
     - Flops
     - Lockup latches
   * - 0
     - 55 fabric_clk flops, 581 core_clk flops, tile 0 chains 0 to 3, tile 1
       chain 0
     - 4,882
     - 3
   * - 1
     - 635 core_clk flops, tile 1 chains 1 to 3, tile 2 chains 0 and 1
     - 4,881
     - 2
   * - 2
     - 636 core_clk flops, tile 2 chains 2 and 3, tile 3 chains 0 to 2
     - 4,882
     - 2
   * - 3
     - 634 core_clk flops, tile 3 chain 3, tile 4 chains 0 to 3
     - 4,881
     - 2
   * - 4
     - tile 5 chains 0 to 3, tile 6 chains 0 and 1
     - 5,095
     - 1
   * - 5
     - tile 6 chains 2 and 3, tile 7 chains 0 to 3
     - 5,096
     - 1

The longest chain is 2.9% over the mean of 4,953, so a pattern takes 5,096
shift cycles and one capture cycle, about 51 us at 100 MHz. The exact split of
the core_clk flops follows their placement, and the layout's chain report
gives it for each build. A tile has one clock tree, so consecutive chains of
one tile need no lockup latch. Each tile's root gate starts a tree of its own,
and the top's fabric_clk and core_clk flops hang on trees of their own, so a
lockup latch stands wherever a chain passes from one tree to the next. It is
open while the launching tree's clock is low. The test access controller and the
reset synchronisers stay off the chains, because their flops clear
asynchronously, and so does the first stage of every synchroniser.

Every clock gate's test enable is scan_en. The tile's root gate is also held
open by test_mode, so its test enable is scan_en OR test_mode.

The buffer SRAMs are tested by MBIST (March C- on all eight macros in
parallel), started and read through the test access controller. The sequence
and its effect on traffic are given in the Sicily-SWD interface document.

Sizes and margins
=================

Window depth and cell count
---------------------------

A floor count gives 21 flops a node (label 11, parent 3, done, parity, defect,
E, N, T and the stored T flip), 23 lane input flops a lane (11 from the east
and 12 from the west), and 128 staging and 96 correction flops. At D = 3 that
is 96 x 21 + 48 x 23 + 224 = 3,344 flops, and the tile control adds the rest
of the 3,397 below. Synthesis at the slow corner gave the following tile
sizes (run record "First synthesis", in runs/):

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - D
     - Cells
     - Flops
     - Cell area (um2)
   * - 3
     - 31,961
     - 3,397
     - 3,915.5
   * - 4
     - 41,501
     - 4,447
     - 5,173.6
   * - 5
     - 52,175
     - 5,497
     - 6,498.2
   * - 6
     - 62,510
     - 6,547
     - 7,808.8

The plan allowed 21,000 cells a tile and 15,000 for the top's own logic, so
8 x 21,000 + 15,000 = 183,000 cells. D = 3 comes nearest, so WINDOW_DEPTH is
3, and the tile is still 52% over its share. Every node needs its 21 flops and
the seven-input compare-select tree of its label update, and 21 to 24% of the
cells are inverters, because the kit's scan-capable flops have only a QN
output and nearly every flop needs one. The top's own logic came to 6,337
cells (2,599 flops), 58% under its share, and to about 6,500 after the
counters were rebuilt from 8-bit segments.

The planned size is therefore corrected to the measured one:

    8 x 31,961 + 6,500 = about 262,000 cells at synthesis

Nothing is padded or cut to meet the earlier figure.

Tile outline
------------

The tile is sized from its synthesised cell area at 56% utilization of the
core, with 1.08 um margins (20 sites and 4 rows). Its height follows from the
top's budget. Across, the top holds 40 um of margins, eight tiles and seven
10 um channels, about 8W + 110 um for a tile width W. Up, it holds the tile and
166 um of margin, channel, SRAM band and south band. At 1.6 : 1 the tile's
height must be H = 5W - 97.25 um, and a core of 3,915.5 / 0.56 = 6,992 um2
then fixes W.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - die
     - 49.464 x 149.850 um
   * - core
     - 47.304 x 147.690 um, 547 rows of 876 sites
   * - utilization as synthesised
     - 56.0% of the core
   * - utilization as placed, after scan swap and repair
     - 62.2%
   * - lane band
     - 3.122 um

Top outline
-----------

The tile pitch is the tile width plus 10 um, rounded up to the 0.576 um macro
grid, which gives 59.904 um and channels of 10.44 um (the limit is 12 um). With
the 20 um margins rounded to the same grid, the width is

    20.16 + 7 x 59.904 + 49.464 + 20.16 = 509.112 um

and the height, 509.112 / 1.6 rounded to whole rows, is 318.060 um
(1.6007 : 1). The bands take it as 10 + 149.85 + 12 + 84 + 62.2 um. The cells
of the tiles (8 x 3,915.5 um2), the SRAMs (8 x 1,404 um2) and the top's logic
fill about 27% of the 161,900 um2, so the outline is set by the tile row and
the aspect ratio, not by the top's logic.

Pins
----

Each tile edge carries 23 pins a lane (12 + 11), so 368 x D pins a side, or
1,104 at D = 3, one every 0.136 um of the 149.85 um edge. With the two-track
spacing a lane's pins span about 1.06 um of M4 and 1.28 um of M6 in the middle
of its 3.122 um band, which leaves room for the M6 strap on the band edge.
About 18% of an edge's M4 tracks and 23% of its M6 tracks hold lane pins.

Timing budgets
--------------

The core_clk period is 1,176 ps, of which 35 ps is uncertainty, so the two
sides of every tile port share 1,141 ps:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 48

   * - Tile ports
     - Outside
     - Inside
     - Outside covers
   * - east_in, west_in, east_out, west_out, scan_in, scan_out
     - 575 ps
     - 565 ps
     - the 10 um channel and the other tile's half of the cycle
   * - seq_cmd, seq_en, round_load, cfg\_ inputs, rst_n
     - 400 ps
     - 741 ps
     - a sequencer flop, about 230 um to tile 0 or 7, the top's buffer tree
       and skew between tiles
   * - round_data
     - 450 ps
     - 691 ps
     - SRAM clock to output (218 ps, 240 ps with a 10% derate), about 90 um
       up to the tile, the top's repair and the SRAM clock placement
   * - seq_settled, seq_peeled, seq_fault, corr_data
     - 800 ps
     - 341 ps
     - about 230 um to the sequencer or the packer, then the AND of eight and
       the commit flop's setup, about 320 ps of work

Every port also has a minimum delay of -10 ps, which keeps 10 ps of hold
margin for the hierarchy. Flat timing of the unit (run record, flat timing
trace) reads hold inside a tile as the tile alone does and keeps at least
46 ps at every tile port at FF. seq_en has no logic between port and gate, and the gate is
clocked about one insertion delay (about 280 ps) early. That leaves about
900 ps from the sequencer flop to the gate, of which the tile keeps about
900 - 35 - 400 = 465 ps.

The top's use of these budgets was measured on release 1.1's routed top after
the ECO, flat, at SS in func mode (flat timing check, budget report, in the
clean-checkout run of run record "Release 1.2 sign-off"). An input's figure is
its latest arrival at the first cells behind the tile port, and an output's is
the output delay that would leave the tile the required time that the top
gives it, both against the tile's own mean register clock arrival. The tile's
short wire between port and cell counts as outside, so the figures can only
overstate the use.

.. list-table:: Outside used at 850 MHz, release 1.1, in ps (over the budget in bold)
   :header-rows: 1
   :widths: 16 10 9 9 9 9 9 9 9 9 12

   * - Ports
     - Budget
     - Tile 0
     - Tile 1
     - Tile 2
     - Tile 3
     - Tile 4
     - Tile 5
     - Tile 6
     - Tile 7
     - Flat slack
   * - rst_n
     - 400
     - 317
     - **404**
     - 356
     - 368
     - **431**
     - **533**
     - **627**
     - **680**
     - 251
   * - seq_cmd
     - 400
     - **464**
     - **407**
     - 363
     - 358
     - **484**
     - **544**
     - **596**
     - **653**
     - 254
   * - seq_en
     - 400
     - 356
     - 296
     - 249
     - 180
     - 293
     - 337
     - **456**
     - **527**
     - 285
   * - cfg\_
     - 400
     - 358
     - 306
     - 199
     - 194
     - 244
     - 322
     - 375
     - **423**
     - 511
   * - round_load
     - 400
     - 311
     - 305
     - 239
     - 168
     - 231
     - 301
     - 361
     - 365
     - 249
   * - round_data
     - 450
     - 220
     - 251
     - 233
     - 238
     - 228
     - 231
     - 237
     - 222
     - 625
   * - seq_settled
     - 800
     - 505
     - 466
     - 394
     - 433
     - 481
     - 594
     - 669
     - 678
     - 237
   * - seq_peeled
     - 800
     - 428
     - 388
     - 307
     - 230
     - 317
     - 401
     - 395
     - 383
     - 502
   * - seq_fault
     - 800
     - 572
     - 504
     - 402
     - 396
     - 497
     - 612
     - 673
     - 782
     - 137
   * - corr_data
     - 800
     - 212
     - 212
     - 232
     - 337
     - 368
     - 475
     - 450
     - 224
     - 403

The flat slack is the worst setup slack of the unit through that group of
ports, over all eight tiles. The results stay inside their 800 ps, but the
sequencer inputs of the far tiles do not: the top uses up to 680 ps on
rst_n, 653 ps on seq_cmd and 527 ps on seq_en against 400 ps, because the
sequencer flops are clocked late on the top's tree and the wire to tiles 0
and 7 is buffered. This is a weakness of release 1.1. A tile rebuilt within
its budget could still pass alone and fail in the unit. The frozen layouts
are not changed for it, because the unit itself keeps at least 251 ps of
flat setup slack through every one of these ports (and 137 ps through
seq_fault). cfg\_tile_id and, except at tile 7, cfg\_boundary_east are tied
inside the tile and are not timed.

At the top, the write data runs from the beat register near the centre of the
south band to all eight SRAMs in one cycle, with 50 ps of setup and hold at the
SRAM. SRAM 7's far pins are about 220 um east and up to about 110 um north,
some 330 um of wire, which leaves about 500 ps spare by estimate. The nearest
SRAMs (3 and 4) sit almost under the register, so their hold is met by taking
the SRAM clocks early, which the setup side pays for.

Figures that rest on the SRAM model are estimates, because the model has a
typical corner only. We take its delays 10% slower at the slow corner.

IR drop
-------

The limit is 3% of the 0.7 V nominal per rail at 1.25 times full-load power.
Static drop scales with current, so the sign-off command checks each level at
full-load power against the shares below:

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

The tile and top drops add, since the tile's grid hangs from the top's. In
the sign-off run each SRAM is modelled at 1.5 mW times its accesses per cycle
in the full_load run. At one round per 64 cycles a macro sees one write and one
read a round, 1/32 of the cycles, or about 0.05 mW.

The project's own IR check runs the margin case itself, at 1.25 times
full-load power. The top's grid is fed from the bump array at the sign-off
configuration's feed points, with each tile's current at its supply pins and
each SRAM at 1.5 mW as if accessed every cycle. The tile's grid is fed where the
top's M7 straps land on the worst tile's M6 pins. The two drops are added per
rail, taking each level's worst point, although the two lie in different
places. In the release 1.0 sign-off run (tile route 2, top route 5, commit
0724e2f) it read:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Rail
     - Tile (7.1 mW)
     - Top (72.9 mW)
     - Sum, against 21.0 mV
   * - VDD
     - 3.31 mV
     - 10.31 mV
     - 13.62 mV
   * - VSS
     - 3.23 mV
     - 10.09 mV
     - 13.32 mV

The top's drop peaks at standard cells along the north edge of the SRAM band,
not at the tiles' pins. The SRAM figures rest on the typical-only model, so
these are estimates.

.. image:: images/ir_top.png
   :width: 60%

.. image:: images/ir_tile.png
   :width: 30%

Power
-----

Idle standard-cell power must be at most 15% of full-load standard-cell power,
with no SRAM enabled in an idle cycle, and quarter-load power at most 40% of
full-load power. Full load is the one defined under Rated workload, at 3.69%
errors per edge. The tiles' root clock gates close whenever the window is idle,
all register groups at the top are clock gated, and no SRAM is enabled in a
cycle with neither a read nor a write. With the tile gates alone, the top's
ungated flops would put idle near 20%.

The power check simulates the routed netlists of the tile and the top in the
bench's full_load, workload, quarter and idle runs. The timing tool prices an
8,192-cycle window of each at TT with the extracted wires, and every pin takes
its activity from the dump. The standard cells are counted by tile and for the
top's own logic. The SRAMs are counted by their enables instead of their own
power view, at 1.5 mW for a macro accessed every cycle times the accesses in
the window. At one round per 64 cycles a macro sees one write and one read a
round, 1/32 of the cycles, or about 0.05 mW. Because the SRAM model has a
typical corner only, every figure that includes the SRAMs or the top's logic
around them is an estimate.

The table below is written by the power check (``power_table.rst`` in its
output folder) in the release 1.0 sign-off run, on tile route 2 and top route 5
at commit 0724e2f. The unit takes 46.7 mW at full load, of which 46.3 mW is
standard cells. Idle standard-cell power is 2.3% of that, and quarter-load
power 28.3% of full-load power.

.. list-table:: Power at TT with extracted wires (mW)
   :header-rows: 1
   :widths: 26 22 9 9 9 9 7 9

   * - Load
     - Part
     - Internal
     - Switching
     - Leakage
     - Standard cells
     - SRAM
     - Total
   * - Full load, 3.6875% errors, one round per 64 cycles
     - one tile, worst (u_tile_5)
     - 4.185
     - 1.492
     - 0.013
     - 5.690
     -
     - 5.690
   * -
     - one tile, mean of eight
     - 4.174
     - 1.462
     - 0.013
     - 5.649
     -
     - 5.649
   * -
     - top's own logic †
     - 0.634
     - 0.516
     - 0.008
     - 1.158
     -
     - 1.158
   * -
     - unit †
     - 34.028
     - 12.210
     - 0.112
     - 46.350
     - 0.376
     - 46.726
   * - Rated workload, 1% errors, one round per 64 cycles
     - one tile, worst (u_tile_6)
     - 2.587
     - 0.972
     - 0.015
     - 3.573
     -
     - 3.573
   * -
     - one tile, mean of eight
     - 2.573
     - 0.940
     - 0.015
     - 3.529
     -
     - 3.529
   * -
     - top's own logic †
     - 0.600
     - 0.447
     - 0.008
     - 1.055
     -
     - 1.055
   * -
     - unit †
     - 21.186
     - 7.971
     - 0.127
     - 29.284
     - 0.375
     - 29.659
   * - Quarter load, 3.6875% errors, one round per 256 cycles
     - one tile, worst (u_tile_6)
     - 1.134
     - 0.391
     - 0.015
     - 1.539
     -
     - 1.539
   * -
     - one tile, mean of eight
     - 1.128
     - 0.380
     - 0.015
     - 1.523
     -
     - 1.523
   * -
     - top's own logic †
     - 0.536
     - 0.399
     - 0.008
     - 0.943
     -
     - 0.943
   * -
     - unit †
     - 9.563
     - 3.436
     - 0.127
     - 13.125
     - 0.094
     - 13.219
   * - Idle, no arrivals
     - one tile, worst (u_tile_5)
     - 0.005
     - 0.001
     - 0.019
     - 0.025
     -
     - 0.025
   * -
     - one tile, mean of eight
     - 0.005
     - 0.001
     - 0.019
     - 0.025
     -
     - 0.025
   * -
     - top's own logic †
     - 0.506
     - 0.361
     - 0.008
     - 0.875
     -
     - 0.875
   * -
     - unit †
     - 0.550
     - 0.369
     - 0.158
     - 1.076
     - 0.000
     - 1.076

† Rests on the SRAM's typical-only model or on the estimated 1.5 mW for a macro accessed every cycle, so an estimate. The SRAM column is that figure times the accesses in the window (2056 in 8192 cycles at full load). Standard-cell power is internal, switching and leakage power together.


1,000 MHz grade
===============

Release 1.2 is a second grade of release 1.1's function with core_clk at
1,000 MHz. It has release 1.0's tile and top outlines, the same pins in the
same order and the same M8 and M9 grid and bumps, so that either grade drops
into the same place in the chip. The RTL is release 1.1's, with its patch.
The testbench is release 1.1's with one change, a STATUS poll after both
resets (design review, row G6), and release 1.1 was signed off again with it.
Every other figure of this
specification holds at the new clock, and power and IR are taken at the
grade's own full load.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Clock
     - Period
     - Domain
   * - core_clk
     - 1.000 ns
     - window, buffer, sequencer, packer, MBIST
   * - fabric_clk
     - 2.0 ns, asynchronous to core_clk
     - AHB-Lite slave
   * - test_clk
     - 10 ns
     - test access controller, and the shift clock of every flop

Uncertainty (35 ps setup, 8 ps hold), 5% OCV, the corners and the modes are
those of the 850 MHz grade. The cl\_ and pf\_ ports keep 470 ps of input and
output delay, because the abutting blocks' budgets do not change, so the unit
keeps 1,000 - 35 - 470 = 495 ps behind each of these ports. The ahb\_ ports
keep 1,000 ps on fabric_clk. The reset inputs and every clock domain crossing
are bounded to one core period, 1,000 ps.

Tile port budgets
-----------------

The two sides of every tile port share 1,000 - 35 = 965 ps. The lanes are
split evenly again. The top's wires are those of the 850 MHz grade, and its
routed layout at 1,000 MHz uses more outside than the 850 MHz split gave the
sequencer inputs and the results, so those shares grow and the tile, which
has time to spare there, gives up the rest of the shorter cycle.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 48

   * - Tile ports
     - Outside
     - Inside
     - Outside covers
   * - east_in, west_in, east_out, west_out, scan_in, scan_out
     - 488 ps
     - 477 ps
     - the 10 um channel (10 ps) and the other tile's half of the cycle
   * - seq_cmd, seq_en, cfg\_ inputs, rst_n
     - 480 ps
     - 485 ps
     - a sequencer flop late on the top's tree (about 140 ps to its output)
       and about 230 um of buffered wire to tile 0 or 7 (about 330 ps); rst_n
       starts at the core reset synchroniser and takes as long
   * - round_load
     - 400 ps
     - 565 ps
     - a sequencer flop and a short path, against a buffer tree to 128
       staging enables inside
   * - round_data
     - 450 ps
     - 515 ps
     - SRAM clock to output with the 10% derate (240 ps), about 90 um up to
       the tile (70 ps), the top's repair and the SRAM clock placement (140 ps)
   * - seq_settled, seq_peeled, seq_fault, corr_data
     - 650 ps
     - 315 ps
     - about 240 ps of wire to the sequencer or the packer, 270 ps for the AND
       of eight, the pointer compare and the commit flop's setup, and about
       100 ps of clock skew between tile 7 and the sequencer

Every port keeps its minimum delay of -10 ps, the 10 ps of hold margin for the
hierarchy. The first split kept the 850 MHz grade's 400 ps for every
sequencer input and gave the results 620 ps. On the first layout of the grade
the top used up to 478 ps on rst_n, 474 ps on seq_cmd and 409 ps on seq_en,
and 624 ps on tile 7's seq_settled (design review, rows G1 and G2), so a tile
rebuilt within that split could pass alone and fail in the unit.

The same measurement on the grade's routed top (Grade layout 2, in the
clean-checkout run of run record "Release 1.2 sign-off") finds the new split
held everywhere but at one port:

.. list-table:: Outside used at 1,000 MHz, release 1.2, in ps (over the budget in bold)
   :header-rows: 1
   :widths: 16 10 9 9 9 9 9 9 9 9 12

   * - Ports
     - Budget
     - Tile 0
     - Tile 1
     - Tile 2
     - Tile 3
     - Tile 4
     - Tile 5
     - Tile 6
     - Tile 7
     - Flat slack
   * - rst_n
     - 480
     - 388
     - 322
     - 192
     - 210
     - 293
     - 353
     - 450
     - 453
     - 284
   * - seq_cmd
     - 480
     - 365
     - 311
     - 281
     - 279
     - 378
     - 421
     - 446
     - **483**
     - 228
   * - seq_en
     - 480
     - 278
     - 217
     - 182
     - 179
     - 244
     - 338
     - 364
     - 422
     - 205
   * - cfg\_
     - 480
     - 364
     - 304
     - 196
     - 181
     - 307
     - 374
     - 362
     - 421
     - 329
   * - round_load
     - 400
     - 286
     - 280
     - 212
     - 144
     - 212
     - 263
     - 289
     - 346
     - 183
   * - round_data
     - 450
     - 210
     - 205
     - 246
     - 241
     - 253
     - 243
     - 230
     - 229
     - 360
   * - seq_settled
     - 650
     - 504
     - 468
     - 393
     - 404
     - 383
     - 578
     - 580
     - 591
     - 157
   * - seq_peeled
     - 650
     - 239
     - 172
     - 139
     - 366
     - 350
     - 412
     - 449
     - 479
     - 228
   * - seq_fault
     - 650
     - 457
     - 397
     - 356
     - 394
     - 488
     - 457
     - 556
     - 577
     - 166
   * - corr_data
     - 650
     - 189
     - 189
     - 202
     - 199
     - 242
     - 250
     - 206
     - 208
     - 504

seq_cmd[2] at tile 7 takes 483 ps, 2.7 ps over its 480 ps. Up to 4.6 ps of
that figure is the tile's own wire from the port to its input buffer, which
the tile alone times at about 1.1 ps, so the top's real overrun is about
1.6 ps. It is a listed weakness of release 1.2, covered by 228 ps of flat
setup slack through that port, and the frozen layout is not changed for it.

The paths named in the requirements' known risks then work out as follows.

* seq_en to the root gate. The gate is clocked about one tile insertion delay
  (about 280 ps) ahead of the registers' mean arrival, so the sequencer flop
  has about 1,000 - 280 - 35 = 685 ps to reach it. The outside takes 480 ps,
  and the tile about 205 ps for its port buffer, the wire to the gate and the
  gate's setup, of which it used 85 ps in the first layout. There is still no
  logic after the sequencer flop.
* Round data. The SRAM model has a typical corner only, so its 218 ps clock
  to output is taken 10% slower at SS (240 ps). With 70 ps of wire, 450 ps lie
  outside, and the tile's 515 ps hold its port buffer and the staging
  register's setup. The SRAM clocks run about 100 ps ahead of the tiles'
  registers, so the first layout used only 167 to 180 ps outside.
* Write data. The beat register near the centre of the south band reaches all
  eight SRAMs in one cycle, up to about 330 um of wire to SRAM 7's far pins.
  At 850 MHz that left about 500 ps spare by estimate, and the first layout of
  the grade keeps 233 ps at SRAM 7. The SRAM clocks are still taken early for
  hold at SRAMs 3 and 4, which keep 23.7 ps at FF.
* Commit. The settled flags leave registered tile outputs and cross the tile
  row to the AND of eight, the round-pointer compare and the commit register,
  which takes about 620 ps of the 650 ps that the tile's budget leaves
  outside.
* Boundary parity keeps its four cycles, one flop to port and one port
  register on each side, because every hop still takes a whole cycle.

Vt plan
-------

LVT is the base library and synthesis keeps RVT wherever a path has slack, as
in the 850 MHz grade, because RVT leaks less. Over half of a tile's cells and
two thirds of its flops stay RVT. SLVT is never mapped by synthesis. Against
LVT an SLVT cell is 15 to 19% faster at SS, and against RVT 28 to 40%, and it
leaks about six times as much as LVT and about 40 times as much as RVT. A
stage after routing swaps cells on the paths that still miss to their SLVT
twins in place, chosen from the routed timing at SS. A swap keeps the
footprint and pins, so the wires stay. A cell is swapped only while its worst
hold slack at any corner is at least 20 ps, because a single swap can take up
to about 16 ps of hold from a lane flop at FF (design review, row G4). The
stage stops at 20% of a level's cells, below the 25% limit. The wire part of a
path gains nothing from it.

The leakage cost is small against the idle target. With 20% of every tile's
cells in SLVT, a tile would leak about 0.05 mW at TT, where power is priced,
which raises idle by about 0.3 mW. Idle would stay near 2.5% of full load
against the limit of 15%.

Timed at 1,000 ps, release 1.1's layouts miss by 138.5 ps in the tile and
132.4 ps at the top. In the tile 1,344 of the 1,364 failing endpoints are node
label and parent registers, whose compare-select trees hold about 28 cells in
series, and 23,039 of the 36,139 cells have an output below zero, far more than
SLVT may take. Synthesis at the new period restructures these trees, and its
netlist met 1,000 ps by estimate with 2% more cells. At the top the misses are
the core reset tree and the sequencer's commands into tile 7 at the far end of
the row, which the grade's tile budgets and a new placement take up. The run
record "Grade timing 1" gives the figures by class. The layouts of the grade
then met 1,000 ps without any SLVT cell (run record "Grade layout 1").

The grade's netlist fills 58% of release 1.0's tile core at synthesis, against
56% for release 1.0's, since the outline stays.

Power and IR
------------

Full load, quarter load and idle are the bench's runs at a core period of
1.0 ns, and power is priced over the same 8,192 cycles of each run as at
850 MHz. An SRAM access costs the same energy at any clock, so the estimate of
1.5 mW for a macro accessed every cycle at 850 MHz becomes 1.765 mW at
1,000 MHz. Static drop scales with current, so the IR shares of the 850 MHz
grade hold at the grade's own full load: 0.8% for the tile and 1.6% for the
top at 1 x, and 3% of 0.7 V over both levels at 1.25 x.

Compact derivative
==================

Release 1.3 is release 1.1's function at 850 MHz, with every target of this
specification, in a denser tile and a smaller unit. Release 1.0's unit is
509.112 x 318.060 um (161,928 um2), and its cells and macros fill about 27% of
it, because the tile was sized at 56% utilization and eight tiles in one row
set the width. The chip carries 16 units, so every square millimetre saved in
the unit counts 16 times. The RTL and testbench are release 1.1's, with its
patches applied to copies. Level, clock, mode, port and instance names stay,
and so do the pins' edges and order (a group may move as a whole), the 50 um
bump pitch over the whole unit, the channels of at most 12 um and the IR
shares. The die-area goals are 6,500 um2 for the tile and 135,000 um2 for the
unit.

Outline
-------

For a tile W wide and H high, the unit is 8W + 7c + 2m wide, with channels c
and margins m, and at 1.6 : 1 its height is H + B, where B holds the north
margin, the sequencer channel (12 um), the SRAM band (84 um, the macro's
height) and the south band. With m = 10 um and c about 10.5 um:

    unit height = (8W + 93.5) / 1.6 = H + B

The unit goal caps the height at sqrt(135,000 / 1.6) = 290.5 um, so with
these margins and channels the tile may be at most about 46.3 um wide. The
tile goal caps W x H at 6,500 um2. For example, with B = 140 um a 6,500 um2
tile is about 45.2 x 143.9 um and the unit about 454 x 284 um (129,000 um2),
with a south band of only 34 um. A wider tile gives the south band more height
and the tile's south pins more room, so we take a tile near the widest that
meets both goals with whole sites and rows (46.224 um would still fit, for
0.3 um more of south edge):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - tile die
     - 45.900 x 141.480 um, 6,494 um2
   * - tile core
     - 43.740 x 139.320 um, 516 rows of 810 sites, margins as in release 1.0
   * - tile pitch
     - 56.448 um (98 steps of the 0.576 um macro grid), channels of 10.548 um
   * - unit die
     - 461.808 x 288.630 um (1.6000 : 1), 133,291 um2
   * - margins
     - 10.368 um west, 10.404 um east, 10.062 um north
   * - bands, north to south
     - 10.06 + 141.48 + 12 + 84 + 41.09 um

A 6,500 um2 tile cannot start at release 1.0's 56%. With 1.08 um margins
the core of any such tile is under 6,160 um2, and the netlist needs 63.3% of
that at best. Holding 56% would need a core of 6,961 um2 and a unit of about
144,000 um2, so both goals would fail. The derivative therefore starts its
tile at 64%, and the room for the clock tree and repair shrinks from 44% of
the core to 36%. Window depth stays at 3. At depth 4 the tile would need 64
lane bands of at least 2.30 um, so 147 um of height.

The tile's synthesised cell area with the derivative's port budgets is
3,898.3 um2, so the tile core is filled as follows (run record "Compact
layout 1"):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Release 1.1
     - Compact
   * - synthesis
     - 56.0%
     - 64.0%
   * - placement, after scan swap, port buffers, spares and repair
     - 62.2%
     - 73.5%
   * - routing, with the clock tree, hold buffers and taps
     - 65.0%
     - 75.7%

Tile pins and straps
--------------------

The lane plan is that of release 1.0 on a shorter edge. Lane l owns a band of
141.48 / 48 = 2.948 um (3.122 um before), its 12 eastward pins span 1.06 um of
M4 and its 11 westward pins 1.28 um of M6 at the band's centre, and an M6
strap 0.288 um wide runs on every inner band edge. A strap must keep 0.3 um
from the nearest pin, so a band needs 2 x (0.704 + 0.144 + 0.3) = 2.30 um, and
2.948 um leaves 0.65 um to spare. The floorplan stops on a band that is too
narrow. The 47 M6 straps are 6% closer together than before, which adds a
little M6 for the grid.

The 249 south pins now share 43.74 um of core width with the eight M5 strap
pairs, each of which keeps a pin-free strip of 1.03 um. The floorplan starts
at 0.288 um and shrinks the step by 2% until the centre group and both sides,
laid out from the centre outwards, fit between the core's corners, which now
stops at 0.131 um (0.142 um before). A tighter packing could reach about
0.145 um. Neighbouring pins alternate between M5 and M3, so pins on one layer
stand about 0.262 um apart, five M5 tracks or more after each pin is snapped
to its track.

South band
----------

The south band is 41.09 um high, against 62.2 um before. It holds the beat
register and write steering at the centre, each tile's 16 packer output
registers in a 10 x 8 um fence above their pf_data pins, MBIST, and the
fabric half of swd_regs with swd_tap in a fence of 26.3 x 41.1 um at the west
end. The top's own cells are 1,145 um2 at synthesis and about 2,250 um2
after routing, against 18,100 um2 of south band and 47,674 um2 of rows in
all, so area is no concern there.

The 114 west pins keep their 0.384 um pitch from y = 4 um and reach
y = 47.4 um, above the south band. They run on beside SRAM 0, where the SRAM
band west of the macro holds no pins and no fence, and the floorplan stops if
they would reach the sequencer channel.

Power grid and IR
-----------------

The tile keeps its grid: M1 and M2 rails, M5 pairs every 5.376 um and an M6
strap on every band edge. The top keeps M7 straps at 10.8 um and M8 and M9
straps 1.6 um wide at 12.5 um. The 50 um bump array over the smaller unit has
9 x 6 bumps (27 VDD, 27 VSS) instead of 10 x 7, while the load stays the same,
so each bump carries about 30% more current and the top's drop rises by about
as much. The tile draws the same current from 12% less area. Release 1.0 read
10.3 mV at the top and 3.3 mV in the tile at 1.25 x full load, so about
13.4 mV and 3.7 mV are expected here, against 21.0 mV for the sum and against
each level's own share at 1.25 x (14.0 mV for the top, 7.0 mV for the tile).
The top is then within 5% of its share, so the bump array must sit on the
unit as the floorplan places it (integration notes, Release 1.3). The shares
stay 0.8% (5.6 mV) for the tile and 1.6% (11.2 mV) for the top at 1 x.

The layout came out better than this estimate (run record "Compact layout
1"). At 1.25 x full load the own check read 9.98 mV at the top and 2.33 mV in
the worst tile on VDD, 12.31 mV added (VSS 10.58 mV), and the sign-off runs
read 1.05% at the top and 0.20% in the tile at 1 x. These rest on the
typical-only SRAM model and are estimates.

Tile port budgets
-----------------

Release 1.1's routed unit used more than the tile's 400 ps share outside on
the sequencer inputs (flat timing budget report, Timing budgets). The compact
unit is about 9% narrower and 9% lower, so no wire grows. Each share is release
1.1's largest use in its group plus at least 80 ps, and the tile closes with
the rest of the 1,141 ps:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 15 15

   * - Group
     - Release 1.1 share (ps)
     - Release 1.1 use (ps)
     - Compact share (ps)
     - Tile keeps (ps)
   * - rst_n, seq_cmd, cfg\_
     - 400
     - 680
     - 760
     - 381
   * - seq_en
     - 400
     - 527
     - 610
     - about 250 to the early root gate
   * - round_load
     - 400
     - 365
     - 450
     - 691
   * - round_data
     - 450
     - 251
     - 450
     - 691
   * - seq_settled, seq_peeled, seq_fault
     - 800
     - 782
     - 870
     - 271
   * - corr_data
     - 800
     - 475
     - 560
     - 581

The lanes keep their even split. Each tile keeps 565 ps inside and sees
575 ps outside, which is the 10 ps of the channel and the neighbour's 565 ps.

Measured flat on the routed compact unit at SS (run record "Compact layout
1", flat timing budget report), every group at every tile stays inside its
share. The largest use in each group:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Share (ps)
     - Largest use (ps)
     - At
   * - cfg\_
     - 760
     - 583.8
     - tile 7
   * - seq_cmd
     - 760
     - 466.2
     - tile 7
   * - rst_n
     - 760
     - 453.6
     - tile 7
   * - seq_en
     - 610
     - 391.8
     - tile 7
   * - seq_fault
     - 870
     - 752.8
     - tile 7
   * - seq_settled
     - 870
     - 703.7
     - tile 6
   * - corr_data
     - 560
     - 386.7
     - tile 4

The shorter row cut the sequencer inputs' use by about 200 ps against
release 1.1 (rst_n 680 to 454 ps at tile 7), more than the 9% shorter
row alone explains. The paths were not compared one by one, so the rest of
the cause is not known. The flat timing check
reports each group at each tile against these shares, and a group over its
share is a miss of the derivative.

Spare cells
-----------

Both levels carry spare cells, so that a later fix can be made in the metal
layers alone. A group is a NAND2x1, a NOR2x1, an AOI22x1, an INVx2, a BUFx2
and an SDFHx1 scan flop, abutted in one row beside a TIELOx1 that ties every
input of the group, the flop's clock, scan enable and scan input included.
Every output is left open. Groups stand on a regular grid, at the centre of
each cell of a 4 x 13 grid over the tile's core and of an 8 x 3 grid over the
unit below the tile row. A group that would land on a fixed cell, a macro's
halo or a fence moves east along its row to the first free span. The cells
are placed before the timing-driven placement and stay fixed.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - Groups
     - Cells
     - Share of the level's cells
   * - tile
     - 52
     - 364 (45 um2)
     - 1.0% of 36,372 routed cells
   * - unit, top's own cells
     - 24
     - 168 (21 um2)
     - 1.0% of 16,335 routed cells

Spare cells are named spare_G_K (group G, cell K, with the tie cell as
K = 0) and their tie nets spare_G_tie, so a query on that name finds them.
The spare flops are kept out of the scan chains, because a flop with its
clock tied takes no shift, so the chains and the scan check count only the
design's own flops. Their outputs drive nothing, so they add no state that
equivalence or the testbench can see. A timer lists their clock pins as
unclocked, which is expected for these 52 and 24 flops and for no other. The
spare cells serve no function of this release, and they are the one exception
to the rule that every cell does, because a fix in metal alone needs gates
already in place.
