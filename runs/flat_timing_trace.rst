Flat timing traced against the tile's sign-off (tile route 2, top route 4)
==========================================================================

The flat timing check read the worst setup path inside u_tile_0 at +27.3 ps at
SS, where the tile's own sign-off reads +46.2 ps. We traced the difference on
the databases of tile route 2 and top route 4, with the sign-off runs that
passed on them, and timed the same path in the tile alone and in the unit with
one cause changed at a time. Two causes explain all of it, and both lay in the
flat check, not in the tile's constraints or the top's clock tree.

The path
--------

Startpoint ``u_tile_0/west_lane[301]$_DFF_P_`` (clock pin), endpoint
``u_tile_0/g_column[0].g_row[8].g_slot[1].u_node.parent[0]$_DFFE_PP_/D``. It is
the flat check's worst path. In the tile alone it is the third worst, at
+46.9 ps, behind ``g_column[1].g_row[8].g_slot[2].u_node.parent[0]`` at +46.2 ps.

=====================================  ==============  ==============  ==============
Term on this path (ps, SS)             Flat, before    Tile sign-off   Flat, after
=====================================  ==============  ==============  ==============
launch clock latency                   550.5           271.1           560.6
capture clock latency                  480.3           233.6           489.1
clock reconvergence pessimism          +62.7           +29.7           +63.8
clock uncertainty                      -35.0           -35.0           -35.0
library setup time                     -30.6           -31.1           -31.1
data path, clock pin to D              1075.7          1055.3          1055.4
slack                                  +27.3           +46.9           +46.8
=====================================  ==============  ==============  ==============

The clock terms cancel. Capture latency plus CRPR less launch latency is -7.5 ps
in the old flat run, -7.8 ps in the tile alone and -7.7 ps after the fix. The
whole gap sat in the data path, which was 20.4 ps longer in the flat run.

Causes
------

The slack was taken again after each change, on the same path:

===========================================================  ========  ========
Timing of the path                                           Slack     Change
===========================================================  ========  ========
flat check as it was: flow's extraction, joint switching on  +27.3
joint switching off                                          +37.8     +10.5
sign-off's extraction at both levels                         +46.8     +9.0
the tile alone, same timer, wires and settings               +46.8     0.0
the tile's sign-off run (its own timer)                      +46.9     +0.1
===========================================================  ========  ========

Taken in the other order the two main terms are 9.2 ps (extraction, joint
switching on) and 10.4 ps (joint switching, sign-off's wires).

**Joint switching.** The timer of the flat check treats the inputs of a gate
that it takes to carry one signal as switching together, and slows such arcs on
the late side and speeds them on the early side. The sign-off timer has no such
model. At the unit's west edge every west_in bit of u_tile_0 is tied high by a
tie cell of its own, so the lane registers west_lane[300] and west_lane[301]
hold the same constant, and the OA22 ``u_tile_0/_39997_`` that both reach was
read 6.8 ps slower on its A2 arc. The rest comes from later gates of the same
cone. In the tile alone, where each lane input is a port of its own, joint
switching costs this path only 2.2 ps. These lane registers never change in the
unit, so the added time was on a path that cannot switch. The east edge does the
same to u_tile_7, whose east_in bits are tied high too (+28.6 ps before).

**Extraction.** The check read the flow's own extraction (``6_final.spef`` of
each level), while sign-off extracts afresh with the kit's rules and via
resistances. On the same tile, with everything else equal, the flow's wires
read this path 9.0 ps slower and the tile's worst path 8.7 ps slower. Most
nets carry a little more capacitance in the flow's file, for example 1.06 fF
against 0.93 fF on ``_11258_``, the net between ``_39977_`` and ``_39997_``.

The other suspects were checked and add nothing on this path:

* CRPR is on in both analyses. In the unit the common clock path runs from the
  core_clk port through the top's tree and the tile's tree to
  ``clkbuf_4_6__f__03398_``, 514.8 ps of the 560.6 ps launch latency. In the
  tile alone it runs from the clk port to the same buffer, 225.3 of 271.1 ps.
* Both levels' constraints apply the 5% OCV the same way, as one early and one
  late derate on every cell and net, clock and data. Sign-off adds no derate by
  depth.
* Clocks are propagated in both, from a source latency of zero at the core_clk
  port and at the tile's clk port.
* The slew at the tile's first clock buffer is 33.6 ps in the unit, from the
  top's leaf buffer, against 15.8 ps behind the BUFx4 that the tile's
  constraints assume. That buffer is 5.6 ps slower late and 4.8 ps slower early,
  but it lies on the common path, so CRPR returns it for every path inside a tile.
* Every tile instance has 219 drivers without parasitics in the flat run, the
  same 219 as the tile alone, all on nets without a load, and none annotated in
  part. The top adds 43 such drivers with sign-off's extraction (5 with the
  flow's).
* Port budgets play no part in a path from register to register.

Port budgets
------------

The check's constraints place the cl\_ and pf\_ port delays at the mean clock
arrival of core_clk registers. In the unit these included every tile register,
so the reference pin was a register inside a tile, later than the top's own
registers that the top's sign-off counts from. The fixed check cuts the tiles'
clock inputs while the constraints are read, so the reference is a top register:

======  ===================================  ===================================  ===================================
Corner  Flat, before (ps)                    Flat, after (ps)                     Top sign-off (ps)
======  ===================================  ===================================  ===================================
SS      u_tile_4 staged_round[40], 520.0     u_packer round_buffer_1[471], 495.2  u_packer round_buffer_0[89], 495.6
FF      u_tile_1 east_lane[305], 310.0       u_packer round_buffer_0[436], 297.2  u_packer round_buffer_1[429], 297.3
======  ===================================  ===================================  ===================================

