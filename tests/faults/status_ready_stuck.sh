#!/bin/sh
# deliberate test bug: STATUS[0] (core ready) reads 0 at all times in the
# register block given as the argument; the fabric_reset run's poll after both
# resets must fail on it.
set -e
file=$1
grep -q 'flush_busy, core_ready};' "$file"
sed -i 's/flush_busy, core_ready};/flush_busy, 1'"'"'b0};/' "$file"
grep -q "flush_busy, 1'b0};" "$file"
