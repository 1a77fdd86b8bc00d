// Window sequencer: prefetch, LOAD and the GROW, PEEL, COMMIT step.
// We keep one round staged in the tiles' staging registers and LOAD it while a
// slot is free. A full window with a round staged (or a flush drain) runs a
// step: GROW until all eight tiles report settled, PEEL until all report
// peeled, then COMMIT through a single flop that is also seq_cmd[2].
module swd_sequencer #(
    parameter int WINDOW_DEPTH = swd_pkg::WINDOW_DEPTH
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        cfg_boundary_east,
    input  logic        cfg_boundary_north,
    output logic        active_boundary_east,
    output logic        active_boundary_north,

    input  logic        flush_request,
    output logic        flush_done,

    input  logic [8:0]  wptr,
    input  logic [8:0]  rptr,
    output logic        read_request,
    input  logic        read_active,
    input  logic        traffic_stop,
    input  logic        empty_buffer,
    output logic        sequencer_idle,

    output logic        seq_en,
    output logic [2:0]  seq_cmd,
    output logic        round_load,
    input  logic [7:0]  seq_settled,
    input  logic [7:0]  seq_peeled,
    input  logic [7:0]  seq_fault,

    input  logic        packer_free,

    output logic [3:0]  count_faults,
    output logic        step_end,
    output logic [15:0] step_cycles
);

    localparam logic [1:0] CODE_NONE = 2'd0;
    localparam logic [1:0] CODE_LOAD = 2'd1;
    localparam logic [1:0] CODE_GROW = 2'd2;
    localparam logic [1:0] CODE_PEEL = 2'd3;

    localparam logic [1:0] PHASE_IDLE = 2'd0;
    localparam logic [1:0] PHASE_GROW = 2'd1;
    localparam logic [1:0] PHASE_PEEL = 2'd2;

    localparam logic [1:0] FLUSH_IDLE = 2'd0;
    localparam logic [1:0] FLUSH_WAIT = 2'd1;
    localparam logic [1:0] FLUSH_DRAIN = 2'd2;
    localparam logic [1:0] FLUSH_ACKED = 2'd3;

    // Tile flags are ignored in the command cycle and the three after it.
    localparam logic [2:0] FLAG_BLANK = 3'd4;

    // seq_en is held high this many cycles after the last tile activity and
    // after reset release. The tiles need those edges to take the NOP that
    // follows a command and to take their registered reset.
    localparam logic [2:0] ENABLE_TAIL = 3'd5;

    localparam logic [2:0] FULL_COUNT = 3'(WINDOW_DEPTH);

    logic [1:0]  phase;
    logic [1:0]  phase_next;
    logic [2:0]  flag_wait;
    logic [2:0]  flag_wait_next;
    logic [1:0]  code_next;
    logic        commit;
    logic        commit_next;
    logic        commit_ready;
    logic        commit_ready_next;
    logic        grow_done;

    logic [2:0]  count;
    logic        staged;
    logic        fetching;
    logic        window_full;
    logic        start_load;
    logic        start_grow;
    logic        pointer_ok;

    logic [1:0]  flush_state;
    logic [8:0]  flush_target;
    logic        flushing;
    logic        draining;
    logic        fetch_limit;

    logic        busy;
    logic        busy_next;
    logic [2:0]  enable_tail;
    logic [2:0]  enable_tail_next;

    logic        config_clk;
    logic        config_load;
    logic        step_clk;
    logic        step_count_enable;
    logic [3:0]  fault_total;

    assign commit = seq_cmd[2];
    assign window_full = count == FULL_COUNT;
    assign flushing = (flush_state == FLUSH_WAIT) | (flush_state == FLUSH_DRAIN);
    assign draining = flush_state == FLUSH_DRAIN;

    // Prefetch
    // During a flush the read stops at the recorded pointer. Rounds completed
    // after the request wait in the buffer until the drain is over.
    assign fetch_limit = flushing & (rptr == flush_target);
    assign read_request = !staged & !fetching & (wptr != rptr) & !fetch_limit & !traffic_stop;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fetching <= 1'b0;
            round_load <= 1'b0;
            staged <= 1'b0;
        end else begin
            fetching <= read_request | (fetching & !round_load);
            round_load <= read_active;
            staged <= round_load | (staged & !start_load);
        end
    end

    // Step control
    assign start_load = (phase == PHASE_IDLE) & staged & (count < FULL_COUNT);
    assign start_grow = (phase == PHASE_IDLE) & !traffic_stop & ((window_full & staged) | (draining & (count != 3'd0)));
    assign grow_done = (phase == PHASE_GROW) & (flag_wait == 3'd0) & (&seq_settled);

    always_comb begin
        phase_next = phase;
        code_next = CODE_NONE;
        flag_wait_next = flag_wait;
        if (flag_wait != 3'd0) begin
            flag_wait_next = flag_wait - 3'd1;
        end
        case (phase)
            PHASE_IDLE: begin
                if (start_load) begin
                    code_next = CODE_LOAD;
                end else if (start_grow) begin
                    code_next = CODE_GROW;
                    phase_next = PHASE_GROW;
                    flag_wait_next = FLAG_BLANK;
                end
            end
            PHASE_GROW: begin
                if (grow_done) begin
                    code_next = CODE_PEEL;
                    phase_next = PHASE_PEEL;
                    flag_wait_next = FLAG_BLANK;
                end
            end
            default: begin
                if (commit) begin
                    phase_next = PHASE_IDLE;
                end
            end
        endcase
    end

    // Commit register
    // The AND of the eight peeled flags goes straight into seq_cmd[2]. The other
    // terms (window full and staged or drain, packer free) are registered a
    // cycle early in commit_ready to keep this path short after the long wires
    // from the tiles. Neither can fall during PEEL except through a commit.
    assign pointer_ok = (window_full & staged) | draining;
    assign commit_ready_next = (phase_next == PHASE_PEEL) & (flag_wait_next == 3'd0) & pointer_ok & packer_free;
    assign commit_next = (&seq_peeled) & commit_ready & !commit;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase <= PHASE_IDLE;
            flag_wait <= 3'd0;
            seq_cmd <= 3'd0;
            commit_ready <= 1'b0;
            count <= 3'd0;
        end else begin
            phase <= phase_next;
            flag_wait <= flag_wait_next;
            seq_cmd <= {commit_next, code_next};
            commit_ready <= commit_ready_next;
            count <= count + {2'd0, start_load} - {2'd0, commit};
        end
    end

    // Flush
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flush_state <= FLUSH_IDLE;
            flush_done <= 1'b0;
        end else begin
            case (flush_state)
                FLUSH_IDLE: begin
                    if (flush_request) begin
                        flush_state <= FLUSH_WAIT;
                    end
                end
                FLUSH_WAIT: begin
                    if ((rptr == flush_target) & !staged & !fetching & !empty_buffer) begin
                        flush_state <= FLUSH_DRAIN;
                    end
                end
                FLUSH_DRAIN: begin
                    if ((count == 3'd0) & (phase == PHASE_IDLE)) begin
                        flush_state <= FLUSH_ACKED;
                        flush_done <= 1'b1;
                    end
                end
                default: begin
                    if (!flush_request) begin
                        flush_state <= FLUSH_IDLE;
                        flush_done <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Flush target
    // Emptying the buffer after MBIST moves the read pointer up to the write
    // pointer, and the target moves with it.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flush_target <= 9'd0;
        end else if (((flush_state == FLUSH_IDLE) & flush_request) | empty_buffer) begin
            flush_target <= wptr;
        end
    end

    // Tile clock enable
    assign busy = (phase != PHASE_IDLE) | (seq_cmd != 3'd0) | round_load;
    assign busy_next = (phase_next != PHASE_IDLE) | (code_next != CODE_NONE) | read_active;

    always_comb begin
        enable_tail_next = enable_tail;
        if (busy) begin
            enable_tail_next = ENABLE_TAIL;
        end else if (enable_tail != 3'd0) begin
            enable_tail_next = enable_tail - 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            enable_tail <= ENABLE_TAIL;
            seq_en <= 1'b1;
        end else begin
            enable_tail <= enable_tail_next;
            seq_en <= busy_next | (enable_tail_next != 3'd0);
        end
    end

    assign sequencer_idle = (phase == PHASE_IDLE) & !fetching;

    // Active configuration
    assign config_load = (phase == PHASE_IDLE) & (code_next == CODE_GROW);

    clock_gate u_config_gate (
        .clk         (clk),
        .enable      (config_load | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk) begin
        if (!rst_n) begin
            active_boundary_east <= 1'b0;
            active_boundary_north <= 1'b0;
        end else begin
            active_boundary_east <= cfg_boundary_east;
            active_boundary_north <= cfg_boundary_north;
        end
    end

    // Step length
    assign step_count_enable = config_load | ((phase != PHASE_IDLE) & !commit);

    clock_gate u_step_gate (
        .clk         (clk),
        .enable      (step_count_enable | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    always_ff @(posedge step_clk) begin
        if (!rst_n) begin
            step_cycles <= 16'd0;
        end else if (config_load) begin
            step_cycles <= 16'd0;
        end else if (step_cycles != 16'hFFFF) begin
            step_cycles <= step_cycles + 16'd1;
        end
    end

    // Fault count
    always_comb begin
        fault_total = 4'd0;
        for (int tile = 0; tile < 8; tile++) begin
            fault_total = fault_total + {3'd0, seq_fault[tile]};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count_faults <= 4'd0;
            step_end <= 1'b0;
        end else begin
            count_faults <= commit ? fault_total : 4'd0;
            step_end <= commit;
        end
    end

    // Step checks
    // A phase may end only on all eight flags of that phase, taken in a cycle
    // with no command in it or in the three before it (the blanking window).
    // The window is written out rather than taken from FLAG_BLANK, so that a
    // shorter blanking count fails here too.
    commit_on_peeled: assert property (@(posedge clk) disable iff (!rst_n)
        (seq_cmd == swd_tile_pkg::CMD_COMMIT) |->
            $past(&seq_peeled) &&
            ($past(phase) == PHASE_PEEL) &&
            ($past(seq_cmd, 1) == swd_tile_pkg::CMD_NOP) &&
            ($past(seq_cmd, 2) == swd_tile_pkg::CMD_NOP) &&
            ($past(seq_cmd, 3) == swd_tile_pkg::CMD_NOP) &&
            ($past(seq_cmd, 4) == swd_tile_pkg::CMD_NOP));

    grow_ends_on_settled: assert property (@(posedge clk) disable iff (!rst_n)
        (seq_cmd == swd_tile_pkg::CMD_PEEL) |->
            $past(&seq_settled) &&
            ($past(phase) == PHASE_GROW) &&
            ($past(seq_cmd, 1) == swd_tile_pkg::CMD_NOP) &&
            ($past(seq_cmd, 2) == swd_tile_pkg::CMD_NOP) &&
            ($past(seq_cmd, 3) == swd_tile_pkg::CMD_NOP) &&
            ($past(seq_cmd, 4) == swd_tile_pkg::CMD_NOP));

endmodule
