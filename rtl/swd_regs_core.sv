// Core-clock half of the register block: counters, snapshot, configuration
// holding register and the request synchronisers from the fabric side. Each
// request is a level that is synchronised here and acknowledged by a level
// that follows it, so the fabric side sees a plain four-phase handshake. The
// held data (configuration, snapshot) is captured in the cycle the request is
// first seen and stays put until the next request.
module swd_regs_core (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             config_req,
    input  logic [1:0]       config_data,
    output logic             config_ack,
    output logic             cfg_boundary_east,
    output logic             cfg_boundary_north,
    output logic             cfg_valid,

    input  logic             snapshot_req,
    output logic             snapshot_ack,
    output logic [6:0][31:0] snapshot,

    input  logic             flush_req,
    output logic             flush_request,

    input  logic             count_round_in,
    input  logic             count_round_out,
    input  logic             count_stall,
    input  logic             count_framing,
    input  logic [3:0]       count_faults,
    input  logic             step_end,
    input  logic [15:0]      step_cycles,
    input  logic [8:0]       buffer_level
);

    // Requests from the fabric domain
    logic config_req_sync;
    logic snapshot_req_sync;

    sync_2ff u_sync_config_req (
        .clk      (clk),
        .async_in (config_req),
        .sync_out (config_req_sync)
    );

    sync_2ff u_sync_snapshot_req (
        .clk      (clk),
        .async_in (snapshot_req),
        .sync_out (snapshot_req_sync)
    );

    sync_2ff u_sync_flush_req (
        .clk      (clk),
        .async_in (flush_req),
        .sync_out (flush_request)
    );

    // Configuration capture
    logic config_capture;
    logic config_clk;

    assign config_capture = rst_n & config_req_sync & !config_ack;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            config_ack <= 1'b0;
        end else begin
            config_ack <= config_req_sync;
        end
    end

    clock_gate u_config_gate (
        .clk         (clk),
        .enable      (config_capture | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk) begin
        if (!rst_n) begin
            cfg_boundary_east <= 1'b1;
            cfg_boundary_north <= 1'b1;
            cfg_valid <= 1'b0;
        end else begin
            cfg_boundary_east <= config_data[0];
            cfg_boundary_north <= config_data[1];
            cfg_valid <= 1'b1;
        end
    end

    // Parity faults
    // A COMMIT reports up to eight faults at once. They go into a pending
    // count that feeds PARITY_FAULTS one a cycle, so every counter below only
    // ever adds one. COMMITs are more than eight cycles apart, which empties
    // the pending count before the next one arrives.
    logic [3:0] faults_pending;
    logic       faults_clk;

    clock_gate u_faults_gate (
        .clk         (clk),
        .enable      ((count_faults != 4'd0) | (faults_pending != 4'd0) | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (faults_clk)
    );

    always_ff @(posedge faults_clk) begin
        if (!rst_n) begin
            faults_pending <= 4'd0;
        end else begin
            faults_pending <= faults_pending + count_faults - {3'd0, faults_pending != 4'd0};
        end
    end

    faults_drained: assert property (@(posedge clk) disable iff (!rst_n)
        (count_faults != 4'd0) |-> (faults_pending == 4'd0));

    // Event counters
    // Each counter is four 8-bit segments that load on the same edge, so a
    // snapshot never sees a carry half done. A segment steps with the event
    // when every segment below it is full. The full flags are registers of
    // their own, which keeps synthesis from merging the segments back into
    // one long carry chain.
    localparam int COUNTERS = 5;
    localparam int ROUNDS_IN = 0;
    localparam int ROUNDS_OUT = 1;
    localparam int STALL_CYCLES = 2;
    localparam int FRAMING_ERRORS = 3;
    localparam int PARITY_FAULTS = 4;

    logic [COUNTERS-1:0]       count_event;
    logic [COUNTERS-1:0][31:0] count_value;

    assign count_event[ROUNDS_IN] = count_round_in;
    assign count_event[ROUNDS_OUT] = count_round_out;
    assign count_event[STALL_CYCLES] = count_stall;
    assign count_event[FRAMING_ERRORS] = count_framing;
    assign count_event[PARITY_FAULTS] = faults_pending != 4'd0;

    for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
        logic [3:0][7:0] segment;
        logic [2:0]      full;
        logic [3:0]      step;
        logic            counter_clk;

        assign step[0] = count_event[i];
        assign step[1] = count_event[i] & full[0];
        assign step[2] = count_event[i] & full[0] & full[1];
        assign step[3] = count_event[i] & full[0] & full[1] & full[2];

        clock_gate u_gate (
            .clk         (clk),
            .enable      (count_event[i] | !rst_n),
            .test_enable (scan_en),
            .gated_clk   (counter_clk)
        );

        always_ff @(posedge counter_clk) begin
            if (!rst_n) begin
                segment <= '0;
                full <= '0;
            end else begin
                for (int k = 0; k < 4; k++) begin
                    if (step[k]) begin
                        segment[k] <= segment[k] + 8'd1;
                    end
                end
                for (int k = 0; k < 3; k++) begin
                    if (step[k]) begin
                        full[k] <= segment[k] == 8'hFE;
                    end
                end
            end
        end

        assign count_value[i] = segment;
    end

    // Running maxima
    logic [15:0] longest_step;
    logic [8:0]  fullest_buffer;
    logic        longest_clk;
    logic        fullest_clk;

    clock_gate u_longest_gate (
        .clk         (clk),
        .enable      ((step_end & (step_cycles > longest_step)) | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (longest_clk)
    );

    always_ff @(posedge longest_clk) begin
        if (!rst_n) begin
            longest_step <= '0;
        end else begin
            longest_step <= step_cycles;
        end
    end

    clock_gate u_fullest_gate (
        .clk         (clk),
        .enable      ((buffer_level > fullest_buffer) | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (fullest_clk)
    );

    always_ff @(posedge fullest_clk) begin
        if (!rst_n) begin
            fullest_buffer <= '0;
        end else begin
            fullest_buffer <= buffer_level;
        end
    end

    // Snapshot for the fabric side
    logic snapshot_capture;
    logic snapshot_clk;
    logic [31:0] snapshot_rounds_in;
    logic [31:0] snapshot_rounds_out;
    logic [31:0] snapshot_stall_cycles;
    logic [31:0] snapshot_framing_errors;
    logic [31:0] snapshot_parity_faults;
    logic [15:0] snapshot_longest_step;
    logic [8:0]  snapshot_fullest_buffer;

    assign snapshot_capture = rst_n & snapshot_req_sync & !snapshot_ack;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            snapshot_ack <= 1'b0;
        end else begin
            snapshot_ack <= snapshot_req_sync;
        end
    end

    clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (snapshot_capture),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
        snapshot_rounds_in <= count_value[ROUNDS_IN];
        snapshot_rounds_out <= count_value[ROUNDS_OUT];
        snapshot_stall_cycles <= count_value[STALL_CYCLES];
        snapshot_framing_errors <= count_value[FRAMING_ERRORS];
        snapshot_parity_faults <= count_value[PARITY_FAULTS];
        snapshot_longest_step <= longest_step;
        snapshot_fullest_buffer <= fullest_buffer;
    end

    assign snapshot[0] = snapshot_rounds_in;
    assign snapshot[1] = snapshot_rounds_out;
    assign snapshot[2] = snapshot_stall_cycles;
    assign snapshot[3] = snapshot_framing_errors;
    assign snapshot[4] = snapshot_parity_faults;
    assign snapshot[5] = {16'd0, snapshot_longest_step};
    assign snapshot[6] = {23'd0, snapshot_fullest_buffer};

endmodule
