`timescale 1ns/1ps
// Behavioural model of the 256 x 128 SRAM macro, with the kit's pins
module fakeram_256x128 (
    output logic [127:0] rd_out,
    input  logic [7:0] addr_in,
    input  logic we_in,
    input  logic [127:0] wd_in,
    input  logic clk,
    input  logic ce_in
);

    logic [127:0] memory [256];

    real idle_from_ns;
    real idle_to_ns;
    int macro_index;
    int stuck_macro;
    int stuck_bit;
    int stuck_value;
    real stuck_from_ns;
    bit stuck_here;
    string path;

    // Macro number from the instance path: the last number that follows "_" or
    // "[" and ends a name part, as in u_sram_5.u_macro, g_sram[5] or a
    // flattened u_sram_5_u_macro.
    function automatic int index_from_path(string name);
        int position;
        int value;
        int scale;
        position = name.len() - 1;
        while (position > 0) begin
            if (name[position] >= "0" && name[position] <= "9" &&
                (position == name.len() - 1 || !((name[position + 1] >= "0" && name[position + 1] <= "9") ||
                                                 (name[position + 1] >= "a" && name[position + 1] <= "z") ||
                                                 (name[position + 1] >= "A" && name[position + 1] <= "Z")))) begin
                value = 0;
                scale = 1;
                while (position >= 0 && name[position] >= "0" && name[position] <= "9") begin
                    value += scale * (name[position] - "0");
                    scale *= 10;
                    position--;
                end
                if (position >= 0 && (name[position] == "_" || name[position] == "[")) begin
                    return value;
                end
            end else begin
                position--;
            end
        end
        return -1;
    endfunction

    initial begin
        // Start from a fixed pattern rather than zeros, so that a round read before it is written shows.
        for (int address = 0; address < 256; address++) begin
            memory[address] = {4{32'(address) * 32'h9E37_79B1 ^ 32'h5A5A_0F0F}};
        end
        rd_out = '0;

        idle_from_ns = -1.0;
        idle_to_ns = -1.0;
        void'($value$plusargs("sram_idle_from_ns=%f", idle_from_ns));
        void'($value$plusargs("sram_idle_to_ns=%f", idle_to_ns));

        path = $sformatf("%m");
        macro_index = index_from_path(path);
        stuck_macro = -1;
        stuck_bit = 0;
        stuck_value = 0;
        stuck_from_ns = 0.0;
        stuck_here = 0;
        if ($value$plusargs("sram_stuck_macro=%d", stuck_macro)) begin
            void'($value$plusargs("sram_stuck_bit=%d", stuck_bit));
            void'($value$plusargs("sram_stuck_value=%d", stuck_value));
            void'($value$plusargs("sram_stuck_from_ns=%f", stuck_from_ns));
            if (macro_index == stuck_macro) begin
                stuck_here = 1;
                swd_ref_pkg::stuck_macro_found++;
                $display("sram %s: bit %0d stuck at %0d from %0.1f ns", path, stuck_bit, stuck_value, stuck_from_ns);
            end
        end
    end

    function automatic logic [127:0] read_word(logic [7:0] address);
        logic [127:0] word;
        word = memory[address];
        if (stuck_here && $realtime >= stuck_from_ns) begin
            word[stuck_bit] = stuck_value[0];
        end
        return word;
    endfunction

    always @(posedge clk) begin
        if (swd_ref_pkg::checks_enabled && $isunknown(ce_in)) begin
            $display("BENCH FAIL sram %s: chip enable unknown at %0t", path, $realtime);
            swd_ref_pkg::model_errors++;
        end
        if (ce_in === 1'b1) begin
            swd_ref_pkg::sram_accesses++;
            if (idle_to_ns > idle_from_ns && $realtime >= idle_from_ns && $realtime < idle_to_ns) begin
                $display("BENCH FAIL sram %s: chip enable at %0.3f ns inside the idle window", path, $realtime);
                swd_ref_pkg::model_errors++;
            end
            if (swd_ref_pkg::checks_enabled && ($isunknown(we_in) || $isunknown(addr_in))) begin
                $display("BENCH FAIL sram %s: write enable or address unknown at %0t", path, $realtime);
                swd_ref_pkg::model_errors++;
            end
            if (we_in === 1'b1) begin
                rd_out <= read_word(addr_in);
                memory[addr_in] <= wd_in;
            end else begin
                rd_out <= read_word(addr_in);
            end
        end
    end

endmodule
