// Tile control registers the sequencer's command and turns it into phase strobes
// and per-slot strobes for the nodes. The slots form a ring in which LOAD writes
// the slot after the newest and COMMIT retires the oldest valid one, and each
// slot's age and role are kept decoded in registers. The flags and the correction
// register are loaded from what the nodes report.
module swd_tile_ctrl
    import swd_tile_pkg::*;
#(
    parameter int WINDOW_DEPTH = swd_pkg::WINDOW_DEPTH
) (
    input  logic clk,
    input  logic rst_n,
    input  logic seq_en,
    input  logic [2:0] seq_cmd,
    output logic seq_settled,
    output logic seq_peeled,
    output logic seq_fault,
    input  logic [127:0] round_data,
    input  logic round_load,
    output logic [95:0] corr_data,
    input  logic [2:0] cfg_tile_id,
    input  logic cfg_boundary_east,
    input  logic cfg_boundary_north,
    input  logic scan_en,
    input  logic test_mode,

    output logic tile_clk,
    output logic [2:0] tile_id,
    output logic boundary_east,
    output logic boundary_north,
    output logic [127:0] staged_round,
    output logic grow_start,
    output logic grow_step,
    output logic [WINDOW_DEPTH-1:0][2:0] slot_age,
    output logic window_occupied,
    output logic [WINDOW_DEPTH-1:0] slot_load,
    output logic [WINDOW_DEPTH-1:0] slot_clear,
    output logic [WINDOW_DEPTH-1:0] slot_take_flip,

    input  logic [32*WINDOW_DEPTH-1:0] node_lowered,
    input  logic [32*WINDOW_DEPTH-1:0] node_done_next,
    input  logic [32*WINDOW_DEPTH-1:0] node_odd_root,
    input  logic [32*WINDOW_DEPTH-1:0] node_flip_east,
    input  logic [32*WINDOW_DEPTH-1:0] node_flip_north,
    input  logic [32*WINDOW_DEPTH-1:0] node_time_flip
);

    localparam int D = WINDOW_DEPTH;
    localparam logic [2:0] DEPTH = 3'(WINDOW_DEPTH);

    // Root clock gate
    clock_gate u_root_gate (
        .clk         (clk),
        .enable      (seq_en),
        .test_enable (scan_en | test_mode),
        .gated_clk   (tile_clk)
    );

    // Input registers
    logic reset_n;
    logic [2:0] command;

    always_ff @(posedge tile_clk) begin
        reset_n <= rst_n;
        tile_id <= cfg_tile_id;
        boundary_east <= cfg_boundary_east;
        boundary_north <= cfg_boundary_north;
    end

    always_ff @(posedge tile_clk) begin
        if (!reset_n) begin
            command <= CMD_NOP;
        end else begin
            command <= seq_cmd;
        end
    end

    always_ff @(posedge tile_clk) begin
        if (round_load) begin
            staged_round <= round_data;
        end
    end

    // Command decode
    logic is_load;
    logic is_grow;
    logic is_peel;
    logic is_commit;
    logic is_command;

    assign is_load = command == CMD_LOAD;
    assign is_grow = command == CMD_GROW;
    assign is_peel = command == CMD_PEEL;
    assign is_commit = command == CMD_COMMIT;
    assign is_command = is_load | is_grow | is_peel | is_commit;

    // Phase
    logic grow_phase;
    logic peel_phase;
    logic peel_step;

    always_ff @(posedge tile_clk) begin
        if (!reset_n) begin
            grow_phase <= 1'b0;
            peel_phase <= 1'b0;
        end else if (is_command) begin
            grow_phase <= is_grow;
            peel_phase <= is_peel;
        end
    end

    assign grow_start = is_grow;
    assign grow_step = grow_phase & ~is_command;
    assign peel_step = is_peel | (peel_phase & ~is_command);

    // Slot ring
    logic [2:0] newest;
    logic [2:0] count;
    logic [2:0] newest_next;
    logic [2:0] count_next;
    logic [2:0] load_target;
    logic loading;
    logic retiring;
    logic [D-1:0] slot_oldest;
    logic [D-1:0] slot_second;
    logic [D-1:0] slot_next;

    assign loading = is_load & (count != DEPTH);
    assign retiring = is_commit & (count != 3'd0);

    always_comb begin
        newest_next = newest;
        count_next = count;
        if (loading) begin
            newest_next = (newest == DEPTH - 3'd1) ? 3'd0 : newest + 3'd1;
            count_next = count + 3'd1;
        end else if (retiring) begin
            count_next = count - 3'd1;
        end
        if (!reset_n) begin
            newest_next = DEPTH - 3'd1;
            count_next = 3'd0;
        end
        load_target = (newest_next == DEPTH - 3'd1) ? 3'd0 : newest_next + 3'd1;
    end

    always_ff @(posedge tile_clk) begin
        newest <= newest_next;
        count <= count_next;
    end

    assign window_occupied = count != 3'd0;

    // Age of slot s is (newest - s) mod D; slot s is valid when its age is below count
    for (genvar s = 0; s < D; s++) begin : g_slot
        logic [2:0] age_next;

        assign age_next = (newest_next >= 3'(s)) ? newest_next - 3'(s) : newest_next + DEPTH - 3'(s);

        always_ff @(posedge tile_clk) begin
            slot_age[s] <= age_next;
            slot_oldest[s] <= age_next + 3'd1 == count_next;
            slot_second[s] <= age_next + 3'd2 == count_next;
            slot_next[s] <= load_target == 3'(s);
        end

        assign slot_load[s] = loading & slot_next[s];
        assign slot_clear[s] = ~reset_n | (retiring & slot_oldest[s]);
        assign slot_take_flip[s] = retiring & slot_second[s];
    end

    // Node index n = (c*16 + y)*D + s
    logic [D-1:0] oldest_odd;

    for (genvar s = 0; s < D; s++) begin : g_fault
        logic [31:0] odd;

        for (genvar v = 0; v < 32; v++) begin : g_vertex
            assign odd[v] = node_odd_root[v*D + s];
        end

        assign oldest_odd[s] = slot_oldest[s] & |odd;
    end

    // Lowered labels, gathered by groups of eight nodes. The group registers take
    // the wide OR off the end of the node's minimum tree, at the cost of one cycle
    // of settled latency.
    logic [4*D-1:0] lowered_group;
    logic lowered_once;
    logic lowered_twice;
    logic [1:0] grow_cycles;

    always_ff @(posedge tile_clk) begin
        for (int g = 0; g < 4 * D; g++) begin
            lowered_group[g] <= |node_lowered[8*g +: 8];
        end
    end

    assign lowered_once = |lowered_group;

    // Settled needs two quiet edges in a row. A lane copies its neighbour's label
    // one edge late, so the second edge stands in for the lane registers changing.
    always_ff @(posedge tile_clk) begin
        lowered_twice <= lowered_once;
        if (is_grow) begin
            grow_cycles <= 2'd0;
        end else if (grow_step && grow_cycles != 2'd3) begin
            grow_cycles <= grow_cycles + 2'd1;
        end
    end

    // Flags
    always_ff @(posedge tile_clk) begin
        if (!reset_n) begin
            seq_settled <= 1'b0;
            seq_peeled <= 1'b0;
            seq_fault <= 1'b0;
        end else begin
            seq_settled <= grow_step & grow_cycles[1] & ~lowered_once & ~lowered_twice;
            seq_peeled <= peel_step & &node_done_next;
            seq_fault <= peel_step & |oldest_odd;
        end
    end

    // Corrections of the oldest slot
    logic [95:0] oldest_flips;

    for (genvar v = 0; v < 32; v++) begin : g_correction
        assign oldest_flips[v] = |(node_flip_east[v*D +: D] & slot_oldest);
        assign oldest_flips[32 + v] = |(node_flip_north[v*D +: D] & slot_oldest);
        assign oldest_flips[64 + v] = |(node_time_flip[v*D +: D] & slot_oldest);
    end

    always_ff @(posedge tile_clk) begin
        if (is_commit) begin
            corr_data <= oldest_flips;
        end
    end

endmodule
