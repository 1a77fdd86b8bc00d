====================
Sicily-SWD interface
====================

Syndrome rounds arrive on the cl\_ link and corrections leave on the pf\_ link,
both on core_clk at the south edge. An AHB-Lite slave on fabric_clk holds the
configuration and the counters, and a test access port on test_clk runs the
buffer's memory test. Inside the unit, the eight tiles talk to the top and to
each other through the tile ports. The window rules behind these ports are in
the Sicily-SWD specification.

Top ports
=========

All core-domain outputs and AHB outputs are driven by flops.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - core_clk
     - in
     - 1
     -
     - south centre
     - core clock, 1.176 ns
   * - core_rst_n
     - in
     - 1
     -
     - south centre
     - core reset, active low, asserted asynchronously
   * - cl_valid
     - in
     - 1
     - core_clk
     - south centre
     - a beat is offered
   * - cl_first
     - in
     - 1
     - core_clk
     - south centre
     - the beat is beat 0 of a round
   * - cl_data
     - in
     - 256
     - core_clk
     - south centre
     - beat data
   * - cl_ready
     - out
     - 1
     - core_clk
     - south centre
     - a beat can be taken, 0 in reset
   * - pf_valid
     - out
     - 1
     - core_clk
     - south
     - a correction beat is offered, 0 in reset
   * - pf_first
     - out
     - 1
     - core_clk
     - south
     - the beat is beat 0 of a round
   * - pf_data
     - out
     - 128
     - core_clk
     - south
     - correction beat, pf_data[16j+15:16j] under tile j
   * - pf_ready
     - in
     - 1
     - core_clk
     - south
     - the receiver takes the beat
   * - fabric_clk
     - in
     - 1
     -
     - west
     - bus clock, 2.0 ns, asynchronous to core_clk
   * - fabric_rst_n
     - in
     - 1
     -
     - west
     - bus reset, active low, asserted asynchronously
   * - ahb_hsel
     - in
     - 1
     - fabric_clk
     - west
     - slave select
   * - ahb_haddr
     - in
     - 12
     - fabric_clk
     - west
     - byte address
   * - ahb_htrans
     - in
     - 2
     - fabric_clk
     - west
     - transfer type
   * - ahb_hwrite
     - in
     - 1
     - fabric_clk
     - west
     - write
   * - ahb_hsize
     - in
     - 3
     - fabric_clk
     - west
     - transfer size, word only
   * - ahb_hburst
     - in
     - 3
     - fabric_clk
     - west
     - not used
   * - ahb_hprot
     - in
     - 4
     - fabric_clk
     - west
     - not used
   * - ahb_hwdata
     - in
     - 32
     - fabric_clk
     - west
     - write data
   * - ahb_hready
     - in
     - 1
     - fabric_clk
     - west
     - bus ready
   * - ahb_hreadyout
     - out
     - 1
     - fabric_clk
     - west
     - slave ready, 1 in reset except in an ERROR response
   * - ahb_hrdata
     - out
     - 32
     - fabric_clk
     - west
     - read data
   * - ahb_hresp
     - out
     - 1
     - fabric_clk
     - west
     - 1 for ERROR, 0 in reset except in an ERROR response
   * - test_clk
     - in
     - 1
     -
     - west
     - test clock, 10 ns, and the shift clock of every flop
   * - test_rst_n
     - in
     - 1
     -
     - west
     - test reset, active low, clears the test access port asynchronously
   * - test_tms
     - in
     - 1
     - test_clk
     - west
     - test mode select
   * - test_tdi
     - in
     - 1
     - test_clk
     - west
     - test data in
   * - test_tdo
     - out
     - 1
     - test_clk
     - west
     - test data out, changes on the falling edge
   * - test_mode
     - in
     - 1
     - static
     - west
     - 1 puts the root clock muxes on test_clk and opens the tile root gates
   * - scan_en
     - in
     - 1
     - static
     - west
     - scan shift enable, and test enable of all clock gates
   * - scan_in
     - in
     - 6
     - test_clk
     - west
     - scan chain inputs
   * - scan_out
     - out
     - 6
     - test_clk
     - west
     - scan chain outputs, tied low until the chains are stitched

Cluster input
=============

A beat is taken at a rising core_clk edge at which cl_valid and cl_ready are
both 1. cl_ready is a flop and does not wait for cl_valid. The sender holds a
beat until it is taken, and the beats of a round may be separated by any
number of idle cycles.

