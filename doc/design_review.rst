========================
Sicily-SWD design review
========================

Before any design work the plan was checked in independent passes that were
given only the requirements and the plan. Each pass worked concrete cases
through it (ordinary operation, limits, errors and mode changes, and the
budgets), and each fault below was shown with a failing case before the plan
was fixed. The last column names the check that now covers the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 21

   * -
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A U-shaped cluster crosses the edge between tiles 1 and 2 with E(3, 5)
       not grown. Column 3's label still reaches column 4, because E(2j+1, y)
       is stored only in tile j and the eastward lane had no spare code, so
       E(3, 5) is flipped without being grown. 4.4% of sampled windows
       differed from the reference.
     - serious
     - Each eastward lane carries the sending node's E bit, and the receiver
       masks the label with it.
     - directed (u_cluster), workload
   * - R2
     - A defect pair across a tile edge, one step after arrival. In the first
       GROW cycle the lane input registers still hold the last step's labels
       (84), which no node owns, so each node becomes the other's child, PEEL
       never finishes and the unit hangs.
     - serious
     - The first GROW cycle loads all lane input registers with the no-edge
       code and clears all parents, and PEEL lane words carry a tag.
     - directed (cross_pair), with the step watchdog in every run
   * - R3
     - COMMIT on the GROW settled flag. A chain N(0, 3) to N(0, 7) needs five
       PEEL cycles but settled rises at once. For about three cycles after
       each command the registered flags still belong to the previous phase,
       so GROW can end after one cycle.
     - serious
     - COMMIT takes the PEEL flags, which cannot fall once set. Each tile
       drives a flag only in its phase, and the sequencer ignores the
       flags in the command cycle and the three cycles after it.
     - the two sequencer assertions in every run, directed (long_chain)
   * - R4
     - After a core reset the window is empty and never fills, since a commit
       needs a full window, so after 256 rounds cl_ready stays low for good.
       At the end of a stream the last D rounds are not sent.
     - serious
     - A valid bit per slot, loads without a commit while a slot is free, and
       a flush request that retires the remaining rounds.
     - core_reset, flush
   * - R5
     - A core reset while idle. seq_en is 0, so the tiles see no clock edge
       and keep their old window while the sequencer counts it empty. In
       mid-traffic the gate closes on the edge at which the tile would take
       its reset.
     - serious
     - seq_en resets to 1 and stays 1 for 5 cycles after the reset is
       released.
     - core_reset; the bench's runs on the synthesised and routed netlists
       from three random starting states and from all ones (sign-off run
       "Top route 2")
   * - R6
     - The east boundary is disabled during GROW after node (15, 3) has taken
       label 0, so the cluster keeps the boundary label and PEEL flips a
       disabled edge. The core's copy of the configuration is also unknown
       after power-up.
     - serious
     - The core applies configuration only at GROW, from a full resend after
       either reset, and cl_ready stays low until the first capture (see also
       F2).
     - ahb, fabric_reset, flush
   * - R7
     - With test_clk stopped and test_rst_n low, synchronously reset TAP flops
       keep a power-up 1 in the MBIST run bit, which starts March C- during
       traffic. A deliberate MBIST start with 50 rounds pending corrupts
       rounds or fails good macros.
     - serious
     - The TAP, which holds the MBIST run bit, clears asynchronously on
       test_rst_n with no synchroniser and stays off the chains. MBIST runs
       only with cl_ready low and the sequencer idle, and empties the buffer
       afterwards.
     - test_reset, mbist; the netlists from random starting states (sign-off
       run "Top route 2"); the four-state reset simulation
   * - R8
     - An AHB counter read that starts in the two or three fabric cycles after
       core_rst_n falls passes the reset check, waits for an acknowledge that
       the reset blocks, and holds HREADYOUT low for the whole reset.
     - serious
     - A waiting access ends with ERROR as soon as the synchronised core reset
       flag rises. The flag has a separate synchroniser.
     - core_reset, ahb
   * - R9
     - At D = 4 a floor count (21 flops a node, the lane input flops and
       eleven-bit compare-selects) gives 24,900 cells and 3,970 um2, against
       21,000 cells and a 48 x 140 um outline holding 3,760 um2. A realistic
       count is about 40,000.
     - serious
     - First synthesis set D = 3. The tile is sized from its synthesised
       area, and the planned size is corrected to the measured one (Sicily-SWD
       specification, section Sizes and margins).
     - run record "First synthesis", floorplan check
   * - R10
     - With only the tile root gates, about 2,700 top flops keep their clock,
       1.9 mW against about 9.7 mW at full load. Idle is then 20% (the target
       is 15%) and quarter load exactly 40%.
     - serious
     - Every top register group is clock gated on its load enable.
     - power ratios of the idle, quarter and workload runs on the routed
       netlists (run record "Own checks 1")
   * - R11
     - If the write pointer advances on the handshake, beat 3 is written to
       macros 6 and 7 on the edge at which a prefetch reads them.
     - minor
     - The write pointer advances on the last macro write.
     - directed (cases back to back), workload. No check counts the
       collision itself.
   * - R12
     - After a core reset alone, the upstream block sends beats 2 and 3 of a
       cut round. A beat counter stores them as beats 0 and 1, and all
       later rounds are two beats off.
     - minor
     - Beats are dropped until cl_first, an early cl_first restarts the round
       at the same address, and both are counted.
     - core_reset, faults
   * - R13
     - cl_ready falls only at the first clock edge of a reset, so a beat
       offered on that edge is lost.
     - minor
     - Stated in the Sicily-SWD interface, section Resets.
     - core_reset
   * - R14
     - MBIST done and fail cross in separate synchronisers, so a fail from the
       last compare can be read as done with no fail.
     - minor
     - done rises 4 cycles after the last compare.
     - mbist, with a stuck bit forced late in the second pass
   * - R15
     - The write-data path was given as 250 um, but SRAM 7's far pins are
       about 330 um from the centre register.
     - minor
     - Figure corrected. The SRAM clocks are taken early for hold, and the
       path is estimated to close with about 500 ps spare.
     - placed slow-corner timing of the top (beat register to the SRAMs),
       the top's sign-off timing and flat timing (run record "Own checks 1")
   * - F1
     - A flush with rounds still in the buffer (rounds 0 to 3 in the window,
       4 to 6 buffered) cut the stream in the wrong place.
     - serious
     - The core records the last complete round accepted when the flush
       arrives, commits normally until that round is in the window, and then
       drains.
     - flush
   * - F2
     - With configuration loaded only after a COMMIT, a flush or a bus write
       waited forever once input had stopped.
     - serious
     - The core captures configuration into a holding register, acknowledges
       at once, applies it at the next GROW and raises cl_ready after the
       first capture. Flush has a separate request and acknowledge crossing,
       acted on while the sequencer waits.
     - flush

