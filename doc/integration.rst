============================
Sicily-SWD integration notes
============================

The decoder chip carries 16 Sicily-SWD units, one per logical-qubit patch. Each
unit is a hard block of 509.112 x 318.060 um that takes syndrome rounds from
its cluster-growth block and sends corrections to its Pauli-frame block, both
of which abut its south edge. Its bus, test and scan pins are on the west edge,
and its supply comes only from the chip's bumps, which land on M9 straps over
the whole block. These notes give what the chip's top level needs to place,
feed, clock, reset, configure and test the 16 units.

Unless a figure names another run, it comes from the signed-off layout of the
unit, top route 5, with the tile of tile route 2 inside it. The ports and
registers themselves are defined in the Sicily-SWD interface document, and
the reasons behind the floorplan in the Sicily-SWD specification.

Release 1.1
===========

Release 1.1 is release 1.0 with one functional change, made as an ECO on the
released top: writing 1 to CONTROL[1] clears LONGEST_STEP and FULLEST_BUFFER,
and STATUS[5] shows the clear busy (interface document, section Clearing the
maxima). For the chip's top level:

* Register map. CONTROL[1] and STATUS[5] are new, and ahb_hwdata[1] is now
  read by CONTROL writes. A counter read right after a clear waits for it,
  with 8 to 12 wait states instead of 4 to 6 (up to 26 behind a second clear
  queued behind the first). Software that never writes CONTROL[1] sees
  release 1.0's behaviour, with STATUS[5] at 0 as before.
