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

    // Event counters
    logic [31:0] rounds_in;
    logic [31:0] rounds_out;
    logic [31:0] stall_cycles;
    logic [31:0] framing_errors;
    logic [31:0] parity_faults;
    logic [15:0] longest_step;
    logic [8:0]  fullest_buffer;

    logic rounds_in_clk;
    logic rounds_out_clk;
    logic stall_clk;
    logic framing_clk;
    logic parity_clk;
    logic longest_clk;
    logic fullest_clk;

    clock_gate u_rounds_in_gate (
        .clk         (clk),
        .enable      (count_round_in | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (rounds_in_clk)
    );

    always_ff @(posedge rounds_in_clk) begin
        if (!rst_n) begin
            rounds_in <= '0;
        end else begin
            rounds_in <= rounds_in + 32'd1;
        end
    end

    clock_gate u_rounds_out_gate (
        .clk         (clk),
        .enable      (count_round_out | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (rounds_out_clk)
    );

    always_ff @(posedge rounds_out_clk) begin
        if (!rst_n) begin
            rounds_out <= '0;
        end else begin
            rounds_out <= rounds_out + 32'd1;
        end
    end

    clock_gate u_stall_gate (
        .clk         (clk),
        .enable      (count_stall | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (stall_clk)
    );

    always_ff @(posedge stall_clk) begin
        if (!rst_n) begin
            stall_cycles <= '0;
        end else begin
            stall_cycles <= stall_cycles + 32'd1;
        end
    end

    clock_gate u_framing_gate (
        .clk         (clk),
        .enable      (count_framing | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (framing_clk)
    );

    always_ff @(posedge framing_clk) begin
        if (!rst_n) begin
            framing_errors <= '0;
        end else begin
            framing_errors <= framing_errors + 32'd1;
        end
    end

    clock_gate u_parity_gate (
        .clk         (clk),
        .enable      ((count_faults != 4'd0) | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (parity_clk)
    );

    always_ff @(posedge parity_clk) begin
        if (!rst_n) begin
            parity_faults <= '0;
        end else begin
            parity_faults <= parity_faults + {28'd0, count_faults};
        end
    end

    // Running maxima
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
        snapshot_rounds_in <= rounds_in;
        snapshot_rounds_out <= rounds_out;
        snapshot_stall_cycles <= stall_cycles;
        snapshot_framing_errors <= framing_errors;
        snapshot_parity_faults <= parity_faults;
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
