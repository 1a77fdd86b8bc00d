#!/bin/sh
# deliberate test bug: the carry into segment 2 of every event counter of the
# patched core register block ignores the event and segment 0, the mutant of
# that term that the unit's bench cannot reach (run record "Mutants 3"); the
# block bench's carry run must fail on it.
set -e
file=build/swd_top_eco/src/rtl/swd_regs_core.sv
grep -q 'assign step\[2\] = count_event\[i\] & full\[0\] & full\[1\];' "$file"
sed -i 's/assign step\[2\] = count_event\[i\] & full\[0\] & full\[1\];/assign step[2] = full[1];/' "$file"
grep -q 'assign step\[2\] = full\[1\];' "$file"
