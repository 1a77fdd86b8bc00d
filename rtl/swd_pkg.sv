// Sizes shared by the RTL and the testbench
package swd_pkg;

    localparam int WINDOW_DEPTH = 3;

    localparam int LABEL_WIDTH = 11;

    localparam logic [10:0] NO_EDGE = 11'h7FF;

endpackage
