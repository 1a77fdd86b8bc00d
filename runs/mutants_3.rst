Mutants 3: the core register block on its own bench
===================================================

Run record "Mutants 2" left mutant 98 (the carry into segment 3 of the stall
counter, which first shows after 16,776,961 stall cycles) and mutant 10 (the
ROUNDS_IN counter's clock gate with its clock pin inverted) as survivors of
the unit's draw. We wrote a bench of the core half of the register block
alone, ``tb/swd_regs_core_tb.sv``, that drives its ports directly and checks
every snapshot word against a reference count kept in the bench.

Its carry run counts four counters on every cycle up to 2^24 + 1,024 events,
with 132,106 snapshots, two around every carry into segment 1 and six around
every carry into segments 2 and 3. Its mixed run drives random events and
2,000 random handshakes, and starts with a reset released after the falling
edge with every event input at 1.

Results
-------

==========  ===================================================================
Mutant      Result
==========  ===================================================================
98          Caught by the block bench. With the mutation written into a
            scratch copy of the block, the carry run fails at the first
            snapshot after 16,776,961 events: ``snapshot word 2 is
            0x06ffff06, expected 0x00ffff04 to 0x00ffff07``. The unit's
            draw still lists it as a survivor, because the sign-off command
            simulates its mutants inside the unit, and a bench whose top is
            the block instantiates the unmutated module. The top after the
            ECO therefore plants the same change as a fault of its own
            (``tests/faults/carry_into_segment_3.sh``), whose own test,
            the block bench's carry run (``make bench-regs-core``), must
            fail in every whole sign-off run (run record "Release 1.1
            sign-off").
10          Not separated by anything the interface document defines. The
            block bench's mixed run fails on it (``snapshot word 0 is
            0x00000006, expected 0x00000007``) only because it releases the
            reset after a falling edge with an event already present, so the
            mutated gate takes the reset on the falling edge and loses the
            first cycle's event. In the unit, the reset and every event input
            come from core_clk flops that change just after the rising edge,
            and those flops are reset with the core, so no event arrives in
            the first cycle out of reset. What is left is whether an event in
            the capture cycle lands in this snapshot or the next, which the
            document leaves free. With all inputs on one side of the falling
            edge (eight seeds) the block bench passes under the mutant too.
==========  ===================================================================

The unit's draw on the RTL of release 1.1 is the one of release 1.0: 27 of
30 and 19 of 20, with survivors 10, 22, 29 and 98 (run record "ECO 1"). The
reasons for 22 and 29 in run record "Mutants 2" still hold.

Checks seen to fail, on scratch copies of the block bench with the released
RTL: a reference that loses the carry into segment 3 (fails at 19.73 ms), a
reference one count high (fails at the exact final read), a LONGEST_STEP
reference that ignores step_end (fails at 143 ns), a watchdog cut to 2 us and
a handshake limit of 2 cycles. The bench passes from an all-ones start.

Wall time: the carry run takes 13 s alone and about 20 s inside the mutant
check, since it needs 2^24 clock edges. The block bench is therefore an extra bench
of the top after the ECO only, not of release 1.0's top, whose CI mutant run it
would lengthen without changing its figures. As the fault's own test in the
four-state simulator the carry run takes about 2 minutes 20 seconds. Not run: the
2^32 wrap of a counter, and the 21 ms watchdog of the carry run firing.