* Unchanged: the outline, every port, its pin shape, layer and position, the
  pin order, the M8 and M9 grid and the bump points, the tile (its GDS,
  netlist and views are release 1.0's), and the clock trees apart from the
  leaf nets of the new flops. The sign-off command's frozen check compared
  the final layout with release 1.0's on all of these.
* Changed views of the unit: the GDS, DEF, netlist, SPEF, LEF and the three
  Liberty views of swd_top are rebuilt from the layout after the ECO (``make
  handoff``). The netlist has 148 more cells and 54 fewer, and the scan chains
  are 5 flops longer in total, all in chain 0 (4,887 flops, the longest chain
  is still 5,096). The abstract is written from the same constraints as in
  release 1.0, since the new crossing lies inside the unit.
* Port timing: the port budgets are those of release 1.0, and every port
  path meets them in the sign-off run of the top after the ECO. The table
  under Port budgets gives that run's margins. The AHB inputs lost 67 ps of
  setup margin (+393.4 to +326.0 ps at SS). Their worst path now ends at
  snapshot_req, whose input logic gained the clear's in-flight term. The other margins
  moved by 3.7 ps or less (the AHB hold margin rose from +13.7 to +17.4 ps).

Release 1.2, the 1,000 MHz grade
================================

Release 1.2 runs core_clk at 1,000 MHz and is built to drop into the same
place in the chip as release 1.1. Both levels are signed off, with every
timing, layout, power, IR, testbench and equivalence check passing at
1,000 MHz (README, Status). For the chip's top level:

* Unchanged: the outline, every port, its pin shape, layer and position, the
  pin order, the M8 and M9 grid and the bump points, the register map, the
  function and the fabric_clk and test_clk domains. The sign-off command's
  frozen check compared both levels with release 1.0's routed databases on
  all of these, and ``make handoff-1000`` compares the grade's abstracts with
  release 1.0's, pin by pin and shape by shape.
* Changed views: every view of both levels is new (GDS, DEF, netlist, SPEF,
  LEF and the three Liberty views of each), from a new synthesis and layout at
  1,000 ps (``make handoff-1000``). Use the grade's Liberty views, whose arcs
  and checks differ from release 1.1's, and its SDC, whose core_clk period is
  1,000 ps and whose crossing and reset bounds are 1,000 ps. No view of the
  grade holds an SLVT cell.
* Software: after a core reset, wait for STATUS[0] (core ready) by polling
  it. A read that ends fewer than 4 fabric_clk edges after cl_ready first
  rises can still return 0 (interface document, Registers, STATUS). This
  holds for every release, because the RTL is the same. At 1,000 MHz the
  testbench's first read after cl_ready rises returns 0.
* Port timing: the cl\_ and pf\_ ports keep 470 ps outside, so the unit keeps
  495 ps of the 1,000 ps cycle for its side. The ahb\_, test and scan budgets
  do not change. The margins below are those of the grade's sign-off run.
* Power and IR: full-load power rises with the clock, to 56.3 mW for the unit
  by the power check, against 46.7 mW in release 1.1 (estimate, SRAMs at
  1.765 mW for an access every cycle). The chip's grid sees about 21% more
  current from each unit. The static drop at 1.25 x full load is 17.62 mV on
  VDD and 17.34 mV on VSS, tile and top added, against 21.0 mV (release 1.1:
  13.62 and 13.32 mV).

.. list-table:: Port margins of release 1.2
   :header-rows: 1
   :widths: 34 14 14 38

   * - Ports
     - Clock
     - Outside
     - Signed-off margin (release 1.2)
   * - cl_valid, cl_first, cl_data, pf_ready
     - core_clk
     - 470 ps
     - setup +83.0 ps at SS (cl_valid), hold +28.9 ps at FF (cl_data[224])
   * - cl_ready, pf_valid, pf_first, pf_data
     - core_clk
     - 470 ps
     - setup +267.7 ps at SS (cl_ready), hold +43.3 ps at FF (pf_data[90])
   * - ahb\_ inputs and outputs
     - fabric_clk
     - 1,000 ps
     - setup +334.7 ps at SS (ahb_haddr[11]), hold +12.8 ps at FF
       (ahb_haddr[2])
   * - test_tms, test_tdi, test_tdo
     - test_clk
     - 2,000 ps
     - setup +2.73 ns at SS (test_tdo), hold +15.9 ps at FF (test_tdi)
   * - scan_in, scan_out, in shift
     - test_clk
     - 2,000 ps
     - setup +7.27 ns at SS (scan_out[5]), hold +14.9 ps at FF (scan_in[0])
   * - core_rst_n, fabric_rst_n, test_rst_n
     - none
     - asynchronous
     - recovery +816.6 ps at SS (test_rst_n)

The margins are the worst port paths in the per-endpoint slack tables of the
grade's top, timed by the sign-off command on the layout of run record "Grade
layout 2", in the functional mode except for the scan ports. The link input
margin is the one that shrinks most (from +145.5 to +83.0 ps), because the
cycle is 176 ps shorter while the neighbours keep their 470 ps. The AHB hold
margin falls from +17.4 to +12.8 ps.

Release 1.3, the compact derivative
===================================

Release 1.3 is release 1.1's function at 850 MHz in a smaller block, 461.808
x 288.630 um (133,291 um2) instead of 509.112 x 318.060 um, which saves about
0.46 mm2 over 16 units. The register map, every port and the clocks are
release 1.1's, and so is the function but for a reset of the fabric side
alone, which release 1.3 mends. Figures below come from run records "Compact
layout 1", "Compact layout 2" and "Release 1.3 sign-off". For the chip's top
level:

* Fabric reset. ahb_hreadyout is now 1 during a fabric reset, the usual
  AHB-Lite value, and a transfer taken while the unit's fabric side is in
  reset ends with ERROR and has no effect, so a bus master that leaves reset
  first reads ID until it gets OKAY. A flush, clear or configuration transfer
  already passed to the core finishes through the reset, and STATUS[1] and
  STATUS[5] stay set until its handshake has finished. At power-up hold
  core_rst_n and fabric_rst_n low together for at least 4 fabric_clk cycles
  (interface document, Resets). The tile and the pins are unchanged, and the
  unit was laid out again (run record "Compact layout 2").

* Outline. The unit is still 1.6 : 1 with its long edge south, and the tiles
  are 45.900 x 141.480 um at a 56.448 um pitch from x = 10.368 um, at
  y = 137.088 um. Each tile's views are new.
* South edge. The pins keep their order, layer (M5) and 0.192 um pitch. The
  centre group moves with the centre of the edge, so cl_valid is at
  x = 205.452 um (release 1.1: 229.116 um), core_rst_n and core_clk at
  230.796 and 230.988 um, and pf_ready at 256.332 um. The 16 pf_data pins of
  tile j are centred under the tile, from pf_data[16j] at
  x = 31.884 + 56.448 j um. The cluster-growth and Pauli-frame blocks must
  move their pins by the same amounts, or route to them.
* West edge. Unchanged: 114 pins on M4 at a 0.384 um pitch from scan_en at
  y = 3.996 um to ahb_hrdata[31] at y = 47.388 um. They now reach above the
  41.088 um south band, beside SRAM 0.
* Bumps. A 9 x 6 array of 16 um pads at a 50 um pitch, centred on the unit:
  x = 30.904 + 50 c (c = 0 to 8), y = 19.315 + 50 r (r = 0 to 5), VDD where
  c + r is even, 27 of each net, VDD at the south-west corner. The M9 VDD
  straps are at x = 8.229 + 12.5 k um and the VSS straps at
  x = 1.979 + 12.5 k um, 37 of each, over the full height. The drop was
  analysed for exactly these sites. Units spaced by an even number of bump
  pitches in both directions see the same pattern.
* Power. By the power check at TT (run record "Compact layout 2"), full load
  is 45.99 mW (45.62 mW of standard cells and 0.38 mW of SRAM at 1.5 mW an
  access), quarter load 12.98 mW (28.2% of full) and idle 1.03 mW of
  standard cells (2.25% of full), no SRAM enabled in idle. The SRAM figures
  rest on the typical-only model, so these are estimates.
* IR drop. At 1.25 x full load the unit's own drop is 9.95 mV on VDD and
  9.27 mV on VSS, and the worst tile's 2.33 and 2.31 mV, so 12.28 and
  11.58 mV added, against 21.0 mV (release 1.1: 13.62 and 13.32 mV). The
  chip's bumps, package and grid come on top.
* Spare cells. 52 groups in each tile and 24 in the top, each a NAND2x1,
  NOR2x1, AOI22x1, INVx2, BUFx2 and SDFHx1 beside a TIELOx1 that ties all
  their inputs, outputs open, off the scan chains. They are named
  spare_G_K (K = 0 for the tie cell) with tie nets spare_G_tie, so
  ``get_cells spare_*`` or a search of the netlist for ``spare_`` finds them, and
  the tile's own report lists each with its place (spare_cells.rpt of the
  placement). A metal-only fix cuts a group's inputs from its tie net and
  wires them in.