Every row's check now exists. The bench has twelve runs (workload, quarter,
idle, backpressure, core_reset, fabric_reset, test_reset, mbist, ahb, faults,
flush and directed), and all of them pass. The workload run sustains 32.66
cycles a round with rounds offered as fast as they are taken, and the
quarter-load run retires one round per 256 cycles. The two sequencer assertions that cover
R3 are part of the RTL, so they are checked in every run.

Some checks wait for a later run and have not been run yet:

* the power script on the idle, quarter and workload runs (R10),
* the IR analysis of the unit,
* simulation of the netlist from random starting states (R5 and R7).

One risk stays open. At D = 3 each tile edge carries 1,104 lane pins, which
share M4 and M6 with the tile's straps. The floorplan check finds every lane
pin opposite its neighbour's, but no routed tile has a run record yet.

Release 1.1: clear of the maxima
================================

Before the RTL change for release 1.1 was written, its text in the interface
document (CONTROL[1], STATUS[5], section "Clearing the maxima", the Resets
paragraph and the new rows of "Requests that meet") was reviewed in one more
independent pass, given only the requirements and that document. The pass
worked cycle-by-cycle cases with both clocks drawn out. The document was then
fixed, and the bench of release 1.1 covers each row. Two more wording errors
were found by the bench itself (C7 and C8).

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 21

   * -
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A second clear is written while the first is in flight and a counter
       read follows. The second handshake can start only when the first
       acknowledge has returned to 0, so the read waits up to 23 cycles,
       against the 14 the text gave, and the text did not say which clear the
       read waits for.
     - serious
     - The read waits for the last clear written before it, a queued one
       included. The figures are 8 to 12 wait states behind one clear and up
       to 26 behind a queued one.
     - ahb (second clear while STATUS[5] is set, read behind it)
   * - C2
     - Read straight after one clear. If the read waits for the whole
       handshake (acknowledge back to 0), it takes 12 to 18 cycles.
     - minor
     - The read asks for its snapshot as soon as the acknowledge reaches the
       fabric side, while STATUS[5] may still be set.
     - ahb (reads 0 to 7 cycles behind a clear, 4 to 9 wait states seen)
   * - C3
     - A core reset after the core has acknowledged: the reset drops the
       acknowledge, the handshake ends and STATUS[5] clears during the reset,
       where the text said it clears only after.
     - minor
     - Either outcome is stated, and both maxima read 0 after the reset.
     - core_reset (clear in flight at the reset, clear written in the reset)
   * - C4
     - MBIST starts during a step. The sequencer finishes that step, so a
       clear during MBIST can be followed by a COMMIT that raises
       LONGEST_STEP, where the text said MBIST never raises a maximum.
     - minor
     - A step finished after MBIST started still counts, and emptying the
       buffer never lowers FULLEST_BUFFER.
     - mbist (clear during MBIST, clear after the buffer was emptied)
   * - C5
     - A prefetch or a COMMIT close to the clear: the text gave one outcome
       "at C" but not where C falls against the ports.
     - minor
     - C ends at the third or fourth core_clk edge after the request rises,
       and an event in the cycle that may or may not be C falls on either
       side.
     - backpressure (clear swept across a COMMIT and a prefetch)
   * - C6
     - A read of CONTROL during a core reset: the ERROR list did not name it,
       the Resets table served only ID, CONFIG and STATUS.
     - minor
     - A read of CONTROL returns 0 with OKAY during a core reset.
     - core_reset
   * - C7
     - The text had the request rise at the second fabric_clk edge after the
       data phase ends. It rises one cycle after, so the bench's C came a
       fabric cycle late and found FULLEST_BUFFER at a level from before C.
     - minor
     - Wording corrected.
     - backpressure
   * - C8
     - A step's length reaches the maxima in the cycle after its COMMIT, so a
       step whose COMMIT is in the cycle before C still counts, where the
       text said only a COMMIT in C or later does.
     - minor
     - Wording corrected: the step whose COMMIT came in the cycle before C is
       the one C takes.
     - backpressure

