// The tile holds two lattice columns of 16 rows for WINDOW_DEPTH rounds. A node
// reads its in-tile neighbours' registers directly and its neighbour in the next
// tile through a lane input register, so a hop across the tile edge takes two
// cycles against one inside. Lane l of either edge carries row y and slot s,
// with l = y*D + s.
module swd_tile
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
    output logic [12*16*WINDOW_DEPTH-1:0] east_out,
    input  logic [11*16*WINDOW_DEPTH-1:0] east_in,
    output logic [11*16*WINDOW_DEPTH-1:0] west_out,
    input  logic [12*16*WINDOW_DEPTH-1:0] west_in,
    input  logic scan_en,
    input  logic test_mode,
    input  logic [3:0] scan_in,
    output logic [3:0] scan_out
);

    localparam int D = WINDOW_DEPTH;
    localparam int LANES = 16 * D;
    localparam int NODES = 32 * D;

    logic tile_clk;
    logic [2:0] tile_id;
    logic boundary_east;
    logic boundary_north;
    logic [127:0] staged_round;
    logic grow_start;
    logic grow_step;
    logic [D-1:0][2:0] slot_age;
    logic window_occupied;
    logic [D-1:0] slot_load;
    logic [D-1:0] slot_clear;
    logic [D-1:0] slot_take_flip;

    // Node state, index n = (c*16 + y)*D + s
    logic [NODES-1:0][LABEL_W-1:0] label;
    logic [NODES-1:0][2:0] parent;
    logic [NODES-1:0] done;
    logic [NODES-1:0] parity;
    logic [NODES-1:0] edge_east;
    logic [NODES-1:0] edge_north;
    logic [NODES-1:0] edge_time;
    logic [NODES-1:0] time_flip;
    logic [NODES-1:0] lowered;
    logic [NODES-1:0] done_next;
    logic [NODES-1:0] odd_root;
    logic [NODES-1:0] flip_east;
    logic [NODES-1:0] flip_north;

    swd_tile_ctrl #(
        .WINDOW_DEPTH (D)
    ) u_ctrl (
        .clk                (clk),
        .rst_n              (rst_n),
        .seq_en             (seq_en),
        .seq_cmd            (seq_cmd),
        .seq_settled        (seq_settled),
        .seq_peeled         (seq_peeled),
        .seq_fault          (seq_fault),
        .round_data         (round_data),
        .round_load         (round_load),
        .corr_data          (corr_data),
        .cfg_tile_id        (cfg_tile_id),
        .cfg_boundary_east  (cfg_boundary_east),
        .cfg_boundary_north (cfg_boundary_north),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .tile_clk           (tile_clk),
        .tile_id            (tile_id),
        .boundary_east      (boundary_east),
        .boundary_north     (boundary_north),
        .staged_round       (staged_round),
        .grow_start         (grow_start),
        .grow_step          (grow_step),
        .slot_age           (slot_age),
        .window_occupied    (window_occupied),
        .slot_load          (slot_load),
        .slot_clear         (slot_clear),
        .slot_take_flip     (slot_take_flip),
        .node_lowered       (lowered),
        .node_done_next     (done_next),
        .node_odd_root      (odd_root),
        .node_flip_east     (flip_east),
        .node_flip_north    (flip_north),
        .node_time_flip     (time_flip)
    );

    // Lane input registers. Where the east boundary is enabled its lanes hold
    // label 0 in GROW and a done, even, parentless peel word otherwise, so the
    // nodes treat it as one more neighbour and need no mask of their own.
    logic [LANES-1:0][LABEL_W-1:0] east_lane;
    logic [LANES-1:0][LABEL_W:0] west_lane;
    logic [LABEL_W-1:0] boundary_word;

    assign boundary_word = (grow_start | grow_step) ? '0 : {PEEL_TAG, DIR_NONE, 1'b1, 1'b0};

    always_ff @(posedge tile_clk) begin
        if (boundary_east) begin
            east_lane <= {LANES{boundary_word}};
        end else if (grow_start) begin
            east_lane <= {LANES{NO_EDGE}};
        end else begin
            east_lane <= east_in;
        end
    end

    always_ff @(posedge tile_clk) begin
        if (grow_start) begin
            west_lane <= {LANES{1'b0, NO_EDGE}};
        end else begin
            west_lane <= west_in;
        end
    end

    // Node array
    for (genvar c = 0; c < 2; c++) begin : g_column
        for (genvar y = 0; y < 16; y++) begin : g_row
            logic [8:0] row_base;
            logic time_in_window;

            assign row_base = 9'(y * 16 + c + 1) + 9'({tile_id, 1'b0});

            // A T edge of the first round in an empty window leads nowhere
            assign time_in_window = staged_round[3 * 32 + c * 16 + y] & window_occupied;

            for (genvar s = 0; s < D; s++) begin : g_slot
                localparam int N = (c * 16 + y) * D + s;
                localparam int LANE = y * D + s;
                localparam int OLDER_SLOT = (s + D - 1) % D;
                localparam int NEWER_SLOT = (s + 1) % D;
                localparam int OLDER_N = (c * 16 + y) * D + OLDER_SLOT;
                localparam int NEWER_N = (c * 16 + y) * D + NEWER_SLOT;

                logic [LABEL_W-1:0] node_id;
                logic [6:1] neighbour_edge;
                logic [6:1][LABEL_W-1:0] neighbour_label;
                logic [6:1] neighbour_known;
                logic [6:1][2:0] neighbour_parent;
                logic [6:1] neighbour_done;
                logic [6:1] neighbour_parity;

                assign node_id = {slot_age[s], 8'h00} + LABEL_W'(row_base);

                // West
                if (c == 1) begin : g_west_inside
                    localparam int WEST_N = y * D + s;

                    assign neighbour_edge[DIR_WEST] = edge_east[WEST_N];
                    assign neighbour_label[DIR_WEST] = label[WEST_N];
                    assign neighbour_known[DIR_WEST] = 1'b1;
                    assign neighbour_parent[DIR_WEST] = parent[WEST_N];
                    assign neighbour_done[DIR_WEST] = done[WEST_N];
                    assign neighbour_parity[DIR_WEST] = parity[WEST_N];
                end else begin : g_west_lane
                    assign neighbour_edge[DIR_WEST] = west_lane[LANE][LABEL_W];
                    assign neighbour_label[DIR_WEST] = west_lane[LANE][LABEL_W-1:0];
                    assign neighbour_known[DIR_WEST] = &west_lane[LANE][10:6];
                    assign neighbour_parent[DIR_WEST] = west_lane[LANE][4:2];
                    assign neighbour_done[DIR_WEST] = west_lane[LANE][1];
                    assign neighbour_parity[DIR_WEST] = west_lane[LANE][0];
                end

                // East
                if (c == 0) begin : g_east_inside
                    localparam int EAST_N = (16 + y) * D + s;

                    assign neighbour_edge[DIR_EAST] = edge_east[N];
                    assign neighbour_label[DIR_EAST] = label[EAST_N];
                    assign neighbour_known[DIR_EAST] = 1'b1;
                    assign neighbour_parent[DIR_EAST] = parent[EAST_N];
                    assign neighbour_done[DIR_EAST] = done[EAST_N];
                    assign neighbour_parity[DIR_EAST] = parity[EAST_N];
                end else begin : g_east_lane
                    assign neighbour_edge[DIR_EAST] = edge_east[N];
                    assign neighbour_label[DIR_EAST] = east_lane[LANE];
                    assign neighbour_known[DIR_EAST] = &east_lane[LANE][10:6];
                    assign neighbour_parent[DIR_EAST] = east_lane[LANE][4:2];
                    assign neighbour_done[DIR_EAST] = east_lane[LANE][1];
                    assign neighbour_parity[DIR_EAST] = east_lane[LANE][0];
                end

                // South
                if (y > 0) begin : g_south_inside
                    localparam int SOUTH_N = N - D;

                    assign neighbour_edge[DIR_SOUTH] = edge_north[SOUTH_N];
                    assign neighbour_label[DIR_SOUTH] = label[SOUTH_N];
                    assign neighbour_known[DIR_SOUTH] = 1'b1;
                    assign neighbour_parent[DIR_SOUTH] = parent[SOUTH_N];
                    assign neighbour_done[DIR_SOUTH] = done[SOUTH_N];
                    assign neighbour_parity[DIR_SOUTH] = parity[SOUTH_N];
                end else begin : g_south_none
                    assign neighbour_edge[DIR_SOUTH] = 1'b0;
                    assign neighbour_label[DIR_SOUTH] = NO_EDGE;
                    assign neighbour_known[DIR_SOUTH] = 1'b1;
                    assign neighbour_parent[DIR_SOUTH] = DIR_NONE;
                    assign neighbour_done[DIR_SOUTH] = 1'b1;
                    assign neighbour_parity[DIR_SOUTH] = 1'b0;
                end

                // North, the boundary above row 15
                if (y < 15) begin : g_north_inside
                    localparam int NORTH_N = N + D;

                    assign neighbour_edge[DIR_NORTH] = edge_north[N];
                    assign neighbour_label[DIR_NORTH] = label[NORTH_N];
                    assign neighbour_known[DIR_NORTH] = 1'b1;
                    assign neighbour_parent[DIR_NORTH] = parent[NORTH_N];
                    assign neighbour_done[DIR_NORTH] = done[NORTH_N];
                    assign neighbour_parity[DIR_NORTH] = parity[NORTH_N];
                end else begin : g_north_boundary
                    assign neighbour_edge[DIR_NORTH] = edge_north[N] & boundary_north;
                    assign neighbour_label[DIR_NORTH] = '0;
                    assign neighbour_known[DIR_NORTH] = 1'b1;
                    assign neighbour_parent[DIR_NORTH] = DIR_NONE;
                    assign neighbour_done[DIR_NORTH] = 1'b1;
                    assign neighbour_parity[DIR_NORTH] = 1'b0;
                end

                // Older and newer rounds through the T edges
                assign neighbour_edge[DIR_OLDER] = edge_time[N];
                assign neighbour_label[DIR_OLDER] = label[OLDER_N];
                assign neighbour_known[DIR_OLDER] = 1'b1;
                assign neighbour_parent[DIR_OLDER] = parent[OLDER_N];
                assign neighbour_done[DIR_OLDER] = done[OLDER_N];
                assign neighbour_parity[DIR_OLDER] = parity[OLDER_N];

                assign neighbour_edge[DIR_NEWER] = edge_time[NEWER_N];
                assign neighbour_label[DIR_NEWER] = label[NEWER_N];
                assign neighbour_known[DIR_NEWER] = 1'b1;
                assign neighbour_parent[DIR_NEWER] = parent[NEWER_N];
                assign neighbour_done[DIR_NEWER] = done[NEWER_N];
                assign neighbour_parity[DIR_NEWER] = parity[NEWER_N];

                swd_node u_node (
                    .clk              (tile_clk),
                    .grow_start       (grow_start),
                    .grow_step        (grow_step),
                    .load             (slot_load[s]),
                    .clear            (slot_clear[s]),
                    .take_time_flip   (slot_take_flip[s]),
                    .node_id          (node_id),
                    .load_defect      (staged_round[0 * 32 + c * 16 + y]),
                    .load_east        (staged_round[1 * 32 + c * 16 + y]),
                    .load_north       (staged_round[2 * 32 + c * 16 + y]),
                    .load_time        (time_in_window),
                    .neighbour_edge   (neighbour_edge),
                    .neighbour_label  (neighbour_label),
                    .neighbour_known  (neighbour_known),
                    .neighbour_parent (neighbour_parent),
                    .neighbour_done   (neighbour_done),
                    .neighbour_parity (neighbour_parity),
                    .label            (label[N]),
                    .parent           (parent[N]),
                    .done             (done[N]),
                    .parity           (parity[N]),
                    .edge_east        (edge_east[N]),
                    .edge_north       (edge_north[N]),
                    .edge_time        (edge_time[N]),
                    .time_flip        (time_flip[N]),
                    .lowered          (lowered[N]),
                    .done_next        (done_next[N]),
                    .odd_root         (odd_root[N]),
                    .flip_east        (flip_east[N]),
                    .flip_north       (flip_north[N])
                );
            end
        end
    end

    // Lane outputs straight from the node flops
    for (genvar y = 0; y < 16; y++) begin : g_lane_row
        for (genvar s = 0; s < D; s++) begin : g_lane_slot
            localparam int LANE = y * D + s;

            assign east_out[12 * LANE +: 12] = {edge_east[(16 + y) * D + s], label[(16 + y) * D + s]};
            assign west_out[11 * LANE +: 11] = label[y * D + s];
        end
    end

    assign scan_out = '0;

endmodule