* Constraints. The shipped SDC of every release is now one plain SDC file a
  mode, with no Tcl. The derivative's tile views were characterised with its
  own port shares (specification, Compact derivative, Tile port budgets).

Placement
=========

Outline and orientation
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Figure
     - Value
   * - outline
     - 509.112 x 318.060 um (161,928 um2), origin at the south-west corner
   * - signal pins
     - 392 on the south edge (M5), 114 on the west edge (M4), none on the
       north and east edges
   * - supply pins
     - VDD and VSS straps on M9 over the whole outline, nothing else
   * - layers used inside
     - signals on M2 to M7, supply grid on M1, M2 and M7 to M9 (with M5 and
       M6 straps over the SRAMs)
   * - corners signed off
     - SS (0.63 V, 100 C), TT (0.7 V, 25 C), FF (0.77 V, 0 C)

Place every unit in R0. The link pins along the south edge are in a fixed
order from west to east, and the cluster-growth and Pauli-frame blocks are
laid out to abut them in that order. MY and R180 reverse the order along the
edge, and MX and R180 move the link pins to the north edge. The unit, its
views and its IR analysis have only been built and checked in R0.

Put the unit's origin on a multiple of 0.576 um in x and 0.192 um in y. That is
the grid the unit uses for its own tiles and SRAMs, a common multiple of the
track pitches, and with the platform's track definitions it keeps the unit's
pins on the chip's tracks.

Keep-outs and halos
-------------------

The abstract blocks M1 to M8 and the threshold-voltage implant layers over the
whole outline, so the chip can place no cells and route no signals over the
unit. M9 holds only the supply straps. The abstract leaves M9 open between
them, but chip wiring there has never been checked against the grid and the
bumps, so we suggest keeping chip signals off the unit altogether.

Inside, the unit keeps a 2 um halo around each tile and SRAM, and we suggest
the chip keeps the same 2 um between its own cells and the unit's west, north
and east edges. The layout reaches slightly past the outline. The bottom row's
cell and rail shapes lie up to 0.022 um below the south edge, and the M9
straps run 0.009 um past the north and south edges (the abstract's
obstructions run from y = -0.027 to 318.069 um). A block that abuts the south
edge exactly must allow for this. No abutment has been checked against the
design rules yet.

South edge: cluster and correction links
----------------------------------------

All 392 south pins are on M5, 0.024 um wide and 0.4 um deep, at a 0.192 um
pitch. The cl\_ link and the pf\_ handshake sit together at the centre, where
the write path to the SRAMs starts. Each tile's 16 correction bits leave right
under that tile, from 16 output registers fenced into a 10 x 8 um box just above
their pins. From west to east:

.. list-table::
   :header-rows: 1
   :widths: 38 30 32

   * - Pins, in order
     - x (um)
     - Note
   * - pf_data[16j + b], b = 0 to 15, for j = 0 to 3
     - 43.452 + 59.904 j + 0.192 b
     - centred under tile j
   * - cl_valid, cl_first, cl_ready
     - 229.116, 229.308, 229.500
     -
   * - cl_data[i], i = 0 to 127
     - 229.692 + 0.192 i
     - half-beat for SRAMs 0, 2, 4, 6
   * - core_rst_n, core_clk
     - 254.460, 254.652
     - one free track on either side
   * - cl_data[128 + i], i = 0 to 127
     - 255.036 + 0.192 i
     - half-beat for SRAMs 1, 3, 5, 7
   * - pf_valid, pf_first, pf_ready
     - 279.612, 279.804, 279.996
     -
   * - pf_data[16j + b], b = 0 to 15, for j = 4 to 7
     - 43.452 + 59.904 j + 0.192 b
     - centred under tile j

For example, pf_data[99] (tile 6, b = 3) is at x = 43.452 + 359.424 + 0.576 =
403.452 um. The floorplan report of the build lists every pin's position.

Note that core_rst_n and core_clk sit in the middle of the cl_data pins. A
block that abuts the whole centre has to bring them through, either as
feedthroughs from the chip's tree and reset or from its own clock tree. The
second makes the balance described under Clocks easy, because the
neighbour's registers and the unit's clock pin then hang on one tree.

West edge: bus, test and scan
-----------------------------

The 114 west pins are on M4, 0.4 um deep, at a 0.384 um pitch, starting at
y = 3.996 um. The n-th pin in the order below (n from 0) is at
y = 3.996 + 0.384 n.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Pins, from south to north
     - y (um)
   * - scan_en, scan_in[0..5], scan_out[0..5]
     - 3.996 to 8.604
   * - test_clk, test_rst_n, test_tms, test_tdi, test_tdo, test_mode
     - 8.988 to 10.908
   * - fabric_clk, fabric_rst_n
     - 11.292, 11.676
   * - ahb_hsel, ahb_hready, ahb_hwrite, ahb_htrans[0..1], ahb_hsize[0..2],
       ahb_hburst[0..2], ahb_hprot[0..3], ahb_haddr[0..11], ahb_hwdata[0..31]
     - 12.060 to 34.332
   * - ahb_hreadyout, ahb_hresp, ahb_hrdata[0..31]
     - 34.716 to 47.388

The bus and test logic of the unit is fenced into the south-west corner, under
tile 0, so these pins reach it over a few tens of microns.

Supply: grid and bumps
======================

The unit has no power ring and no supply pins on its edges. Its grid is fed from
a bump array over the whole block, and the chip's bumps must land on it.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - row
     - rails along the standard-cell rows
   * - M7
     - 0.544
     - 10.8
     - straps over the whole unit, crossing the tiles' M6 supply pins and the
       SRAM straps
   * - M8
     - 1.6
     - 12.5
     - horizontal straps, a VDD and VSS pair about each bump row
   * - M9
     - 1.6
     - 12.5
     - vertical straps, full height, a VDD and VSS pair about each bump
       column. These are the unit's only VDD and VSS pins.

The pitch is that of one net. On M9 the VDD straps are centred at
x = 6.881 + 12.5 k um (41 straps) and the VSS straps at x = 13.131 + 12.5 k um
(40 straps), each from y = -0.009 to 318.069 um.

The bumps are 16 um pads on a 50 um square grid, 10 columns by 7 rows, centred
on the unit:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Figure
     - Value
   * - bump centres
     - x = 29.556 + 50 c (c = 0 to 9), y = 9.030 + 50 r (r = 0 to 6)
   * - nets
     - VDD where c + r is even, VSS where it is odd, so 35 of each. The bump
       at the south-west corner, (29.556, 9.030), is VDD.
   * - connection
     - each pad lands on the M9 strap of its own net under it

Every pad covers at least one strap of each net, because the straps of one
net repeat every 12.5 um and a pad spans 16 um. The IR analysis of top route 5
fed each net only at the pads of this pattern, at points 2 um apart along the
strap under each pad (280 points a net). The unit expects the chip's bumps on
exactly these 70 sites and nets. Other sites or another pattern would still
connect, but the drop has not been analysed for them.

For the 16 units this means the chip's bump array must line up with each unit's
sites. With a chip-wide array that alternates VDD and VSS, units spaced by an
even number of bump pitches in each direction (for example 600 um across and
400 um up) all see the same pattern. At an odd spacing the pattern of every
other unit flips.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 22 18 45

   * - Clock
     - Period
     - Pin
     - Domain
   * - core_clk
     - 1.176 ns (850 MHz)
     - south, x = 254.652
     - window, buffer, sequencer, packer, MBIST
   * - fabric_clk
     - 2.0 ns (500 MHz), asynchronous to core_clk
     - west, y = 11.292
     - AHB-Lite slave
   * - test_clk
     - 10 ns
     - west, y = 8.988
     - test access controller, and every flop while shifting (100 MHz)

