// Scan shift through every chain of the tile's or the top's routed netlist
`timescale 1ns/1ps

module scan_shift_tb;

    `include "chains.svh"

    localparam real HALF_PERIOD_NS = 5.0;
    localparam int WINDOW = 64;

    function automatic int longest_chain();
        int longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (REPORT_FLOPS[chain] > longest) longest = REPORT_FLOPS[chain];
            if (TRACED_FLOPS[chain] > longest) longest = TRACED_FLOPS[chain];
        end
        return longest;
    endfunction

    // Every flop sees more than a chain's length of stream, and the last window
    // still has a whole chain of stream behind it.
    localparam int CYCLES = 2 * longest_chain() + 4 * WINDOW;

    logic test_clk = 0;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    // Netlist under test
`ifdef SCAN_TOP
    logic core_clk = 0;
    logic fabric_clk = 0;

    // The functional clocks run too, so that a root clock mux that lets one
    // through in shift shows up as a broken chain.
    always #0.588 core_clk = ~core_clk;
    always #1.0 fabric_clk = ~fabric_clk;

    swd_top dut (
        .core_clk(core_clk), .core_rst_n(1'b0),
        .cl_valid(1'b0), .cl_first(1'b0), .cl_data('0), .cl_ready(),
        .pf_valid(), .pf_first(), .pf_data(), .pf_ready(1'b0),
        .fabric_clk(fabric_clk), .fabric_rst_n(1'b0),
        .ahb_hsel(1'b0), .ahb_haddr('0), .ahb_htrans('0), .ahb_hwrite(1'b0), .ahb_hsize('0),
        .ahb_hburst('0), .ahb_hprot('0), .ahb_hwdata('0), .ahb_hready(1'b1),
        .ahb_hreadyout(), .ahb_hresp(), .ahb_hrdata(),
        .test_clk(test_clk), .test_rst_n(1'b0), .test_tms(1'b1), .test_tdi(1'b0), .test_tdo(),
        .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
    );
`else
    swd_tile dut (
        .clk(test_clk), .rst_n(1'b0), .seq_en(1'b0), .seq_cmd('0),
        .seq_settled(), .seq_peeled(), .seq_fault(),
        .round_data('0), .round_load(1'b0), .corr_data(),
        .cfg_tile_id('0), .cfg_boundary_east(1'b0), .cfg_boundary_north(1'b0),
        .east_out(), .east_in('0), .west_out(), .west_in('0),
        .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
    );
`endif

    bit stream_in [CHAINS][CYCLES];
    logic stream_out [CHAINS][CYCLES];
    logic [30:0] lfsr [CHAINS];

    // Lag and polarity at which the last window of scan_out match_count the stream
    // put in. A maximal 31-bit sequence repeats no 31-bit window within its
    // period, so at most one lag can match.
    function automatic void find_lag(int chain, output int lag, output bit inverted, output int match_count);
        logic [WINDOW-1:0] seen;
        bit [WINDOW-1:0] sent;
        int start = CYCLES - WINDOW;
        lag = -1;
        inverted = 0;
        match_count = 0;
        for (int bit_index = 0; bit_index < WINDOW; bit_index++) begin
            seen[bit_index] = stream_out[chain][start + bit_index];
        end
        for (int delay = 1; delay <= start; delay++) begin
            for (int bit_index = 0; bit_index < WINDOW; bit_index++) begin
                sent[bit_index] = stream_in[chain][start - delay + bit_index];
            end
            if (seen === sent || seen === ~sent) begin
                match_count++;
                lag = delay;
                inverted = (seen === ~sent);
            end
        end
    endfunction

    int failures = 0;

    initial begin
        int lag, match_count, mismatches, unknown, first_mismatch;
        bit inverted;
        bit chain_ok;
        string reason;

        if (CHAINS != $bits(scan_in) || CHAINS < 1) begin
            $fatal(1, "SCAN SHIFT FAIL %s: %0d chains for %0d scan inputs", LEVEL, CHAINS, $bits(scan_in));
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr[chain] = 31'($urandom()) | 31'd1;
            for (int cycle = 0; cycle < CYCLES; cycle++) begin
                stream_in[chain][cycle] = lfsr[chain][30];
                lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
            end
        end

        // Sample and drive in the middle of the low phase, after the lockup
        // latches have opened.
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            #(HALF_PERIOD_NS / 2);
            for (int chain = 0; chain < CHAINS; chain++) begin
                stream_out[chain][cycle] = scan_out[chain];
                scan_in[chain] = stream_in[chain][cycle];
            end
            #(HALF_PERIOD_NS / 2) test_clk = 1;
            #(HALF_PERIOD_NS) test_clk = 0;
        end

        // One line a chain
        $display("%s: %0d cycles of scan shift on test_clk", LEVEL, CYCLES);
        for (int chain = 0; chain < CHAINS; chain++) begin
            find_lag(chain, lag, inverted, match_count);

            unknown = 0;
            for (int cycle = REPORT_FLOPS[chain]; cycle < CYCLES; cycle++) begin
                if ($isunknown(stream_out[chain][cycle])) unknown++;
            end

            mismatches = 0;
            first_mismatch = -1;
            if (match_count == 1) begin
                for (int cycle = lag; cycle < CYCLES; cycle++) begin
                    if (stream_out[chain][cycle] !== (stream_in[chain][cycle - lag] ^ inverted)) begin
                        if (first_mismatch < 0) first_mismatch = cycle;
                        mismatches++;
                    end
                end
            end

            chain_ok = 0;
            if (match_count != 1) reason = $sformatf("stream not found at scan_out (%0d matching lags)", match_count);
            else if (lag != REPORT_FLOPS[chain]) reason = "length differs from the chain report";
            else if (lag != TRACED_FLOPS[chain]) reason = "length differs from the netlist trace";
            else if (inverted != TRACED_INVERTED[chain]) reason = "polarity differs from the netlist trace";
            else if (REPORT_LATCHES[chain] >= 0 && REPORT_LATCHES[chain] != TRACED_LATCHES[chain])
                reason = "lockup latches differ from the chain report";
            else if (unknown != 0) reason = "X at scan_out after a full flush";
            else if (mismatches != 0) reason = $sformatf("stream differs from cycle %0d", first_mismatch);
            else begin
                chain_ok = 1;
                reason = "";
            end

            $display("chain %0d: length %0s (report %0d, traced %0d), %0s (traced %0s), latches %0d, %0d bits compared, %0d mismatches, %0d X after flush: %0s%0s",
                     chain, match_count == 1 ? $sformatf("%0d", lag) : "none", REPORT_FLOPS[chain], TRACED_FLOPS[chain],
                     match_count != 1 ? "polarity unknown" : inverted ? "inverted" : "true",
                     TRACED_INVERTED[chain] ? "inverted" : "true", TRACED_LATCHES[chain],
                     match_count == 1 ? CYCLES - lag : 0, mismatches, unknown,
                     chain_ok ? "PASS" : "FAIL, ", reason);
            if (!chain_ok) failures++;
        end

        if (failures == 0) begin
            $display("SCAN SHIFT PASS: %s, %0d of %0d chains", LEVEL, CHAINS, CHAINS);
        end else begin
            $error("SCAN SHIFT FAIL: %s, %0d of %0d chains failed", LEVEL, failures, CHAINS);
        end
        $finish;
    end

endmodule