A round is four beats, b = 0 to 3, with cl_first = 1 on beat 0. cl_data[127:0]
carries tile 2b's 128 bits and cl_data[255:128] tile 2b+1's. Within a half,
bit f x 32 + c x 16 + y holds field f of vertex (2j + c, y):

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - f
     - Field
     - Bits of the half
   * - 0
     - defect
     - 31:0
   * - 1
     - E(x, y) grown
     - 63:32
   * - 2
     - N(x, y) grown
     - 95:64
   * - 3
     - T(x, y) grown
     - 127:96

So field f of vertex (x, y) is in beat x div 4 at bit 128 x ((x div 2) mod 2)
+ 32 x f + 16 x (x mod 2) + y. For example, E(5, 9) belongs to tile 2, which
is the low half of beat 1, with c = 1, so it is cl_data[57] of beat 1
(32 + 16 + 9). Beat b is written into SRAMs 2b (low half) and 2b+1 (high half)
at the write address, so SRAM j holds tile j's 128 bits of each round in this
same layout.

The beat index starts at 0 on cl_first and counts taken beats. A round is
accepted when its beat 3 is written to the SRAMs, and only then does the write
pointer advance and ROUNDS_IN count it. Framing errors are handled as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Outcome
   * - beats before the first cl_first after a core reset, a completed round
       or an MBIST run that emptied the buffer
     - dropped, each counted in FRAMING_ERRORS
   * - cl_first on beat 1, 2 or 3
     - the round restarts at the same address and the earlier beats are
       overwritten, counted once in FRAMING_ERRORS

cl_ready is 1 only in a cycle in which the core is out of reset, a
configuration has been captured since the reset, fewer than 256 rounds are
pending, the SRAMs are not read, and MBIST was active in neither of the two
cycles before. A beat 3 that is still in the beat register
counts as pending. The SRAMs are read for the prefetch in a single cycle, and
cl_ready is low in exactly that cycle.

Correction output
=================

A round of corrections is six 128-bit beats, b = 0 to 5, with pf_first = 1 on
beat 0. Once pf_valid is 1 it stays 1, and pf_data and pf_first stay
unchanged, until a rising edge at which pf_ready is 1. pf_data and pf_first
have no meaning while pf_valid is 0. Rounds leave in the order they arrived,
and the gap between rounds is free.

pf_data[16j+15:16j] of beat b is tile j's corr_data[32 x (b div 2) + 16 x
(b mod 2) +: 16], and bit y of each 16-bit field is row y:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Beat
     - pf_data[16j+15:16j]
   * - 0
     - E flips of column 2j
   * - 1
     - E flips of column 2j+1
   * - 2
     - N flips of column 2j
   * - 3
     - N flips of column 2j+1
   * - 4
     - T flips of column 2j
   * - 5
     - T flips of column 2j+1

So the flip of edge kind k (0 for E, 1 for N, 2 for T) at vertex (x, y) is in
beat 2k + (x mod 2) at pf_data[16 x (x div 2) + y]. For example, the N flip of
(12, 3) lies in tile 6 at c = 0, so it is pf_data[99] of beat 2. A T flip
belongs to the edge that joins the round to the next older one. E(15, y) and
N(x, 15) flips are boundary flips. ROUNDS_OUT counts a round when its beat 5 is
taken.

Registers
=========

