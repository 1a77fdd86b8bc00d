// A node holds one vertex of one round in the window. In GROW it keeps the
// smallest label among its own and those of the neighbours across its grown
// edges, and when its label strictly falls it points its parent at the neighbour
// that delivered it. Outside GROW the label register carries the peel word, the
// node becomes done once no neighbour is unknown and every child is done, and it
// takes its defect XOR its children's parities. LOAD and COMMIT touch only the
// round bits.
module swd_node
    import swd_tile_pkg::*;
(
    input  logic clk,

    input  logic grow_start,
    input  logic grow_step,
    input  logic load,
    input  logic clear,
    input  logic take_time_flip,

    input  logic [LABEL_W-1:0] node_id,
    input  logic load_defect,
    input  logic load_east,
    input  logic load_north,
    input  logic load_time,

    input  logic [6:1] neighbour_edge,
    input  logic [6:1][LABEL_W-1:0] neighbour_label,
    input  logic [6:1] neighbour_known,
    input  logic [6:1][2:0] neighbour_parent,
    input  logic [6:1] neighbour_done,
    input  logic [6:1] neighbour_parity,

    output logic [LABEL_W-1:0] label,
    output logic [2:0] parent,
    output logic done,
    output logic parity,
    output logic edge_east,
    output logic edge_north,
    output logic edge_time,
    output logic time_flip,

    output logic lowered,
    output logic done_next,
    output logic odd_root,
    output logic flip_east,
    output logic flip_north
);

    logic defect;
    logic flip_older;

    typedef struct packed {
        logic absent;
        logic [LABEL_W-1:0] label;
    } key_t;

    // Compare-select, the first key wins a tie
    function automatic logic second_lower(input key_t first, input key_t second);
        return second < first;
    endfunction

    function automatic logic [2:0] opposite(input logic [2:0] direction);
        return direction[0] ? direction + 3'd1 : direction - 3'd1;
    endfunction

    // Minimum over own label and neighbours
    key_t [6:0] key;
    key_t pair_low;
    key_t pair_middle;
    key_t pair_high;
    key_t quad_low;
    key_t quad_high;
    key_t best;
    logic take_west;
    logic take_south;
    logic take_older;
    logic take_middle;
    logic take_newer;
    logic take_high;
    logic [2:0] best_direction;

    assign key[0] = '{absent: 1'b0, label: label};

    for (genvar d = 1; d <= 6; d++) begin : g_key
        assign key[d] = '{absent: ~neighbour_edge[d], label: neighbour_label[d]};
    end

    // Own label sits first in the tree, so a neighbour wins only when strictly lower
    assign take_west = second_lower(key[0], key[1]);
    assign take_south = second_lower(key[2], key[3]);
    assign take_older = second_lower(key[4], key[5]);
    assign pair_low = take_west ? key[1] : key[0];
    assign pair_middle = take_south ? key[3] : key[2];
    assign pair_high = take_older ? key[5] : key[4];

    assign take_middle = second_lower(pair_low, pair_middle);
    assign take_newer = second_lower(pair_high, key[6]);
    assign quad_low = take_middle ? pair_middle : pair_low;
    assign quad_high = take_newer ? key[6] : pair_high;

    assign take_high = second_lower(quad_low, quad_high);
    assign best = take_high ? quad_high : quad_low;

    always_comb begin
        if (take_high) begin
            best_direction = take_newer ? DIR_NEWER : (take_older ? DIR_OLDER : DIR_NORTH);
        end else if (take_middle) begin
            best_direction = take_south ? DIR_SOUTH : DIR_EAST;
        end else begin
            best_direction = take_west ? DIR_WEST : DIR_NONE;
        end
    end

    assign lowered = grow_step & (take_high | take_middle | take_west);

    // Children and unknown neighbours
    logic [6:1] child;
    logic [6:1] unknown;
    logic ready;
    logic parity_next;

    for (genvar d = 1; d <= 6; d++) begin : g_child
        assign child[d] = neighbour_edge[d] & neighbour_known[d] & (neighbour_parent[d] == opposite(3'(d)));
        assign unknown[d] = neighbour_edge[d] & ~neighbour_known[d];
    end

    assign ready = ~|unknown & ~|(child & ~neighbour_done);
    assign done_next = done | ready;
    assign parity_next = done ? parity : ready & (defect ^ (^(child & neighbour_parity)));
    assign odd_root = parity_next & (parent == DIR_NONE);

    // Flips of the edges this node owns
    assign flip_east = (parity & (parent == DIR_EAST))
                     | (neighbour_known[DIR_EAST] & neighbour_parity[DIR_EAST] & (neighbour_parent[DIR_EAST] == DIR_WEST));
    assign flip_north = (parity & (parent == DIR_NORTH))
                      | (neighbour_known[DIR_NORTH] & neighbour_parity[DIR_NORTH] & (neighbour_parent[DIR_NORTH] == DIR_SOUTH));
    assign flip_older = (parity & (parent == DIR_OLDER))
                      | (neighbour_known[DIR_OLDER] & neighbour_parity[DIR_OLDER] & (neighbour_parent[DIR_OLDER] == DIR_NEWER));

    // Label, parent and peel state. Outside GROW the peel rule keeps running,
    // which is harmless once every node is done and saves a hold on the label.
    always_ff @(posedge clk) begin
        if (grow_start) begin
            label <= node_id;
            parent <= DIR_NONE;
            done <= 1'b0;
            parity <= 1'b0;
        end else if (grow_step) begin
            label <= best.label;
            if (lowered) begin
                parent <= best_direction;
            end
        end else begin
            label <= {PEEL_TAG, parent, done_next, parity_next};
            done <= done_next;
            parity <= parity_next;
        end
    end

    // Round bits. The T flop holds only an edge to a valid older round, so it is
    // cleared when that round retires and the OLDER and NEWER links need no mask.
    always_ff @(posedge clk) begin
        if (clear) begin
            defect <= 1'b0;
            edge_east <= 1'b0;
            edge_north <= 1'b0;
            edge_time <= 1'b0;
            time_flip <= 1'b0;
        end else if (load) begin
            defect <= load_defect;
            edge_east <= load_east;
            edge_north <= load_north;
            edge_time <= load_time;
            time_flip <= 1'b0;
        end else if (take_time_flip) begin
            defect <= defect ^ flip_older;
            edge_time <= 1'b0;
            time_flip <= flip_older;
        end
    end

endmodule
