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
    bit [7:0] stuck_set;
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

        // Every model reads the same plusargs into the shared fault, which the
        // testbench may change between memory tests.
        path = $sformatf("%m");
        macro_index = index_from_path(path);
        if ($value$plusargs("sram_stuck_macros=%h", stuck_set)) begin
            swd_ref_pkg::stuck_macros = stuck_set;
            void'($value$plusargs("sram_stuck_bit=%d", swd_ref_pkg::stuck_bit));
            void'($value$plusargs("sram_stuck_value=%d", swd_ref_pkg::stuck_value));
            void'($value$plusargs("sram_stuck_from_ns=%f", swd_ref_pkg::stuck_from_ns));
            if (macro_index >= 0 && macro_index < 8 && stuck_set[macro_index]) begin
                swd_ref_pkg::stuck_macros_found[macro_index] = 1;
                $display("sram %s: bit %0d stuck at %0d from %0.1f ns", path, swd_ref_pkg::stuck_bit,
                         swd_ref_pkg::stuck_value, swd_ref_pkg::stuck_from_ns);
            end
        end
    end

    // With stuck_last_words set, macro j shows the fault only in word
    // stuck_last_word - j * stuck_word_step. Pointed at the last words that a
    // memory test reads, the fail flags then rise one macro a compare.
    function automatic logic [127:0] read_word(logic [7:0] address);
        logic [127:0] word;
        word = memory[address];
        if (macro_index >= 0 && macro_index < 8 && swd_ref_pkg::stuck_macros[macro_index] &&
            $realtime >= swd_ref_pkg::stuck_from_ns &&
            (!swd_ref_pkg::stuck_last_words ||
             address == 8'(swd_ref_pkg::stuck_last_word - macro_index * swd_ref_pkg::stuck_word_step))) begin
            word[swd_ref_pkg::stuck_bit] = swd_ref_pkg::stuck_value;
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
            swd_ref_pkg::last_access_ns = $realtime;
            if (we_in !== 1'b1) begin
                if ($realtime != swd_ref_pkg::last_read_ns) begin
                    swd_ref_pkg::previous_read_ns = swd_ref_pkg::last_read_ns;
                    swd_ref_pkg::previous_read_address = swd_ref_pkg::last_read_address;
                end
                swd_ref_pkg::last_read_ns = $realtime;
                swd_ref_pkg::last_read_address = addr_in;
            end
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