With test_mode = 1 (shift and capture) the root clock multiplexers of core_clk and
fabric_clk pass test_clk, so every flop of the unit is clocked by test_clk and
core_clk and fabric_clk are not used.

Insertion delay
---------------

The chip sees each unit as one clock sink per clock pin. The table gives the
delay from the pin to the unit's registers, midway between early and late
arrival, so that the chip can balance the 16 units and their neighbours.

.. list-table:: Clock arrival after the pin (ps), top route 5
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Sinks
     - SS
     - TT
     - FF
     - Source
   * - core_clk, mean over the unit's own registers (port budgets refer to it)
     - 515.0
     - 380.0
     - 303.5
     - sign-off
   * - core_clk, tile registers (tile pin plus the tile's own tree)
     - 516 to 521
     - 378 to 384
     - 301 to 307
     - flow's final report
   * - core_clk, SRAM clock pins, taken early on purpose
     - 413 to 436
     - 301 to 319
     - 237 to 252
     - flow's final report
   * - fabric_clk, mean over the bus registers
     - 192.5
     - 138.7
     - 108.2
     - sign-off
   * - test_clk, mean over the test access controller
     - 567.0
     - 416.7
     - 330.3
     - sign-off
   * - test_clk in shift, mean over every flop
     - 614.1
     - 454.2
     - 363.5
     - sign-off

The registers behind the link ports see core_clk within 18.4 ps of the mean
at SS (410 registers), which leaves most of the 58.8 ps that sign-off allows.
The bus registers are within 7.6 ps of their mean. The flow's final report
(2,520 sinks) gives a core_clk mean of 484.8 ps at SS and the project's
metrics check (2,492 registers) 485.1 ps. Sign-off's mean is about 10 ps
later, and we have not traced the difference. Use the sign-off figures,
which the constraints refer to.

To balance a unit with its neighbours, treat its core_clk pin as a sink with
the insertion delay of the first row. The cluster-growth and Pauli-frame
registers that talk to the unit should then see the clock at the same time as
the unit's own registers. The unit's Liberty views carry the spread as minimum
and maximum clock tree paths on each clock pin.

The 16 units exchange nothing over core_clk, so skew between units only
matters to the chip's own logic. fabric_clk and test_clk, however, reach all
16 units from one bus and one tester, and those paths need the chip to balance
the units against each other.

Port budgets
------------

Every budget counts from the unit's mean register arrival of its clock, as in
the table above, not from the clock pin. It is the part of the cycle the
outside may use, with a minimum of 0.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Ports
     - Clock
     - Outside
     - Signed-off margin (release 1.1)
   * - cl_valid, cl_first, cl_data, pf_ready
     - core_clk
     - 470 ps
     - setup +145.5 ps at SS (pf_ready), hold +34.1 ps at FF (cl_first)
   * - cl_ready, pf_valid, pf_first, pf_data
     - core_clk
     - 470 ps
     - setup +282.0 ps at SS (pf_valid), hold +47.9 ps at FF (pf_data[11])
   * - ahb\_ inputs and outputs
     - fabric_clk
     - 1,000 ps
     - setup +326.0 ps at SS (ahb_haddr[11]), hold +17.4 ps at FF
       (ahb_hwrite)
   * - test_tms, test_tdi, test_tdo
     - test_clk
     - 2,000 ps
     - setup +2.76 ns at SS (test_tdo), hold +21.3 ps at FF (test_tdi)
   * - scan_in, scan_out, in shift
     - test_clk
     - 2,000 ps
     - setup +7.27 ns at SS (scan_out[5]), hold +12.4 ps at FF (scan_in[0])
   * - scan_en, test_mode
     - none
     - static
     - held constant in each mode
   * - core_rst_n, fabric_rst_n, test_rst_n
     - none
     - asynchronous
     - recovery at the core reset synchroniser +913.7 ps at SS

The margins are the worst port paths in the per-endpoint slack tables of the
sign-off run of the top after the ECO (run record "Release 1.1 sign-off"), in
the functional mode except for the scan ports.

For the link, 470 ps of the 1,176 ps cycle is the neighbour's. It covers the
neighbour's clock to output and logic, the wire to the pin, and any skew
between the neighbour's clock and the unit's mean arrival. With the neighbours
abutting, the wire is short, and the unit keeps the other 671 ps (after the
35 ps uncertainty) for its own side. Hold is the tighter side. The unit takes
its input data as changing no earlier than its mean arrival, and a neighbour
that captures the unit's outputs later than that mean uses up the 47.9 ps of
output hold margin, together with its own hold time.

The AHB ports share the 2,000 ps fabric_clk cycle half and half. The chip's
bus fabric must bring address, control and write data from its registers to
each unit's west pins, and the read data, ahb_hreadyout and ahb_hresp back,
within 1,000 ps, skew included. At SS in ASAP7 a few hundred microns of wire
need buffering, so the chip should buffer close to each unit.

Every budget assumes that each input is driven by a BUFx4_ASAP7_75t_R and that
each output sees 5 fF. Nothing larger than a short wire and one input pin may
hang on an output, so the chip must buffer next to every output pin whose load
is longer than that. Sign-off holds transitions to 320 ps inside the unit.

Resets and start-up
===================

Each clock domain has its own active-low reset. Assertion is asynchronous at
every port. A reset of one domain leaves the other two running, and the
interface document gives what each one clears (the Sicily-SWD interface,
section Resets).

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Reset
     - Release
     - Notes for the chip
   * - core_rst_n
     - through a reset synchroniser, second core_clk edge after the pin
       rises
     - core_clk must run while the reset is low, because the core's flops take
       it as a synchronous reset. cl_ready and pf_valid fall at the first edge.
       A beat offered at that edge is lost, and a round being sent is cut short.
   * - fabric_rst_n
     - through a reset synchroniser, transfers taken normally from the third
       fabric_clk edge
     - ahb_hreadyout is 1 during the reset, and a transfer to this unit ends
       with ERROR and has no effect. Traffic and the counters carry on, and a
       flush or clear already passed to the core finishes.
   * - test_rst_n
     - at once, with no synchroniser (IEEE 1149.1 TRST)
     - Clears the test access controller and the MBIST run bit. Release it
       away from a rising test_clk edge, or with test_clk stopped.

The testbench asserts all three together with every clock running, then
releases test_rst_n after 23.3 ns, fabric_rst_n 8.4 ns later and core_rst_n
10.2 ns after that (core_rst_n low for about 35 core_clk cycles). This is the
order we have verified, and we suggest the chip follows it. Shorter resets
have not been simulated. At power-up core_rst_n and fabric_rst_n must be low
together for at least 4 fabric_clk cycles, because only both resets together
clear the requests between the two sides.

In mission mode tie test_mode and scan_en low. test_rst_n may be held low, or
released with test_clk idle, because the test access controller then keeps
MBIST off.

Configuration before traffic
----------------------------

cl_ready stays low after a core reset until the core has captured a
configuration. The fabric side sends its CONFIG value to the core by itself
after a reset of either side, so with the reset value (0x3, both boundaries
enabled) cl_ready rises shortly after both resets are released, with no bus
write at all.

A patch that needs another boundary setting must therefore write CONFIG before
its first round arrives:

1. Read ID (0x000) until it ends OKAY, since a transfer during the unit's
   fabric reset ends with ERROR. It must read 0x5357_0001.
2. Write CONFIG (0x004): bit 0 enables the east boundary, bit 1 the north
   boundary.
3. Read STATUS (0x00C) until bit 3 (configuration pending) is 0, bit 2 (core
   in reset) is 0 and bit 0 (core ready) is 1.
4. Only then let the cluster-growth block send.

Every GROW issued after STATUS bit 3 reads 0 uses the new value. A GROW
during the transfer may use either value.

At the end of a stream the last three rounds stay in the window until more
rounds push them out. Write 1 to CONTROL (0x008) to flush them, and wait for
STATUS bit 1 to clear. The other registers are read-only counters (the
Sicily-SWD interface, section Registers).

Each unit decodes a 12-bit byte address, so a 4 KB window on the chip's bus is
enough for each unit. Words outside 0x000 to 0x028 answer with ERROR.

Test access
===========

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 15 13 13 59

   * - Mode
     - test_mode
     - scan_en
     - Effect
   * - func
     - 0
     - 0
     - Mission mode. core_clk and fabric_clk drive their domains.
   * - shift
     - 1
     - 1
     - every flop on test_clk through the root clock multiplexers, every clock
       gate open, the scan chains shift
   * - capture
     - 1
     - 0
     - every flop on test_clk, the flops load their functional data and the
       clock gates follow their enables. The tile root gates stay open through
       test_mode.

func and shift are the sign-off modes. Capture is timed by the project's flat
timing check of the unit, at SS and FF, with every flop on test_clk and the
functional crossings timed as ordinary paths. The test_clk tree reaches both
root multiplexers balanced, so the crossings keep at least 71.5 ps of hold at
SS and 30.2 ps at FF, and capture needs no masks. The worst capture hold is
+7.4 ps at FF, on a scan input, as in shift (run record, capture timing).

Test access controller
----------------------

Each unit has its own IEEE 1149.1 controller on test_clk, test_tms, test_tdi
and test_tdo. The instruction register is 4 bits, captures 4'b0101 and holds
IDCODE after reset. Data shifts in and out bit 0 first.

.. list-table::
   :header-rows: 1
   :widths: 15 18 10 57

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
     - the run bit. Capture-DR loads it and Update-DR sets it to the bit
       shifted in.
   * - 4'b1001
     - MBIST_STATUS
     - 9
     - captures {fail[7:0], done}
   * - 4'b1111 and all others
     - BYPASS
     - 1
     - captures 0

All 16 units return the same IDCODE. test_tdo is driven low outside Shift-IR
and Shift-DR, never left floating, so the units' test_tdo pins cannot be wired
together. Chain them (test_tdo to the next unit's test_tdi, with test_tms and
test_clk shared) or select one at a time. test_tdo changes on the falling edge
of test_clk.

Memory test
-----------

MBIST runs March C- on all eight SRAMs of a unit in parallel, once on an all-0
background and once on all-1, 5,120 operations a macro at one a core_clk
cycle, so about 6 us at 850 MHz. It needs core_clk running and the core out of
reset.

1. Shift 1 into MBIST_CTRL. At the third core_clk edge after run rises, MBIST
   becomes active, and cl_ready falls at the next edge. STATUS bit 4 is set.
2. MBIST is granted the SRAMs in the cycle after one in which it is active,
   cl_ready is 0 and no step, prefetch or beat write is in progress (a LOAD
   may run beside the grant). With the unit idle, this is the third cycle in
   which MBIST is active. The packer keeps sending.
3. After both passes the buffer is emptied. Rounds waiting in it, and a partial
   round, are dropped without being counted. The rounds in the window and a
   staged round are kept.
4. Read MBIST_STATUS until done is 1. A 1 in fail[j] marks SRAM j as faulty.
5. Shift 0 into MBIST_CTRL. done and fail clear, and cl_ready can be 1 again
   from the third core_clk cycle after the edge at which MBIST sees run fall.

The test is therefore for a stopped stream. If MBIST sees run fall after the
first cycle of the grant, the test is aborted and the buffer is still emptied;
if it sees run fall no later than that cycle, the buffer is kept. The
interface document (MBIST) gives the edges of both cases.

The 16 units can run their tests together, but note the power. MBIST accesses
every SRAM in every cycle, which at the specification's 1.5 mW per access a
cycle is 12 mW a unit, against 0.4 mW at the workload. Neither the power nor
the IR drop of the memory test has been simulated. The IR margin case counts
every SRAM at 1.5 mW and every other cell at 1.25 times its full-load power,
and static drop adds linearly over the loads, so a memory test with the tiles
idle stays below that case's 13.62 mV. The one share that this bound leaves
out is that of the MBIST controller itself, which is idle at full load.

Scan
----

The unit has full scan with muxed scan flops, six chains from scan_in[k] to
scan_out[k] on the west edge, shifted on test_clk at up to 100 MHz. The test
access controller, the reset synchronisers and the first stage of every
synchroniser are off the chains. A lockup latch, open while its launching
clock is low, stands wherever a chain passes from one clock tree to the next.

The chains, as the layout's chain report of top route 5 gives them:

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

A pattern takes 5,096 shift cycles and one capture, about 51 us at 100 MHz.
The split of the core_clk flops follows their placement, so it can move by a
few flops from one build to the next.

The kit's scan flops have only a QN output, so every flop passes the
complement of the bit it holds. Whether a whole chain inverts also depends on
the inverters and buffers the layout put between flops. Take each chain's
polarity from the netlist, where the project's scan shift check traces it. On
top route 5 it found chains 0, 2 and 5 true and chains 1, 3 and 4 inverted
(release 1.0 sign-off run).

The 16 units share one netlist, so one pattern set serves them all. The chip
can broadcast scan_in to several units as long as it observes each unit's
scan_out on its own.

Power and IR drop
=================

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Figure
     - Value
     - Run
   * - power at full load, TT, with each tile at its own 5.44 mW and the
       SRAM view's own power
     - 64.4 mW (estimate)
     - top route 5, release 1.0 sign-off
   * - full, quarter and idle load
     - see the Sicily-SWD specification, section Power
     -
   * - static IR drop at full-load power, VDD / VSS
     - 1.08% / 1.00% (7.6 / 7.0 mV, estimate)
     - top route 5, release 1.0 sign-off
   * - static IR drop at 1.25 x full load
     - see the Sicily-SWD specification, section Power
     -

The full-, quarter- and idle-load figures and the drop at 1.25 times full load
are kept in the specification's Power section, with the limits they are held
to. The drop above is the unit's own, from the M9 feed points to the cells
with ideal supplies at the bumps. The drop inside the tiles (0.27% at full load, tile
route 2) adds to it, and so do the chip's bumps, package and grid.

Views
=====

``make handoff`` writes the views from the signed-off databases into
``build/handoff/``, one folder a level. It reads each abstract and each timing
view back into a test design before it ends, and a manifest lists every file
with its size, checksum, run and commit.

.. list-table::
   :header-rows: 1
   :widths: 20 38 20 22

   * - View
     - Files of the unit (swd_top)
     - Corners
     - Made from
   * - layout
     - swd_top.gds
     - one
     - top route 5, with the tile of tile route 2 inside
   * - abstract
     - swd_top.lef
     - one
     - the database of top route 5
   * - timing
     - swd_top_slow.lib, swd_top_typical.lib, swd_top_fast.lib
     - SS, TT, FF
     - top route 5, func mode
   * - netlist
     - swd_top.v, with the scan chains, the tiles as instances
     - one
     - top route 5
   * - parasitics
     - swd_top_slow.spef, swd_top_typical.spef, swd_top_fast.spef
     - one extraction
     - top route 5
   * - constraints
     - swd_top_func.sdc, swd_top_shift.sdc
     - func, shift
     - the project's constraints, one file a mode, with the reference
       registers resolved on top route 5
   * - databases
     - swd_top.def, swd_top.odb
     - one
     - top route 5

The tile's folder holds the same set for swd_tile (tile route 2), which the
chip needs only for flat timing or for a netlist simulation of the unit.

What the views leave out
------------------------

* The SRAMs are a placeholder. fakeram_256x128 comes as an abstract and a
  typical-only timing model, and in the unit's GDS it is an empty cell, which
  design rule and layout checks took as its LEF pins. The memory's layout and
  models at every corner must come with the memory itself.
* Because the SRAM model is typical only, the unit's slow and fast Liberty
  views, every path through an SRAM (timed with a 10% derate), and every power
  and IR figure that includes the SRAMs are estimates.
* The Liberty views cover func mode only. Shift and capture are not in them,
  and the shift constraints stand alone for shift.
* The shipped constraints stand alone. Each clock's port delays count from
  the clock pin of one register (-reference_pin), the register nearest the
  clock's mean arrival at SS, TT and FF together on the final layout. Another
  reference register with the same arrival can still move a port's slack by a
  few picoseconds, because it shares a different part of the tree with the
  port registers. The files hold for these layouts only and must be resolved
  again after any change to a clock tree. They were read back in the layout
  tool's timer only, where they give the same port slack as the project's
  constraints. In OpenSTA, an input delay that has
  a reference pin should not be replaced or unset, because the timer can fail
  some time after that.
* The kit has one set of extraction rules, so the three SPEF files hold the
  same extraction, and the corners differ only in their cells.
* The kit has no LVS deck. The LVS check traced the GDS metal to the cells'
  pins with no device extraction, and took the tile as its pins.
* Design rules were checked on a drawn sample of the die (327 of 1,632
  windows). 265,934 markers in 17 rules that the kit's stock blocks also break
  were not judged.
* IR drop is static only. Dynamic drop, electromigration and glitch power were
  not analysed.
* The tile's own hold margin is 4.8 ps (tile route 2), at a lane port against
  its -10 ps budget. Flat timing of the unit keeps more than 80 ps there (run
  record, flat timing trace).
* Every unit returns the same IDCODE, and test_tdo is driven low outside
  shift rather than released, so the units' test_tdo pins cannot be wired
  together.

Nothing has been run at chip level yet. No placement of 16 units, no abutment
with the neighbour blocks (neither design rules nor timing), no IR analysis
with the chip's bumps and package, and no timing of the AHB bus or the test
chain across the units.
