#!/bin/sh
# deliberate test bug: the carry into segment 3 of every event counter of the
# patched core register block ignores the event and segment 0, mutant 98 of
# the unit's draw written into all five counters (run record "Mutants 3"); the
# block bench's carry run (make bench-regs-core) must fail on it.
set -e
file=build/swd_top_eco/src/rtl/swd_regs_core.sv
grep -q 'assign step\[3\] = count_event\[i\] & full\[0\] & full\[1\] & full\[2\];' "$file"
sed -i 's/assign step\[3\] = count_event\[i\] & full\[0\] & full\[1\] & full\[2\];/assign step[3] = full[1] \& full[2];/' "$file"
grep -q 'assign step\[3\] = full\[1\] & full\[2\];' "$file"
