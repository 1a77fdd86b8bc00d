#!/bin/sh
# deliberate test bug: STATUS[0] (core ready) passes through three more
# fabric_clk flops in the register block given as the argument, so it reads 1
# three cycles later than the interface document allows; the fabric_reset
# run's poll after both resets must fail on it.
set -e
file=$1
grep -q 'flush_busy, core_ready};' "$file"
grep -q '^    // Read data$' "$file"
sed -i 's/flush_busy, core_ready};/flush_busy, core_ready_late[2]};/' "$file"
sed -i '/^    \/\/ Read data$/i\
    logic [2:0] core_ready_late;\
\
    always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin\
        if (!fabric_rst_n) begin\
            core_ready_late <= 3'"'"'d0;\
        end else begin\
            core_ready_late <= {core_ready_late[1:0], core_ready};\
        end\
    end\
' "$file"
grep -q 'flush_busy, core_ready_late\[2\]};' "$file"
