`timescale 1ns/1ps
// Enabled cycles of each SRAM inside the activity window
module sram_count (
    input logic clk,
    input logic ce_in
);

    real from_ns = -1.0;
    real to_ns = -1.0;
    longint enables = 0;

    initial begin
        void'($value$plusargs("power_from_ns=%f", from_ns));
        void'($value$plusargs("power_to_ns=%f", to_ns));
    end

    always @(posedge clk) begin
        if (ce_in === 1'b1 && $realtime >= from_ns && $realtime < to_ns) begin
            enables++;
        end
    end

    final begin
        $display("SRAM_ENABLES %m %0d", enables);
    end

endmodule

bind fakeram_256x128 sram_count u_enable_count (.clk(clk), .ce_in(ce_in));