Release 1.2: the 1,000 MHz grade
================================

The grade's budgets (specification, section 1,000 MHz grade) were worked
through in one more independent pass, given only the requirements, the plan
and that section. The pass recomputed each budget at 1,000 ps and timed the
first routed layouts of the grade read-only, the tile alone, the top with the
tile's views and the unit flat. Rows G1 to G5 are its findings. Row G6 was
found by the grade's first sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 21

   * -
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The sequencer inputs kept the 850 MHz split, 400 ps outside. On the
       first layout the top used 474 ps on seq_cmd[2] into tile 7 (flop
       clocked late, 139 ps to its output, six buffers over 230 um), 478 ps
       on rst_n into tile 0 and 409 ps on seq_en into tile 7. A tile that used
       its own slack would pass alone and miss flat by up to 102 ps.
     - minor
     - rst_n, seq_cmd, seq_en and cfg\_ get 480 ps outside, and the tile
       485 ps (205 ps for seq_en). round_load keeps 400 ps.
     - tile sign-off (slack, port budgets), flat timing
   * - G2
     - The results got 620 ps outside for about 320 ps of work. Tile 7's
       seq_settled used 624 ps: 243 ps of wire, 269 ps of logic in eight
       levels and 104 ps of clock skew.
     - minor
     - 650 ps outside and 315 ps in the tile, and the work corrected in the
       specification.
     - tile sign-off, flat timing
   * - G3
     - The write fan-out to SRAM 7 was estimated at 324 ps spare. The layout
       keeps 233 ps.
     - minor
     - Figure corrected. It still closes.
     - top sign-off (slack)
   * - G4
     - The SLVT swap's hold guard of 15 ps. Swapping east_lane[157] alone
       takes its hold slack at FF from 21.7 to 6.1 ps, 15.6 ps in one swap.
     - minor
     - Guard raised to 20 ps.
     - swap stage report, sign-off hold at FF
   * - G5
     - The plan compared SLVT with LVT only, but over half of a tile's cells
       are RVT, which SLVT beats by 28 to 40% and out-leaks about 40 times.
       A tile with 20% SLVT leaks about 0.05 mW at TT, not 0.038 mW.
     - minor
     - Vt plan and leakage figures corrected. Idle stays near 2.5%.
     - power ratios (idle)
   * - G6
     - The bench's fabric_reset run, at a core period of 1.0 ns. After both
       resets it waits for cl_ready and then reads STATUS at once. STATUS
       bit 0 follows cfg_valid through a two-flop synchroniser on
       fabric_clk, which the interface document lets lag by two fabric_clk
       cycles. cfg_valid rose one core cycle before cl_ready, and the read's
       address phase fell on the second fabric_clk edge after cl_ready rose,
       the edge at which bit 0 leaves the synchroniser. The read sees 0x08
       and the run fails, on the RTL and on both netlists.
     - serious
     - The bench polls STATUS after both resets until bit 0 is set, and
       fails if a read whose data phase ends 4 or more fabric_clk edges
       after cl_ready first rose still sees it clear, or if bit 2 is set.
       The interface document (Registers, STATUS) states that bound. The
       RTL is unchanged.
     - fabric_reset run at 1.0 and 1.176 ns on RTL and both netlists, with
       and without the ECO's bench patch; planted faults status_ready_stuck
       and status_ready_late (run record "Release 1.2 sign-off")