Each latency is midway between early and late. With sign-off's wires the worst
link port paths moved as follows:

===========================================  ============  ============
Link path (ps)                               Before        After
===========================================  ============  ============
SS, cl_valid to u_arrival, setup             +119.6        +147.0
SS, pf_ready to u_packer.pf_valid, hold      +70.8         +48.6
SS, u_packer.pf_valid to pf_valid, setup     +356.8        +339.2
SS, u_packer.pf_data[70] to pf_data, hold    +43.9         +71.2
FF, pf_ready to u_packer.pf_valid, hold      +46.6         +34.9
FF, u_packer.pf_data[46] to pf_data, hold    +15.8         +33.6
===========================================  ============  ============

Hold at FF
----------

The tile alone has +4.8 ps at FF, from west_in[568] to west_lane[568], against
its port budget of -10 ps, and sees the other port paths only through that
budget. Flat, the lane registers are reached from the neighbour tile's label
flops with far more margin, and paths inside a tile read as in the tile alone:

===================================================  ============  ============  ============
Hold at FF (ps)                                      Tile alone    Flat before   Flat after
===================================================  ============  ============  ============
inside a tile, label[0] to east_lane[200]/SI         +9.1          +9.3          +9.1
west_lane[568]/D, tiles 1 to 7                       +4.8          not read      +87.1 to +97.4
any west_lane D, tile to tile                        n/a           +85.6         +83.2
any east_lane D, tile to tile                        n/a           not read      +85.8
into a tile, sequencer to u_tile_3 boundary_north    n/a           +65.1         +59.3
out of a tile, u_tile_6 corr_data[17] to u_packer    n/a           +45.2         +46.3
whole unit                                           n/a           +9.3          +7.4
===================================================  ============  ============  ============

The unit's worst hold after the fix is the top's own path from
u_arrival.pending[8] to u_regs.u_core.snapshot_longest_step[13]/SI, which the
top's sign-off reads at +7.3 ps. Every tile port keeps well over the 10 ps that
the specification budgets. At SS the flat hold inside a tile is +28.8 ps, as in
the tile alone, and the unit's worst is the fabric_clk path into
u_regs.read_wait/SI at +25.6 ps, which the top's sign-off reads at +25.1 ps.
That 0.5 ps was not traced.

The fix
-------

The flat check now reads both levels' parasitics from their sign-off runs, at
the session's corner, and stops unless each run's report names the DEF in the
build folder. Joint switching is turned off through a timer setting that the
make include passes in. The tiles' clock inputs are cut while the constraints
are read, and the session stops if a port delay still counts from a register
inside a tile. The report lists each clock's reference register and its
latency. ``make flat-timing`` on the same databases::

    corner mode   check         WNS          TNS violating unconstrained
    slow   func   setup        46.2          0.0         0            44
    slow   func   hold         25.6          0.0         0            44
    slow   shift  setup       984.8          0.0         0            38
    slow   shift  hold         25.5          0.0         0            38
    fast   func   hold          7.4          0.0         0            44
    fast   shift  hold          7.4          0.0         0            38

==========================  ============  ============  ===================
Flat check (ps)             Before        After         Sign-off
==========================  ============  ============  ===================
SS func setup               +27.3         +46.2         tile +46.2
SS func hold                +26.9         +25.6         top +25.1
SS shift setup              +978.6        +984.8
FF func hold                +9.3          +7.4          top +7.3, tile +4.8
==========================  ============  ============  ===================

Each new check was seen to fail on a bad input, slow func only:

==================================================  ==========================================
Bad input                                           Result
==================================================  ==========================================
tile SPEF with the net ``_11258_`` taken out        "8 drivers of loaded nets have no
                                                    parasitics, among them u_tile_0/_39977_/Y
                                                    ...", no result, FAIL
tile SPEF missing                                   "cannot read ...", FAIL
tile sign-off report naming another DEF             "... was not run on
                                                    build/swd_tile/final.def", no session run
script copy without the cut of the tile clocks      "port delays count from u_tile_4/u_ctrl.
                                                    staged_round[40]$_DFFE_PP_/CLK, a register
                                                    inside a tile", FAIL
core_clk cut to 1,100 ps                            setup WNS -29.8 ps at 5,048 endpoints, FAIL
==================================================  ==========================================

Not checked
-----------

* Whether the flow's extraction or sign-off's is nearer the truth was not
  judged. The flat check now follows sign-off, and the flow's own final
  reports stay about 9 ps pessimistic inside the tile.
* Joint switching is a real effect where two inputs do switch together. Neither
  sign-off nor the flat check now counts it.
* The flat check now depends on the sign-off runs of both levels having
  extracted the current layouts. Their netlists are still taken from the build
  folders.
* The timer warns in the "from tile to tile" sections of the report that paths
  whose tile output and next tile input lie on one net are not found there, so
  those sections can miss lane paths. The lane endpoints above were queried one
  by one instead.
* As a cross-check, the sign-off timer's own engine (OpenSTA) timed the unit
  flat with sign-off's wires. It read u_tile_0's path from
  g_column[1].g_row[6].g_slot[0] label[8] to g_column[0].g_row[6].g_slot[0]
  label[4] at +46.8 ps, as the tile's sign-off does. That session took
  31 minutes, and its other reports were not waited for.
* Only SS and FF were run, in both modes.
