// Codes shared by the tile, its control and its nodes
package swd_tile_pkg;

    localparam int LABEL_W = 11;
    localparam logic [LABEL_W-1:0] NO_EDGE = 11'h7FF;

    // Sequencer commands
    localparam logic [2:0] CMD_NOP = 3'd0;
    localparam logic [2:0] CMD_LOAD = 3'd1;
    localparam logic [2:0] CMD_GROW = 3'd2;
    localparam logic [2:0] CMD_PEEL = 3'd3;
    localparam logic [2:0] CMD_COMMIT = 3'd4;

    // Parent and neighbour directions, in tie priority order
    localparam logic [2:0] DIR_NONE = 3'd0;
    localparam logic [2:0] DIR_WEST = 3'd1;
    localparam logic [2:0] DIR_EAST = 3'd2;
    localparam logic [2:0] DIR_SOUTH = 3'd3;
    localparam logic [2:0] DIR_NORTH = 3'd4;
    localparam logic [2:0] DIR_OLDER = 3'd5;
    localparam logic [2:0] DIR_NEWER = 3'd6;

    // Upper bits of a lane word in PEEL. The no-edge code shares the top
    // five bits, so a tied-off lane reads as a known neighbour that is no child.
    localparam logic [5:0] PEEL_TAG = 6'b111110;

endpackage