The slave follows AHB-Lite on fabric_clk. All registers are 32-bit words at
12-bit byte addresses, and only word transfers (ahb_hsize = 3'b010) are
accepted. A transfer is taken when ahb_hsel, ahb_hready and ahb_htrans[1] are
all 1, and SEQ is handled like NONSEQ. IDLE and BUSY get a zero-wait OKAY with
no effect, and ahb_hburst and ahb_hprot are not used.

.. list-table::
   :header-rows: 1
   :widths: 9 18 10 14 49

   * - Address
     - Name
     - Access
     - Reset
     - Bits and effect
   * - 0x000
     - ID
     - RO
     - 0x5357_0001
     - constant
   * - 0x004
     - CONFIG
     - RW
     - 0x0000_0003
     - [0] east boundary enable, [1] north boundary enable, other bits read
       0. A write that changes the value sends it to the core.
   * - 0x008
     - CONTROL
     - WO, core
     - reads 0
     - [0] writing 1 requests a flush. Writing 0 has no effect. Writing 1
       while STATUS[1] is set asks for one more flush, which starts once the
       current handshake has finished: its request rises one fabric_clk
       cycle after the earlier acknowledge has returned to 0 on the fabric
       side. [1] writing 1 clears LONGEST_STEP and
       FULLEST_BUFFER (release 1.1). A write with both bits set does both.
   * - 0x00C
     - STATUS
     - RO
     - see below
     - state flags
   * - 0x010
     - ROUNDS_IN
     - RO, core
     - 0
     - rounds written to the buffer
   * - 0x014
     - ROUNDS_OUT
     - RO, core
     - 0
     - rounds whose beat 5 was taken
   * - 0x018
     - STALL_CYCLES
     - RO, core
     - 0
     - core cycles with cl_valid = 1 and cl_ready = 0
   * - 0x01C
     - FRAMING_ERRORS
     - RO, core
     - 0
     - dropped beats plus restarted rounds
   * - 0x020
     - PARITY_FAULTS
     - RO, core
     - 0
     - at each COMMIT, the number of tiles (0 to 8) reporting a fault
   * - 0x024
     - LONGEST_STEP
     - RO, core
     - 0
     - [15:0] most core cycles from the GROW cycle to the COMMIT cycle of one
       step (the COMMIT cycle minus the GROW cycle, 11 for the shortest step),
       saturating at 0xFFFF
   * - 0x028
     - FULLEST_BUFFER
     - RO, core
     - 0
     - [8:0] most rounds pending in the buffer (0 to 256), counting rounds
       whose beat 3 has been written

Registers marked core are core-side. The seven counters live in the core
domain and reset with the core only, and a CONTROL write is passed to the core.
CONFIG resets with the fabric side. ROUNDS_IN to PARITY_FAULTS are 32 bits
wide and wrap. Each is built from four 8-bit segments loaded on one edge, so a
snapshot never holds half a carry. LONGEST_STEP and FULLEST_BUFFER read
zero-extended, and each takes a new value only when it is strictly larger.
Only a core reset or a clear (CONTROL[1]) takes them back down.

A COMMIT can report up to eight faults at once, and PARITY_FAULTS takes them
one a cycle. The n faults of a COMMIT in cycle K are added at the ends of
cycles K + 2 to K + n + 1, so a snapshot captured in K + n + 2 or later holds
them all.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - STATUS bit
     - Name
     - Set while
   * - 0
     - core ready
     - a configuration has been captured since the core reset
   * - 1
     - flush busy
     - a flush has been requested and its handshake has not yet finished
   * - 2
     - core in reset
     - the synchronised core reset flag is set
   * - 3
     - configuration pending
     - a configuration is waiting to be sent or its transfer has not yet been
       acknowledged, or the core has no configuration (bit 0 is 0). A fabric
       reset sets it from its first edge until the resend of 0x3 is
       acknowledged.
   * - 4
     - MBIST active
     - MBIST holds the buffer
   * - 5
     - clear busy
     - a clear has been requested and its handshake has not yet finished
       (release 1.1)

Bits 0, 2 and 4 come from the core through two-flop synchronisers and lag it
by two fabric_clk cycles. The other bits read 0. Bits 1, 3 and 5 are set by
the write itself, so a STATUS read right behind the write already sees them.

After a core reset, bit 0 rises with the configuration that lets cl_ready
rise, at least one core_clk cycle before cl_ready first rises. A STATUS read
whose data phase ends 4 or more rising fabric_clk edges after that first rise
of cl_ready therefore returns bit 0 set: two edges for the synchroniser, then
the read's address and data phases. cl_ready can fall again right after, and
a later rise does not restart the count. An earlier
read can still return 0, so software that waits for the core after a reset
polls bit 0 instead of reading it once. For example, a read issued right
after cl_ready rises ends 2 or 3 edges later and can return 0x08 (core ready
still 0, configuration pending).

Clearing the maxima
-------------------

The five wrapping counters measure an interval by taking differences, but the
two maxima can only grow. From release 1.1 software measures them over an
interval of its own by writing 1 to CONTROL[1] at its start. The clear takes
the same path as a flush: the fabric side raises a request to the core, the
core acts on it and acknowledges, and STATUS[5] is set from the write until
the acknowledge has returned to 0.

The clear acts in one core_clk cycle, the first in which the core sees the
synchronised request (call it cycle C). The request rises one fabric_clk
cycle after the write's data phase ends, and C ends at the third or fourth
core_clk edge after that. A COMMIT or a change of the buffer level in
the cycle that may or may not be C falls on either side of the clear, and the
order is free. A step's length reaches the counters in the cycle after its
COMMIT. At the end of C, LONGEST_STEP takes the length of the step whose
COMMIT came in the cycle before C, or 0 if none did, and FULLEST_BUFFER takes
the number of rounds pending in C. From the next cycle on both again take only
strictly larger values. So a step is counted in the new interval when its
COMMIT comes in the cycle before C or later, even if its GROW came before the
clear, and FULLEST_BUFFER never reads below the rounds pending at C. The five
wrapping counters are not touched.

For example, with 40 rounds pending, a clear leaves FULLEST_BUFFER at 40. If
the buffer then drains to 3 and fills again to 12, the next read returns 40.
A counter read after a clear therefore reads 0 in FULLEST_BUFFER only when the
buffer was empty at C and has stayed empty.

A counter read whose address phase comes after the clear write's address
phase, back to back or later, waits until the last clear written before it
has acted, a clear queued behind another included. It asks for its snapshot
as soon as that clear's acknowledge reaches the fabric side, while STATUS[5]
may still be set, so it returns values from after the clear. Read back to back
behind one clear, it has 8 to 12 wait states, against 4 to 6 for a plain
counter read, and read later while that clear is still in flight, 4 to 12.
Behind a clear queued while another was in flight it can have
up to 26.

Writes to CONFIG and CONTROL and reads of ID, CONFIG, CONTROL and STATUS
complete with no wait state. A read of a counter asks the core for a fresh
snapshot of all seven and holds ahb_hreadyout low until it arrives, which
takes 4 to 6 fabric_clk cycles, and up to 9 when it follows another counter
read within two idle cycles, because that read's handshake must first return
to idle. Two reads therefore come from different
snapshots.

A write to CONFIG does not wait. The fabric side sends the whole configuration
to the core when it changes, and again after a reset of either side, as soon
as the previous transfer has been acknowledged. A value written while a
transfer is in flight is sent next, so the core always ends with the last
value written.

ERROR is the usual two-cycle response (ahb_hreadyout low with ahb_hresp high,
then both high). It is given for:

* an address outside 0x000 to 0x028, or with ahb_haddr[1:0] other than 0,
* ahb_hsize other than word,
* a write to ID, STATUS or a counter,
* a counter read or a CONTROL write while the synchronised core reset flag
  (STATUS[2]) is set,
* a counter read that is waiting for its snapshot when that flag rises,
* a transfer taken while the fabric side is in reset, and a counter read
  still waiting when that reset begins (section Resets).

A write that ends with ERROR has no effect.

Test access port
================

The test access port follows the IEEE 1149.1 state machine on test_clk. Its
flops clear asynchronously on test_rst_n and are not on the scan chains. The
instruction register is 4 bits, captures 4'b0101, and holds IDCODE after reset.
Data shifts in on test_tdi and out on test_tdo bit 0 first. The instruction
and MBIST_CTRL are updated at the rising test_clk edge that leaves Update-IR
or Update-DR, half a cycle after the falling edge at which IEEE 1149.1 updates
them.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - Code
     - Instruction
     - Length
     - Data register
   * - 4'b0001
     - IDCODE
     - 32
     - captures 32'h1000_5D01
   * - 4'b1000
     - MBIST_CTRL
     - 1
     - run. Capture-DR loads the current run bit, and Update-DR sets run to
       the shifted bit. Run also clears in Test-Logic-Reset.
   * - 4'b1001
     - MBIST_STATUS
     - 9
     - captures {fail[7:0], done}, and Update-DR has no effect
   * - 4'b1111
     - BYPASS
     - 1
     - captures 0
   * - others
     - BYPASS
     - 1
     - captures 0

test_tdo is 0 outside Shift-IR and Shift-DR and changes on the falling edge
of test_clk.

MBIST
-----

MBIST runs March C- on all eight macros in parallel, 256 words of 128 bits,
once with an all-0 background and once with all-1. Each pass is the sequence
below, so a macro sees 2 x 10 x 256 = 5,120 operations:

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Element
     - Address order
     - Operations
   * - 1
     - any
     - write background
   * - 2
     - up
     - read background, write inverse
   * - 3
     - up
     - read inverse, write background
   * - 4
     - down
     - read background, write inverse
   * - 5
     - down
     - read inverse, write background
   * - 6
     - any
     - read background

A test is run through the test access port as follows.

1. Shift 1 into MBIST_CTRL. The run bit is synchronised into core_clk.
2. MBIST becomes active at the third core_clk edge after run rises, and
   cl_ready falls at the next edge. STATUS[4] is set. The arrival takes no more beats, and the
   sequencer finishes its current step and starts no new step or prefetch.
   The packer keeps sending.
3. MBIST is granted the SRAMs in the cycle after one in which it is active,
   cl_ready is 0 and no step, prefetch or beat write is in progress (a LOAD
   may run beside the grant). With the unit idle, this is the third cycle in
   which MBIST is active. MBIST issues its first operation one cycle after the
   grant and runs both passes. fail[j] is set by any mismatch in macro j.
4. The buffer is emptied (the pending rounds and a partial round are
   dropped). The rounds in the window and a staged round are kept, and the
   arrival waits for a new cl_first.
5. done rises 4 core_clk cycles after the last compare. MBIST stays active,
   and cl_ready low, until run falls.
6. Read MBIST_STATUS until done is 1. A 1 in fail[j] marks macro j as faulty.
7. Shift 0 into MBIST_CTRL. MBIST sees run fall at the third core_clk edge,
   done and fail clear and MBIST stops being active. cl_ready can be 1 again
   from the third cycle after that edge. A new test needs run to rise again.

If MBIST sees run fall after the first cycle of the grant, the test is
aborted, the buffer is emptied too, done and fail clear, and MBIST stops being
active at the ninth core_clk edge after run falls, six edges later than after a
finished test. If it sees run fall no later than the first cycle of the grant,
nothing has touched the SRAMs, the buffer is kept and MBIST stops being active
at the third edge, as after a finished test: the arrival goes on as before,
with a partial round kept and no new cl_first needed.

Tile ports
==========

swd_tile has the parameter WINDOW_DEPTH (D). It has L = 16 x D lanes on each
side, and lane l = y x D + slot carries node (c, y, slot) of the tile's edge
column.

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - clk
     - in
     - 1
     - core clock from the top's tree
   * - rst_n
     - in
     - 1
     - synchronous reset, active low, from the top's reset synchroniser,
       registered in the tile before use
   * - seq_en
     - in
     - 1
     - enable of the tile's root clock gate, with no logic between port and
       gate
   * - seq_cmd
     - in
     - 3
     - command, registered in the tile
   * - seq_settled
     - out
     - 1
     - GROW settled flag of the current phase, with one more register stage
       than the other flags
   * - seq_peeled
     - out
     - 1
     - PEEL done flag of the current phase
   * - seq_fault
     - out
     - 1
     - closed odd cluster rooted in the oldest slot, valid with seq_peeled
   * - round_data
     - in
     - 128
     - SRAM j's read word
   * - round_load
     - in
     - 1
     - load enable of the staging register, used directly
   * - corr_data
     - out
     - 96
     - correction register, loaded at COMMIT
   * - cfg_tile_id
     - in
     - 3
     - tied to j at the top. It gives x = 2j + c for the IDs, and in tile 7
       it also marks column 15, whose E bits are ignored while
       cfg_boundary_east is 0.
   * - cfg_boundary_east
     - in
     - 1
     - east boundary enabled, driven with CONFIG[0] for tile 7 and 0 for the
       others
   * - cfg_boundary_north
     - in
     - 1
     - north boundary enabled, driven with CONFIG[1]
   * - east_out
     - out
     - 12 x L
     - lane l: {E bit, label register} of node (1, y, slot)
   * - east_in
     - in
     - 11 x L
     - lane l: label register of tile j+1's node (0, y, slot)
   * - west_out
     - out
     - 11 x L
     - lane l: label register of node (0, y, slot)
   * - west_in
     - in
     - 12 x L
     - lane l: {E bit, label register} of tile j-1's node (1, y, slot)
   * - scan_en
     - in
     - 1
     - scan enable, and test enable of all clock gates
   * - test_mode
     - in
     - 1
     - holds the root clock gate open (its test enable is scan_en OR
       test_mode)
   * - scan_in
     - in
     - 4
     - scan chain inputs
   * - scan_out
     - out
     - 4
     - scan chain outputs, tied low until the chains are stitched

All outputs are driven by flops, and all inputs are registered before logic,
except seq_en, round_load and the scan and test inputs. The cfg\_ inputs are
registered too. The cfg_boundary inputs carry the active configuration, which
changes only when the sequencer issues GROW.

A lane word sits at [12l + 11 : 12l] on east_out and west_in, with the E bit on
top, and at [11l + 10 : 11l] on east_in and west_out. At D = 3, node (1, 5,
slot 2) uses lane 17, so its label leaves on east_out[214:204] and its E bit on
east_out[215]. The label register holds a label in GROW and a peel word in
PEEL. Once a node is done, its lanes carry the same peel word until the next
GROW takes effect, through COMMIT and LOAD. Tile j's east_out drives tile j+1's west_in and tile j+1's west_out
drives tile j's east_in. Tile 0's west_in is tied to {1'b0, 11'h7FF} on all
lanes and tile 7's east_in to 11'h7FF.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - seq_cmd
     - Command
     - Effect
   * - 0
     - NOP
     - none
   * - 1
     - LOAD
     - staging register into the next slot
   * - 2
     - GROW
     - start a step by building the forest
   * - 3
     - PEEL
     - peel the forest
   * - 4
     - COMMIT
     - corrections of the oldest slot into corr_data, slot freed
   * - 5 to 7
     - NOP
     - none

A tile drives seq_settled only in GROW and seq_peeled and seq_fault only in
PEEL. The sequencer ignores all three for the first cycles after each command.
The latencies are given in the Sicily-SWD specification, section Step
sequence, and the port budgets in its section Timing budgets.

In the RTL, scan chain k (0 to 3) of the unit runs from scan_in[k] through
chain k of tiles 0 to 7 in order to scan_out[k], and scan_out[5:4] are tied
low. The layout takes these chains apart and stitches six chains of about the
same length from the 32 tile chains and the top's own flops, as the Sicily-SWD
specification, section Test, gives them. Only the order of bits on the chains
changes, so what is seen at the ports in functional mode is the same.

Resets
======

Each reset port is asserted asynchronously. The core and fabric resets are
released through a two-flop synchroniser, so the domain leaves reset on the
second rising edge of its clock after the port rises, and its logic acts on
that release as a synchronous reset at the next edge. The test access port
leaves reset as soon as test_rst_n rises. A reset of one domain leaves the
other two running.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Reset
     - Cleared
     - Seen during the reset
     - After the reset ends
   * - core
     - window (all slots invalid), staging, buffer pointers, packer, counters,
       configuration holding register (to 2'b11 with cfg_valid low), flush
       and clear state, MBIST done and fail
     - cl_ready and pf_valid fall at the first core_clk edge of the reset. A
       beat offered at that edge is lost, and a round being sent is cut short.
       STATUS[2] is set 2 fabric_clk edges after the synchronised core reset
       falls, and STATUS[0] reads 0. Core-side accesses get ERROR. ID, CONFIG
       and STATUS are served, a read of CONTROL returns 0, and CONFIG writes
       are kept. seq_en is 1.
     - seq_en stays 1 for 5 cycles. The fabric side sends the current
       configuration again, cfg_valid rises and cl_ready follows (STATUS[0]).
       A beat offered earlier waits. Core-side accesses get ERROR until
       STATUS[2] reads 0. In the testbench the first counter read to get OKAY
       completed 9 fabric_clk cycles after core_rst_n rose. A configuration
       transfer that the reset cut off is completed after it, and the current
       value follows if it differs. If MBIST run is still set, the test starts
       again from the beginning.
   * - fabric
     - AHB slave, CONFIG (to 0x3), ahb_hrdata (to 0), and a flush or clear
       written but not yet passed to the core
     - ahb_hreadyout is 1 and ahb_hresp OKAY from the third fabric_clk edge
       of the reset, except in the two ERROR cycles after each transfer
       taken. Every transfer taken during the reset ends with ERROR and has
       no effect, and so does a counter read left waiting when it begins. A
       request already passed to the core is held until the core
       acknowledges it, and its handshake runs on through the reset. The core keeps its active configuration and
       cfg_valid, so traffic continues and cl_ready is not affected. The
       counters keep counting.
     - The third rising fabric_clk edge after fabric_rst_n rises takes an
       address phase normally, and one taken at the second still gets ERROR.
       Once any configuration transfer in flight has finished its handshake,
       CONFIG = 0x3 is sent to the core (STATUS[3] until acknowledged) and
       applied at the next GROW.
   * - test
     - test access port (Test-Logic-Reset, IDCODE) and the MBIST run bit, at
       once and with no test_clk
     - MBIST sees run fall at the third core_clk edge and ends as given in
       MBIST, above: done and fail clear, a test past the first cycle of its
       grant is aborted and empties the buffer, with the window kept, and one
       not yet past it keeps the buffer. Otherwise traffic is not affected.
     - The first test_clk rising edge is taken by the test access port
       normally, provided test_rst_n rose at least a recovery time before it.

A transfer taken during a fabric reset ends with ERROR and has no effect, so
no port of the unit accepts a transfer while the logic behind it is in reset.
A bus master that leaves reset before the unit retries until it gets OKAY,
for example by reading ID. fabric_rst_n is the unit's own reset, not the
bus's HRESETn, but ahb_hreadyout is 1 in it as AHB-Lite asks of a slave in
reset, except in the ERROR response to a transfer taken. The edges are as
follows, with edge 1 the first rising fabric_clk edge after fabric_rst_n
falls:

* An ERROR response already in progress at edge 1 finishes normally.
* A counter read still waiting at edge 1 gets ahb_hresp 1 with ahb_hreadyout
  0 after edge 1, and both 1 after edge 2.
* A transfer taken at edge n of the reset, up to the second rising edge after
  fabric_rst_n rises, gets ahb_hresp 1 with ahb_hreadyout 0 after edge n, and
  both 1 after edge n + 1.
* Otherwise ahb_hreadyout is 1 and ahb_hresp 0 from edge 1, or from edge 3
  when the state before the reset is unknown, as at power-up.

A write whose data phase ends at edge 1 has its data phase completed OKAY,
and a reset value overwrites its effect where the reset clears the register
(CONFIG). A CONTROL write ending at edge 1 starts nothing.

A fabric reset does not withdraw a request that has already crossed to the
core (a configuration transfer, a flush, a clear or a counter snapshot). The
request is held until the core acknowledges it, and the next request of its
kind starts only after that handshake has finished, so it can never take the
earlier acknowledge for its own. A counter read left waiting by the reset has
ended with ERROR, so its snapshot is not used, and a counter read after the
reset waits for that handshake before it asks for a fresh snapshot, with up
to 12 wait states. A request is cleared at a fabric_clk edge of a fabric
reset at which the synchronised core reset flag (STATUS[2]) is set, and only
then, so at power-up core_rst_n and fabric_rst_n must be asserted together
for at least 4 fabric_clk cycles. A core reset too short for the flag leaves
the request held, and the core serves it again after its reset, as after a
core reset alone.

A flush requested before a core reset stays requested and is served once after
it, on the empty window, so no round is sent for it. A fabric reset drops a
flush that was written but not yet passed to the core, such as one queued
behind a flush in flight. Software that sees a fabric reset writes CONTROL
again. A flush already passed is finished by the core, and STATUS[1] reads 1 until its handshake has
finished. A CONTROL write after the reset starts a new flush once that
handshake has finished, and the new flush records its own write pointer, so
when STATUS[1] clears every round accepted before the write has been sent.

A core reset sets both maxima to 0. If the core had already acknowledged a
clear in flight, the reset ends that handshake, and STATUS[5] can clear while
STATUS[2] is still set. Otherwise the request stays, and the core acts on it
in its first cycles out of reset, which only repeats the reset's work. A clear
queued behind the one in flight is carried out after the reset. A counter read waiting for that clear ends with
ERROR when STATUS[2] rises, as any waiting counter read does. A fabric reset
drops a clear that was written but not yet passed to the core, so the rule
that every clear write is followed by a clear that acts after it holds only
for writes that a fabric reset has not dropped. A clear already passed is
carried out, STATUS[5] reads 1 until its handshake has finished, and a new
clear starts once it has. A test reset does not touch the clear.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - a beat write and a prefetch read in the same cycle
     - The read uses all eight SRAMs and goes first. The beat stays in the beat
       register one more cycle and is written in the next, and cl_ready is 0
       in the read cycle. The read cannot see the round being written, because
       the write pointer advances only once beat 3 is written.
   * - a configuration write during a step
     - The core captures it at once and acknowledges. The step in progress
       finishes with the old setting, and the next GROW uses the new one.
       Any GROW issued after STATUS[3] reads 0 uses the new value. A GROW
       during the transfer may use either, and the order is free.
   * - a flush with rounds still in the buffer
     - The core records the rounds accepted when the request arrives and keeps
       committing normally until all of them are in the window. It then drains
       the window and acknowledges. With rounds 0 to 2 in the window, round 3
       staged and rounds 4 to 6 in the buffer, rounds 0 to 6 are sent in order
       as if the stream had continued, and the window is then empty.
   * - a flush or a configuration write while input has stopped (window full,
       nothing staged, buffer empty)
     - The configuration is acknowledged at once and applied at the next GROW.
       The flush is acted on while the sequencer waits, drains the D rounds
       (each is sent) and then acknowledges.
   * - a flush acknowledge and the packer
     - STATUS[1] clears once the flush's handshake has finished, a few cycles
       after the window is empty, while up to two
       rounds may still be in the packer. They leave as usual, and
       ROUNDS_OUT counts them.
   * - a flush against arriving rounds
     - Rounds accepted after the request reaches the core wait in the buffer
       and are processed normally after the drain. A round whose beat 3 is
       written while the request crosses may fall on either side, and the
       order is free.
   * - an AHB access during a core reset or in the first cycles after it
     - A counter read or a CONTROL write gets ERROR while STATUS[2] is set,
       which lasts into the first fabric_clk cycles after core_rst_n rises. A
       counter read already waiting when the flag rises also ends with ERROR.
       ID, CONFIG and STATUS are served normally, and a CONFIG write is sent
       once the core is out of reset.
   * - an AHB transfer during a fabric reset
     - It ends with ERROR and has no effect, also when another slave's data
       phase ends during the reset and so hands this unit its address phase.
       A counter read left waiting when the reset begins ends the same way.
   * - a flush or a clear in flight at a fabric reset
     - The core finishes it, and STATUS[1] or STATUS[5] stays set until its
       handshake has finished. A CONTROL write after the reset starts a new
       request once it has, and a new flush records its own write pointer.
   * - MBIST against pending traffic
     - MBIST waits until the sequencer and the arrival are idle, with
       cl_ready held low. It then runs and empties the buffer. Rounds in the
       window and a staged round are kept and sent. Rounds in the buffer are
       lost and counted nowhere.
   * - MBIST during a flush
     - The flush stops with the sequencer and resumes after the test, then
       completes with the rounds left in the window and a staged round. Its
       recorded target moves up with the read pointer, and the rounds emptied
       from the buffer are not sent.
   * - cl_first on beat 1, 2 or 3
     - The round restarts at the same address, and FRAMING_ERRORS counts one.
   * - beats before the first cl_first
     - Dropped, and FRAMING_ERRORS counts each.
   * - a closed odd cluster in the oldest round
     - PARITY_FAULTS counts each tile holding such a root at the COMMIT. The
       corrections are sent as peeled.
   * - a beat offered at the first core_clk edge of a core reset
     - cl_ready was 1 before that edge, so the sender sees the beat taken, but
       the beat is lost.
   * - pf_ready held low
     - pf_valid and the beat stay. When both round buffers are full the
       COMMIT waits, the buffer fills and cl_ready falls. By then the unit
       holds 256 rounds in the buffer, D in the window, one staged and two in
       the packer, 262 at D = 3. Nothing is lost.
   * - a counter event during a snapshot
     - It is counted in this snapshot or the next, and the order is free.
   * - two CONFIG writes in quick succession
     - The core ends with the second value. It may skip the first.
   * - a clear in the core cycle after a COMMIT, or in the cycle in which
       the buffer level rises
     - The clear's cycle C belongs to the new interval. LONGEST_STEP takes
       the length of the step that the COMMIT ended, and FULLEST_BUFFER the
       level of C.
   * - a clear while rounds are pending or arriving
     - FULLEST_BUFFER holds the level at C and then follows the buffer up, as
       it does after a reset, so it never reads below the level at C.
   * - a counter read right after a clear write
     - The read waits for the clear to act and then takes its snapshot, so
       LONGEST_STEP and FULLEST_BUFFER come from after the clear. The
       wrapping counters in that snapshot are current.
   * - a second clear while STATUS[5] is set
     - It asks for one more clear, which acts once the current handshake has
       finished: its request rises one fabric_clk cycle after the earlier
       acknowledge has returned to 0 on the fabric side. Further clears written before that one starts are merged
       with it. Every clear write is followed by a clear that acts after it.
   * - a clear and a flush in one write, or a clear during a flush
     - Each has its own handshake and they run side by side. A step that the
       flush commits counts in LONGEST_STEP on whichever side of C its COMMIT
       falls.
   * - a clear written during a core reset
     - ERROR while STATUS[2] is set, as for any CONTROL write, and the write
       has no effect (neither bit acts).
   * - a clear during MBIST
     - It acts as at any other time. A step that the sequencer finishes after
       MBIST has started still counts in LONGEST_STEP. MBIST starts no step
       of its own, and emptying the buffer never lowers FULLEST_BUFFER.