Release 1.3: the compact derivative
===================================

The derivative's plan (specification, section Compact derivative) was worked
through in one more independent pass, given only the requirements and that
section, with the kit's LEF and Liberty files to check pitches and cell sizes.
The pass recomputed the outline, bands, pins, budgets, IR and the spare-cell
rule. Rows C1 to C13 are its findings. It also confirmed the tile and unit
outlines, the band sum, the lane bands against the M6 straps (0.67 um of
clearance to spare), eight M5 pairs, every port share adding to 1,141 ps,
the west pins ending below the sequencer channel, and the spare groups'
legality for scan, equivalence, four-state simulation and LVS.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 21

   * -
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The requirements start tiles at 56% utilization. The netlist of
       3,898.3 um2 fills 64.0% of the 6,093.9 um2 core, and no 6,500 um2
       tile with 1.08 um margins can start below 63.3%. Holding 56% needs a
       core of 6,961 um2 and a unit of about 144,400 um2, so both area goals
       would fail.
     - serious
     - The specification states the departure and its reason, with the
       placed (73.5%) and routed (75.7%) figures. The derivative's die-area
       goals stand.
     - floorplan check (utilization), tile sign-off (size, goals)
   * - C2
     - The lane shares read as 575 ps on each side, and 2 x 575 = 1,150 ps
       is more than the 1,141 ps of the cycle.
     - minor
     - Wording only. Each tile keeps 565 ps inside and sees 575 ps outside,
       which is the channel's 10 ps and the neighbour's 565 ps.
     - flat timing (lanes, setup at SS)
   * - C3
     - The bump count depends on where the 50 um array sits on the unit. A
       9 x 5 array leaves one rail 22 bumps and the top about 16.4 mV at
       1.25 x, over its own 14.0 mV share. Even 9 x 6 gives about 13.4 mV,
       96% of that share, which the plan compared only with the 21.0 mV sum.
     - serious
     - The floorplan places the 9 x 6 array and writes the feed points, the
       integration notes give the array's origin on the unit, and each level
       is judged against its own share.
     - top sign-off (ir), IR margin (own check)
   * - C4
     - 0.131 um is not the widest south pin step: without an end keep-out
       0.145 um fits all 249 pins. After snapping, some pins on one layer
       stand exactly five M5 tracks apart, not more.
     - minor
     - Wording corrected: the floorplan shrinks the step by 2% from
       0.288 um until both sides fit, which stops at 0.131 um. Five tracks
       meet the M5 spacing.
     - floorplan check (pins), tile sign-off (drc, pins)
   * - C5
     - The requirements plan window depth 4. At depth 4 the 64 lane bands
       of 2.21 um are below the 2.30 um that pins and straps need.
     - minor
     - Stated: the derivative is fixed at depth 3, and depth 4 would need a
       tile about 147 um high. The floorplan stops on a band that is too
       narrow.
     - floorplan (lane band check)
   * - C6
     - The width limit is about 46.3 um, not 46.6 um, and the chosen 45.9 um
       is not the widest tile: 856 sites by 520 rows (46.224 x 140.40 um,
       6,490 um2) meets both goals on the same pitch.
     - minor
     - Figure corrected and the choice described as near the widest. The
       layouts stay at 45.9 um, which already routes clean.
     - tile and top sign-off (goals)
   * - C7
     - 364 spare cells are 1.7% of the mission's 21,000 cells a tile, not
       1%.
     - minor
     - The share is now given against the measured cells (1.0% of 36,372 a
       tile, 1.0% of the top's 16,335), with the spare area.
     - floorplan check (spare cells), metrics
   * - C8
     - The spare flops' tied clock pins show up as unclocked registers, 52
       a tile and 440 flat.
     - minor
     - Stated in the specification with the reason. Their D, SE and SI are
       constant, so no endpoint is unconstrained.
     - tile and top sign-off (clocks, constrained)
   * - C9
     - The tile's IR estimate of 3.3 mV ignores the 12% higher power density
       of the smaller tile, which gives about 3.7 mV.
     - minor
     - Figure corrected. It stays inside the tile's 7.0 mV at 1.25 x.
     - tile sign-off (ir), IR margin
   * - C10
     - The 47,674 um2 quoted for the top's cells is the row area of the
       whole top. The south band alone is about 18,100 um2.
     - minor
     - Both areas given. The top's cells fill about 12% of the south band.
     - top placement (floorplan report)
   * - C11
     - The west fence is 41.1 um high against 152 whole rows (41.04 um), and
       the SRAM row would sit off the 0.576 um macro grid.
     - minor
     - None needed. The macro grid is 0.576 um across and 0.192 um up, and
       41.088 um is on it. A fence over a partial row only blocks it.
     - top sign-off (placement, macros)
   * - C12
     - SRAM 0's 267 signal pins face west, into the corner where the upper
       west pins (y = 41 to 47 um) also run.
     - minor
     - None needed. SRAM 0 stands R0 at x = 39.5 um, its pins facing its
       slice's logic as in release 1.0, and the corner west of it carries
       only the routes of the top 17 west pins. The first global route had
       no overflow there.
     - top routing (overflow, DRC)
   * - C13
     - The requirements say every cell serves the function, and the plan
       adds 3,080 spare cells across the unit.
     - minor
     - The specification states the exception and its reason (a fix in
       metal alone needs gates in place).
     - specification, Spare cells

Every run named in the last column passed on the layouts of run record
"Compact layout 1", in the workspace and in the clean-checkout run of run
record "Release 1.3 sign-off", and again on the unit of run record "Compact
layout 2". The lane band check (C5) and the floorplan
report (C10) ran only as part of the layout, with no depth-4 or failing case.

Fabric reset mends
==================

Two faults of a fabric reset alone were found in the function of releases 1.1
to 1.3 (rows F1 and F2). Their mend in the register block, and the interface
document's new text for a fabric reset, were then worked through in one more
independent pass, given only the requirements and that text. Rows F3 to F9
are its findings. The pass also worked the release edges, a multi-slave bus,
a request held through resets of 1 to 10 cycles at every phase of its
handshake, a stalled flush, a clear followed by a counter read, CONFIG writes
around the reset and power-up, and found them sound.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 21

   * -
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A flush is stalled by pf_ready low, a fabric reset clears the request,
       and a second CONTROL write raises a new one while the core is still in
       the first drain. The core acknowledges the old flush, which the
       fabric side takes for the new one, so rounds 9 to 11 of 12 stay in the
       window with STATUS[1] clear.
     - serious
     - A request already passed to the core is held through a fabric reset
       until acknowledged, for all four handshakes, so the next one starts
       only after it has finished.
     - bench, flush run (flush after a fabric reset)
   * - F2
     - Another slave's data phase ends during this unit's fabric reset while
       its address phase is on the bus. The write of CONFIG or the read of ID
       is taken, then dropped by the reset, and ends OKAY with no effect.
     - serious
     - ahb_hreadyout is 1 in reset and every transfer taken in it, or a
       counter read it leaves waiting, ends with ERROR.
     - bench, fabric_reset run (second slave); reset check
   * - F3
     - The Resets row said ahb_hreadyout 1 and ahb_hresp OKAY in reset,
       which contradicts the ERROR response to a transfer taken then.
     - minor
     - The exception is stated in the row and the port table, and the
       response is given edge by edge.
     - interface, Resets
   * - F4
     - A write, an ERROR or a waiting counter read in progress at the first
       edge of the reset had no stated outcome.
     - minor
     - Given edge by edge. An ERROR in progress finishes, a waiting read gets
       a two-cycle ERROR, and a write ending at edge 1 completes OKAY with
       the reset value taking over.
     - interface, Resets
   * - F5
     - A clear or flush written while another was in flight is dropped by
       the reset, against the rule that every clear write is followed by a
       clear that acts after it.
     - minor
     - The rule is stated with the reset as its exception, and software
       writes CONTROL again after a fabric reset. The design is unchanged.
     - interface, Resets and Clearing the maxima
   * - F6
     - STATUS[3] after a fabric reset was not given while the held transfer
       and then the resend of 0x3 are pending.
     - minor
     - Bit 3 is set from the first edge of the reset until the resend is
       acknowledged.
     - interface, STATUS
   * - F7
     - "Only both resets together" had no cycle definition, and a fabric
       reset that starts within about two fabric_clk cycles of the end of a
       core reset can clear a request that the core, already out of reset,
       has begun to acknowledge. A later request can then take that
       acknowledge.
     - minor
     - The clear is defined at a fabric_clk edge with the core reset flag
       set. The narrow overlap is not mended and stays a listed weakness.
     - interface, Resets (weakness in the README)
   * - F8
     - The specification's crossing table had no row for the clear, and its
       reset paragraph put every fabric flop on the synchronous reset.
     - minor
     - Row added, and the request flops are named as the exception.
     - specification, Clocks, resets and modes
   * - F9
     - Whether a held handshake runs on through the reset, and the wait of
       the first counter read after it, were not given.
     - minor
     - It runs on, and that read has up to 12 wait states.
     - interface, Resets

Rows F1 and F2 are covered by the runs named, which passed in the sign-off
runs of the compact levels in run record "Compact layout 2", and fail on the
register block before the mends.
