// March C- memory test of the eight round-buffer macros, run in parallel at
// core_clk, once on an all-0 background and once on all-1. A run level from
// the test controller raises active, which stops traffic, and the test starts
// once the datapath grants the macros. Each read is compared two cycles after
// it is issued, and done follows the last fail update by four cycles so that
// the test clock never sees done before its fail flags.
module swd_mbist (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,

    input  logic          run_async,
    output logic          active,
    input  logic          grant,

    output logic          sram_ce,
    output logic          sram_we,
    output logic [7:0]    sram_addr,
    output logic [127:0]  sram_wd,
    input  logic [1023:0] sram_rd,

    output logic          empty_buffer,
    output logic          done,
    output logic [7:0]    fail
);

    typedef enum logic [2:0] {
        IDLE,
        WAIT_GRANT,
        MARCH,
        FINISH,
        HOLD
    } state_t;

    localparam logic [2:0] LAST_ELEMENT = 3'd5;

    // Run level from the test clock domain
    logic run;

    sync_2ff u_sync_run (
        .clk      (clk),
        .async_in (run_async),
        .sync_out (run)
    );

    state_t state;
    logic   march_clk;

    clock_gate u_march_gate (
        .clk         (clk),
        .enable      (run | (state != IDLE) | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (march_clk)
    );

    // March elements: 0 {w0}, 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 {r0}.
    // The second pass runs them again with every data value inverted.
    logic [2:0] element;
    logic [7:0] address;
    logic       background;
    logic       second_op;
    logic       op_write;
    logic       op_one;
    logic       descending;
    logic       element_end;
    logic       march_end;
    logic       next_descending;

    assign op_write = (element == 3'd0) | ((element != LAST_ELEMENT) & second_op);
    assign op_one = (op_write ? element[0] : !element[0]) ^ background;
    assign descending = (element == 3'd3) | (element == 3'd4);
    assign next_descending = (element == 3'd2) | (element == 3'd3);
    assign element_end = (op_write | (element == LAST_ELEMENT)) & (address == (descending ? 8'd0 : 8'd255));
    assign march_end = element_end & (element == LAST_ELEMENT) & background;

    // Finish and abort timing
    logic [2:0] finish_count;
    logic       aborted;

    always_ff @(posedge march_clk) begin
        if (!rst_n) begin
            state <= IDLE;
            active <= 1'b0;
            done <= 1'b0;
            aborted <= 1'b0;
            finish_count <= 3'd0;
            element <= 3'd0;
            address <= 8'd0;
            background <= 1'b0;
            second_op <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (run) begin
                        state <= WAIT_GRANT;
                        active <= 1'b1;
                    end
                end

                // Nothing has touched the macros yet, so a run dropped here
                // leaves the buffer as it is.
                WAIT_GRANT: begin
                    if (!run) begin
                        state <= IDLE;
                        active <= 1'b0;
                    end else if (grant) begin
                        state <= MARCH;
                        element <= 3'd0;
                        address <= 8'd0;
                        background <= 1'b0;
                        second_op <= 1'b0;
                    end
                end

                MARCH: begin
                    if (!run || march_end) begin
                        state <= FINISH;
                        aborted <= !run;
                        finish_count <= 3'd0;
                    end else if (element_end && (element == LAST_ELEMENT)) begin
                        element <= 3'd0;
                        address <= 8'd0;
                        background <= 1'b1;
                        second_op <= 1'b0;
                    end else if (element_end) begin
                        element <= element + 3'd1;
                        address <= next_descending ? 8'd255 : 8'd0;
                        second_op <= 1'b0;
                    end else if ((element != 3'd0) && (element != LAST_ELEMENT) && !second_op) begin
                        second_op <= 1'b1;
                    end else begin
                        second_op <= 1'b0;
                        address <= descending ? address - 8'd1 : address + 8'd1;
                    end
                end

                // The last compare lands on the second edge of FINISH, and
                // done rises on the sixth, four cycles later.
                FINISH: begin
                    finish_count <= finish_count + 3'd1;
                    if (finish_count == 3'd5) begin
                        if (aborted) begin
                            state <= IDLE;
                            active <= 1'b0;
                        end else begin
                            state <= HOLD;
                            done <= 1'b1;
                        end
                    end
                end

                HOLD: begin
                    if (!run) begin
                        state <= IDLE;
                        active <= 1'b0;
                        done <= 1'b0;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge march_clk) begin
        if (!rst_n) begin
            empty_buffer <= 1'b0;
        end else begin
            empty_buffer <= (state == FINISH) & (finish_count == 3'd1);
        end
    end

    // Macro drive
    logic data_one;

    always_ff @(posedge march_clk) begin
        if (!rst_n) begin
            sram_ce <= 1'b0;
            sram_we <= 1'b0;
            sram_addr <= 8'd0;
            data_one <= 1'b0;
        end else begin
            sram_ce <= (state == MARCH) & run;
            sram_we <= op_write;
            sram_addr <= address;
            data_one <= op_one;
        end
    end

    assign sram_wd = {128{data_one}};

    // Read compare
    logic       check_valid;
    logic       check_one;
    logic [7:0] mismatch;

    always_ff @(posedge march_clk) begin
        if (!rst_n) begin
            check_valid <= 1'b0;
            check_one <= 1'b0;
        end else begin
            check_valid <= sram_ce & !sram_we;
            check_one <= data_one;
        end
    end

    always_comb begin
        for (int macro = 0; macro < 8; macro++) begin
            if (check_one) begin
                mismatch[macro] = !(&sram_rd[128*macro +: 128]);
            end else begin
                mismatch[macro] = |sram_rd[128*macro +: 128];
            end
        end
    end

    // Fail flags clear with done when run falls, and at the end of an
    // aborted test.
    logic fail_clear;

    assign fail_clear = ((state == HOLD) & !run) | ((state == FINISH) & aborted & (finish_count == 3'd5));

    always_ff @(posedge march_clk) begin
        if (!rst_n) begin
            fail <= 8'd0;
        end else if (fail_clear) begin
            fail <= 8'd0;
        end else if (check_valid) begin
            fail <= fail | mismatch;
        end
    end

endmodule
