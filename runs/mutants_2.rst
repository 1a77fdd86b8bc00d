Mutants 2: the eight survivors worked through
=============================================

The sign-off draw of mutants (the command's fixed seed, RTL of the freeze)
left four survivors at each level, within the bars: the tile caught 28 of 30
(and 18 of 20 in control logic), the unit 27 of 30 (19 of 20). Each survivor
was worked through the RTL and tried in simulation. Three now fail a new test,
and five cannot change anything that the specification defines, for the
reasons below.

The unit's bench sees only the unit's ports, and the sign-off command's design
check refuses references into the design and bound checkers. A survivor that
shows only at a tile's own ports therefore needs a bench of the tile alone. We
wrote one (tile-level bench, ``tb/swd_tile_tb.sv``), which drives the
sequencer's commands, round loads and lanes directly and checks the tile's
ports against the phase rules of the interface document. The tile's sign-off
configuration lists it as an extra bench with two seeds. It counts for the
bench and mutants checks of ordinary runs, and not at a release, where the
tile's own figure stays at 28 of 30 (18 of 20 in control).

Caught
------

=====  =========================================  ==================================================
No.    Mutant (tile)                              Test that fails, and its message
=====  =========================================  ==================================================
3      root clock gate's enable stuck at 1        tile bench, seed 1: with seq_en low the bench still
                                                  drives commands and round loads, and every output
                                                  must hold. ``BENCH FAIL at 32.928 ns: tile outputs
                                                  changed in cycle 28 with seq_en low``
99     done ignored in the parity select          tile bench: a done node's lanes keep their peel
                                                  word until the next GROW (interface document, Tile
                                                  ports). ``peel word of lane 32 changed after
                                                  PEEL: ... west 0x7ce to 0x7cf``
106    seq_settled without grow_step              tile bench: seq_settled may rise only in GROW.
                                                  ``seq_settled 1 outside GROW (GROW in cycle -1,
                                                  PEEL in -1, now 14)``
=====  =========================================  ==================================================

At the unit none of the three shows. The sequencer holds seq_en at 1 in every
command cycle and for five cycles after, so mutant 3 only reloads unchanged
values (it costs power, which the idle run does not resolve to one tile's
gate). The packer takes corr_data before a slot's bits change, so mutant 99
does not reach pf_data, and the sequencer ignores seq_settled outside GROW, so
mutant 106 changes no port of the unit.

Not reachable
-------------

=====  =========================================  ==================================================
No.    Mutant                                     Why no test can catch it
=====  =========================================  ==================================================
8      tile: the older-term child test ignores    The older node's parent can point NEWER only in
       the node's own T bit                       GROW, through this node's T bit, which changes only
                                                  at COMMIT, LOAD or reset. When COMMIT clears it the
                                                  node is already done and holds its parity, and the
                                                  next GROW clears parent and done together.
10     unit: the ROUNDS_IN counter's clock gate   The counter takes the same value half a cycle
       with its clock pin inverted                early. The only visible effect is that an event in
                                                  the cycle before a snapshot lands in that snapshot
                                                  rather than the next, which the interface document
                                                  leaves free.
22     unit: bit 0 of a neighbour's parent        The compare differs only for parent code 7, which a
       forced to 0 in the child compare           node holds only after power-up and before its
                                                  first GROW, when no flag or correction is read.
29     unit: a node's parity set to 1 in GROW     Nothing reads the parity register before the node
                                                  is done: neighbours wait for done, the peel word is
                                                  built from the next-state value, and flips are
                                                  taken only at COMMIT. Done sets the right parity.
98     unit: the carry into segment 3 of a        The count is first wrong after 16,776,961 stall
       counter                                    cycles, about 19.7 ms of core time. The counters
                                                  are read-only, so the bench cannot preload one. A
                                                  65,600-cycle stall run passed under the mutant and
                                                  was not kept.
=====  =========================================  ==================================================

For 8, 22, 29 and 99 the mutation was also applied to every node of all eight
tiles in a scratch copy of the RTL, and all twelve runs of the unit's bench
still passed. Mutant 98 would need either a writable counter, which the
interface document does not have, or a run of some 17 million cycles.

Figures
-------

Each from a run with ``--only bench,mutants`` and an output folder of its own:

==========================  ===========  ===========  ==================
Level                       All          Control      Survivors
==========================  ===========  ===========  ==================
unit                        27/30, 90%   19/20, 95%   10, 22, 29, 98
tile, unit's bench          28/30, 93%   18/20, 90%   3, 8, 99, 106
tile, with the tile bench   29/30, 97%   20/20, 100%  8
==========================  ===========  ===========  ==================

Coverage did not drop (unit 98.7% of lines and 94.8% of branches, tile
100%). Each new check of the tile bench was seen to fail on its mutant, and the
bench's watchdog on a scratch copy with a phase limit of three cycles. Its
200 us run limit has not been seen to fail.
