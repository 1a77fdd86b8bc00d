// Correction packer: two round buffers and the six-beat output link.
// Each COMMIT reserves a buffer at once, and the eight corr_data words are
// taken into it a fixed number of cycles later, once the tiles have loaded
// their correction registers. Beat b of a round carries bits 16b to 16b+15 of
// every tile's word, tile j in pf_data[16j+15:16j].
module swd_packer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         commit,
    input  logic [767:0] corr_data,
    output logic         packer_free,

    output logic         pf_valid,
    output logic         pf_first,
    output logic [127:0] pf_data,
    input  logic         pf_ready,

    output logic         count_round_out
);

    // corr_data is loaded at the end of the cycle after COMMIT reaches the tile
    // input register. We take it one cycle later than that for margin.
    localparam int CAPTURE_DELAY = 3;

    logic [CAPTURE_DELAY-1:0] capture_pipe;
    logic                     capture;
    logic [1:0]               occupancy;
    logic [1:0]               occupancy_next;
    logic                     write_select;
    logic                     read_select;
    logic [1:0]               buffer_full;

    logic                     buffer_0_clk;
    logic                     buffer_1_clk;
    logic [767:0]             round_buffer_0;
    logic [767:0]             round_buffer_1;

    logic [2:0]               out_beat;
    logic                     out_load;
    logic                     last_beat_loaded;
    logic                     output_clk;
    logic                     pf_last;
    logic [767:0]             selected_round;
    logic [127:0]             beat_word;

    // Capture timing
    assign capture = capture_pipe[CAPTURE_DELAY-1];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            capture_pipe <= '0;
        end else begin
            capture_pipe <= {capture_pipe[CAPTURE_DELAY-2:0], commit};
        end
    end

    // Buffer bookkeeping
    assign out_load = buffer_full[read_select] & (!pf_valid | pf_ready);
    assign last_beat_loaded = out_load & (out_beat == 3'd5);
    assign occupancy_next = occupancy + {1'b0, commit} - {1'b0, last_beat_loaded};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            occupancy <= 2'd0;
            packer_free <= 1'b1;
            write_select <= 1'b0;
            read_select <= 1'b0;
            buffer_full <= 2'b00;
            out_beat <= 3'd0;
        end else begin
            occupancy <= occupancy_next;
            packer_free <= occupancy_next != 2'd2;
            if (capture) begin
                write_select <= !write_select;
                buffer_full[write_select] <= 1'b1;
            end
            if (last_beat_loaded) begin
                read_select <= !read_select;
                buffer_full[read_select] <= 1'b0;
                out_beat <= 3'd0;
            end else if (out_load) begin
                out_beat <= out_beat + 3'd1;
            end
        end
    end

    // Round buffers
    clock_gate u_buffer_0_gate (
        .clk         (clk),
        .enable      (capture & !write_select),
        .test_enable (scan_en),
        .gated_clk   (buffer_0_clk)
    );

    clock_gate u_buffer_1_gate (
        .clk         (clk),
        .enable      (capture & write_select),
        .test_enable (scan_en),
        .gated_clk   (buffer_1_clk)
    );

    always_ff @(posedge buffer_0_clk) begin
        round_buffer_0 <= corr_data;
    end

    always_ff @(posedge buffer_1_clk) begin
        round_buffer_1 <= corr_data;
    end

    // Beat select
    assign selected_round = read_select ? round_buffer_1 : round_buffer_0;

    always_comb begin
        for (int tile = 0; tile < 8; tile++) begin
            case (out_beat)
                3'd0: beat_word[16*tile +: 16] = selected_round[96*tile +: 16];
                3'd1: beat_word[16*tile +: 16] = selected_round[96*tile + 16 +: 16];
                3'd2: beat_word[16*tile +: 16] = selected_round[96*tile + 32 +: 16];
                3'd3: beat_word[16*tile +: 16] = selected_round[96*tile + 48 +: 16];
                3'd4: beat_word[16*tile +: 16] = selected_round[96*tile + 64 +: 16];
                default: beat_word[16*tile +: 16] = selected_round[96*tile + 80 +: 16];
            endcase
        end
    end

    // Output register
    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (out_load | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        if (!rst_n) begin
            pf_data <= 128'd0;
            pf_first <= 1'b0;
            pf_last <= 1'b0;
        end else begin
            pf_data <= beat_word;
            pf_first <= out_beat == 3'd0;
            pf_last <= out_beat == 3'd5;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pf_valid <= 1'b0;
            count_round_out <= 1'b0;
        end else begin
            pf_valid <= out_load | (pf_valid & !pf_ready);
            count_round_out <= pf_valid & pf_ready & pf_last;
        end
    end

endmodule
