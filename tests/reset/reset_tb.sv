`timescale 1ns/1ps
// Four-state reset check of swd_top, for the RTL and for the routed netlist
module reset_tb;

    // unit ports
    logic core_clk;
    logic core_rst_n;
    logic cl_valid;
    logic cl_first;
    logic [255:0] cl_data;
    logic cl_ready;
    logic pf_valid;
    logic pf_first;
    logic [127:0] pf_data;
    logic pf_ready;
    logic fabric_clk;
    logic fabric_rst_n;
    logic ahb_hsel;
    logic ahb_hwrite;
    logic ahb_hready;
    logic [11:0] ahb_haddr;
    logic [1:0] ahb_htrans;
    logic [2:0] ahb_hsize;
    logic [2:0] ahb_hburst;
    logic [3:0] ahb_hprot;
    logic [31:0] ahb_hwdata;
    logic ahb_hreadyout;
    logic [31:0] ahb_hrdata;
    logic ahb_hresp;
    logic test_clk;
    logic test_rst_n;
    logic test_tms;
    logic test_tdi;
    logic test_mode;
    logic test_tdo;
    logic scan_en;
    logic [5:0] scan_in;
    logic [5:0] scan_out;

    swd_top dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .cl_valid      (cl_valid),
        .cl_first      (cl_first),
        .cl_data       (cl_data),
        .cl_ready      (cl_ready),
        .pf_valid      (pf_valid),
        .pf_first      (pf_first),
        .pf_data       (pf_data),
        .pf_ready      (pf_ready),
        .fabric_clk    (fabric_clk),
        .fabric_rst_n  (fabric_rst_n),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hburst    (ahb_hburst),
        .ahb_hprot     (ahb_hprot),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .test_clk      (test_clk),
        .test_rst_n    (test_rst_n),
        .test_tms      (test_tms),
        .test_tdi      (test_tdi),
        .test_mode     (test_mode),
        .test_tdo      (test_tdo),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Control outputs, taken from the Top ports table of the Sicily-SWD
    // interface document. scan_out is left out, because the table promises
    // nothing of it in functional mode once the chains are stitched.
    localparam int CONTROLS = 6;

    function automatic logic control_value(int index);
        case (index)
            0: return cl_ready;
            1: return pf_valid;
            2: return pf_first;
            3: return ahb_hreadyout;
            4: return ahb_hresp;
            default: return test_tdo;
        endcase
    endfunction

    function automatic string control_name(int index);
        case (index)
            0: return "cl_ready";
            1: return "pf_valid";
            2: return "pf_first";
            3: return "ahb_hreadyout";
            4: return "ahb_hresp";
            default: return "test_tdo";
        endcase
    endfunction

    // Outputs held in reset: "0 in reset" and "1 in reset" in the Top ports
    // table, ahb_hrdata from the fabric row of the Resets table, and test_tdo
    // because the test reset puts the port into Test-Logic-Reset, where it
    // reads 0. Each is checked from its own domain's first clock edge in
    // reset, but the bus response only from the third, since it first ends
    // any response in progress.
    localparam int HELD = 6;
    localparam int CORE = 0;
    localparam int FABRIC = 1;
    localparam int TEST = 2;
    localparam int RESPONSE = 3;

    function automatic logic [31:0] held_value(int index);
        case (index)
            0: return 32'(cl_ready);
            1: return 32'(pf_valid);
            2: return 32'(ahb_hreadyout);
            3: return 32'(ahb_hresp);
            4: return ahb_hrdata;
            default: return 32'(test_tdo);
        endcase
    endfunction

    function automatic logic [31:0] held_expected(int index);
        return index == 2 ? 32'd1 : 32'd0;
    endfunction

    function automatic string held_name(int index);
        case (index)
            0: return "cl_ready";
            1: return "pf_valid";
            2: return "ahb_hreadyout";
            3: return "ahb_hresp";
            4: return "ahb_hrdata";
            default: return "test_tdo";
        endcase
    endfunction

    function automatic int held_domain(int index);
        case (index)
            0, 1: return CORE;
            2, 3: return RESPONSE;
            4: return FABRIC;
            default: return TEST;
        endcase
    endfunction

    // clocks, on phases that never meet
    initial begin
        core_clk = 0;
        forever #0.588 core_clk = !core_clk;
    end

    initial begin
        fabric_clk = 0;
        #0.31;
        forever #1.0 fabric_clk = !fabric_clk;
    end

    initial begin
        test_clk = 0;
        #1.7;
        forever #5.0 test_clk = !test_clk;
    end

    // idle inputs
    initial begin
        core_rst_n = 1;
        fabric_rst_n = 1;
        test_rst_n = 1;
        cl_valid = 0;
        cl_first = 0;
        cl_data = '0;
        // pf_ready is held low, so a pf_valid without its reset cannot clear
        // through the handshake and stays unknown.
        pf_ready = 0;
        ahb_hsel = 0;
        ahb_hwrite = 0;
        ahb_hready = 1;
        ahb_haddr = '0;
        ahb_htrans = 2'b00;
        ahb_hsize = 3'b010;
        ahb_hburst = '0;
        ahb_hprot = '0;
        ahb_hwdata = '0;
        test_tms = 1;
        test_tdi = 0;
        test_mode = 0;
        scan_en = 0;
        scan_in = '0;
    end

    // Every check samples on the falling edge of core_clk, which never meets an
    // edge of the other two clocks.
    int failures = 0;
    bit held_window [4];
    bit after_reset_window = 0;
    bit held_reported [HELD];
    bit control_reported [CONTROLS];
    int held_samples [3];
    int control_samples = 0;

    always @(negedge core_clk) begin
        for (int domain = 0; domain < 3; domain++) begin
            held_samples[domain] += held_window[domain];
        end
        for (int index = 0; index < HELD; index++) begin
            if (held_window[held_domain(index)] && held_value(index) !== held_expected(index) && !held_reported[index]) begin
                held_reported[index] = 1;
                failures++;
                $display("in reset: %s is %0h at %0.3f ns, %0h expected", held_name(index),
                         held_value(index), $realtime, held_expected(index));
            end
        end
        if (after_reset_window) begin
            control_samples++;
            for (int index = 0; index < CONTROLS; index++) begin
                if ($isunknown(control_value(index)) && !control_reported[index]) begin
                    control_reported[index] = 1;
                    failures++;
                    $display("after reset: %s is %b at %0.3f ns", control_name(index),
                             control_value(index), $realtime);
                end
            end
        end
    end

    function automatic int unknown_bits(logic [127:0] value, int width);
        int count = 0;
        for (int index = 0; index < width; index++) begin
            count += $isunknown(value[index]);
        end
        return count;
    endfunction

    // reset sequence
    initial begin
        // Let every clock run a few edges before the resets fall between edges.
        #4.5;
        core_rst_n = 0;
        fabric_rst_n = 0;
        test_rst_n = 0;

        // The test port clears at once, the other two at their clock's first edge.
        held_window[TEST] = 1;
        fork
            begin
                @(posedge core_clk);
                held_window[CORE] = 1;
            end
            begin
                @(posedge fabric_clk);
                held_window[FABRIC] = 1;
                repeat (2) @(posedge fabric_clk);
                held_window[RESPONSE] = 1;
            end
        join
        repeat (3) @(posedge test_clk);

        // Each reset rises on a falling edge of its clock, so the test reset
        // meets recovery before the next test_clk edge.
        @(negedge test_clk);
        held_window[TEST] = 0;
        test_rst_n = 1;
        @(negedge fabric_clk);
        held_window[FABRIC] = 0;
        held_window[RESPONSE] = 0;
        fabric_rst_n = 1;
        @(negedge core_clk);
        held_window[CORE] = 0;
        core_rst_n = 1;
        $display("resets released at %0.3f ns", $realtime);

        // Give each domain its synchroniser edges and the configuration transfer.
        repeat (4) @(posedge test_clk);
        @(posedge core_clk);
        after_reset_window = 1;
        repeat (2) @(posedge test_clk);
        @(posedge core_clk);
        after_reset_window = 0;

        $display("in reset: %0d core, %0d fabric and %0d test samples, after reset: %0d samples",
                 held_samples[CORE], held_samples[FABRIC], held_samples[TEST], control_samples);
        for (int index = 0; index < CONTROLS; index++) begin
            $display("  %s = %b", control_name(index), control_value(index));
        end
        $display("data outputs unknown at the end: pf_data %0d of 128, ahb_hrdata %0d of 32, scan_out %0d of 6 (%b)",
                 unknown_bits(pf_data, 128), unknown_bits(128'(ahb_hrdata), 32),
                 unknown_bits(128'(scan_out), 6), scan_out);

        if (held_samples[CORE] == 0 || held_samples[FABRIC] == 0 || held_samples[TEST] == 0 ||
            control_samples == 0) begin
            $display("RESET SIM FAIL: no samples taken");
            $fatal(1, "reset simulation failed");
        end
        if (failures > 0) begin
            $display("RESET SIM FAIL: %0d output checks failed", failures);
            $fatal(1, "reset simulation failed");
        end
        $display("RESET SIM PASS");
        $finish;
    end

    // watchdog
    initial begin
        #2000;
        $display("RESET SIM FAIL: time limit reached at %0.3f ns", $realtime);
        $fatal(1, "reset simulation failed");
    end

endmodule
