ECO 1: the maxima clear of release 1.1 on the routed top
========================================================

Release 1.1 adds the clear of LONGEST_STEP and FULLEST_BUFFER (CONTROL[1],
STATUS[5]) to the signed-off top of release 1.0 as a functional ECO. rtl/
stays as released. ``eco/rtl.patch`` changes swd_regs and swd_regs_core,
``make layout-eco`` applies it to a copy under ``build/swd_top_eco/src``,
synthesises the patched top with the released script's settings and the
ECO's constraints, and then works on release 1.0's final database
(``flow/swd_top/eco.tcl``). The tile is not touched.

How the cones were found
------------------------

Synthesis restructures logic that the patch did not touch. A first
comparison by structure found 183 changed endpoints in the register block
alone, most of them counters whose RTL had not changed, and the address
decoder of the arrival buffer outside it. ``flow/eco/netlist_cones.py``
therefore compares the two netlists by function: every register input,
clock gate enable, macro input and output port is simulated in both on the
same 4,096 random values at its leaves. That left exactly what the patch
changes::

    changed endpoints 20   (snapshot_req, ahb_hrdata[5], longest_step[15:0],
                            the enables of the two maxima's clock gates)
    new flops         7    (clear_pending, clear_req, clear_ack and the two
                            synchronisers' stages)
    cone cells        138

No endpoint outside u_regs changed function. The equivalence checks of the
sign-off command are the proof: equiv compares the final netlist with the
resynthesised patched RTL, and rtl with the patched RTL, and both pass.

The edit
--------

The script removes the fill, creates the new cells, rewires the 20
endpoints, removes the 54 released gates that drive nothing afterwards,
places the new cells at the centre of their pins and legalizes them with
every released cell locked (the fabric side joins its exclusive region). The
five new scan flops go into chain 0, each ahead of the nearest released scan
flop of its own clock tree, so no lockup latch is needed; the first stages of
the two new synchronisers stay off the chains like every released one. The
chain report is carried over (chain 0: 4,882 to 4,887 flops, longest 5,096,
2.9% over the mean).

In shift mode the new crossing is an ordinary path on test_clk between the
fabric and the core trees. The first layout read hold -53.7 ps there. The
tool's own hold repair fixed it, but with 990 buffers and 21 resized cells all
over released paths, so that run was thrown away. The script now puts a
delay cell in front of each new endpoint below 10 ps on placement estimates,
one a round: two HB4xp67 in front of the synchroniser's first stage and one on
the new scan hop into its second stage. Then only the touched nets lose their
wires (284 in the script's count), and global and detailed routing run
incrementally. Detailed routing took 4 s and ended with 0 violations, and the
antenna check found none.

================================  ===========  ===========
Figure (sign-off's frozen check)  Goal (max)   ECO 1
================================  ===========  ===========
cells_added                       170          148
cells_removed                     70           54
cells_resized                     (none)       0
cells_moved                       0            0
nets_rerouted                     450          360
================================  ===========  ===========

The goals were set before the sign-off run from the cone report and a trial
of the frozen check on the first layout of this script. nets_rerouted counts
the nets whose wires the router changed, its neighbours included, against
284 that the script touched.

Frozen check, against release 1.0's final DEF::

    ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
    placement 0 changes (frozen.except allows 54: the removed gates),
    layer/M8 0 changes, layer/V8 0 changes, layer/M9 0 changes,
    listed: 0 frozen.except names that match no change

Timing before and after
-----------------------

Worst slack of the sign-off command's timing check, 5% OCV, extracted
wires (ps):

=========  ==============  ==============  ==============  ==============
Mode       Setup, 1.0      Setup, ECO 1    Hold, 1.0       Hold, ECO 1
=========  ==============  ==============  ==============  ==============
func SS    +128.1          +118.1          +35.2           +32.6
func TT    +302.6          +302.5          +20.8           +19.9
func FF    +386.0          +385.9          +7.4            +7.2
shift SS   +913.7          +913.7          +18.3           +18.4
shift TT   +998.5          +998.5          +12.6           +13.8
shift FF   +1,045.5        +1,045.5        +7.4            +7.2
=========  ==============  ==============  ==============  ==============

The 10 ps of setup lost at SS is on a released path, from the core reset
synchroniser through the reset tree to u_packer.pf_data[113]. The cones copy
an inverter (INVx5) that the patched netlist hangs directly on the reset
synchroniser's output. That pin's load doubles (2.7 to 5.6 fF), and the path
is 24 ps later. A copied cone could instead take its leaf from behind the
released buffer tree. The script does not do that yet, and the margin did not
need it.

Sign-off
--------

``make signoff-eco`` (``signoff run signoff/swd_top_eco.toml --record``, 8
jobs, 83 minutes, on the build of commit 9589e7c) ended with SIGNOFF FAIL:
30 checks passed, antenna, rebuilt and record not applicable, and faults
failed::

    PASS  frozen       9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  crossings    15 of 15 items passed
    PASS  bench        17 of 17 items passed
    PASS  mutants      2 of 2 items passed   (27 of 30, 19 of 20; survivors 10, 22, 29, 98)
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed   (266,362 markers in 17 rules of stock blocks)
    PASS  ir           2 of 2 items passed   (1.08%)
    PASS  goals        6 of 6 items passed
    FAIL  faults       0 of 1 items passed
          fail carry_into_segment_2: no item of bench went from pass to fail

The fault was wrong twice. It changed the carry into segment 2, where
mutant 98 is the carry into segment 3, and it named the bench check, which
runs the design's own bench only: the block bench is an extra bench and runs
in the mutant check, whose runs must all pass with no mutant on. The fault now
changes step[3] (``tests/faults/carry_into_segment_3.sh``) and names the
mutant check. Its own run (``signoff run signoff/swd_top_eco.toml --only
faults``, 20 minutes) failed again, for a different reason::

    FAIL  faults       0 of 1 items passed, 1183 s
          fail carry_into_segment_3: no item of mutants went from pass to fail
          (error run: with no mutant on, run test=carry of swd_regs_core_tb does
          not pass on the RTL as Yosys reads it: BENCH FAIL at 19729759.938 ns:
          snapshot word 0 is 0x06ffff06, ...)

The block bench does catch the planted mutant, at the first snapshot after
the carry into segment 3, but a failing run in the mutant check's baseline
stops that check as an error instead of failing one of its items, and the
fault check counts only an item that goes from pass to fail. The fault is to
become an own test that runs the block bench (a fault with a command). A
whole run with it, and the release run after it, have not been made;
``signoff/pending`` lists the item.

Power 64.45 mW (estimate, the SRAMs' own view included), IR drop 1.08% of
the top's 1.6% share, 17,984 placed cells in the top, die 161,928 um2. The
record took 20 figures into ``runs/signoff.csv`` under swd_top_eco.

Own checks on the top after the ECO, each run alone (patched RTL and bench
where they read them):

=====================  ======================================================
Check                  Result
=====================  ======================================================
scan-sim-eco           PASS: 6 of 6 chains (4,887, 4,881, 4,882, 4,881,
                       5,095 and 5,096 flops), 0 mismatches
reset-sim-rtl-eco      PASS (patched RTL)
reset-sim-eco          PASS (routed netlist after the ECO)
metrics-eco            top 17,984 cells, SLVT 0%; unit 307,096 cells, SLVT 0%
power-ratios-eco       PASS: idle 2.34%, quarter 28.30%, full load 46.73 mW
                       (estimate), the same as release 1.0 to 0.02 points
ir-margin-eco          PASS: 13.62 mV VDD, 13.32 mV VSS of 21.0 mV at 1.25 x
                       full load (estimate)
flat-timing-eco        PASS: setup +46.2 ps at SS, hold +28.8 ps at SS and
                       +7.2 ps at FF, func, shift and capture alike, nothing
                       masked
=====================  ======================================================
