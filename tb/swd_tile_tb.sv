`timescale 1ns/1ps
// Tile-level testbench of swd_tile: phase flags, peel words and the root clock gate
module swd_tile_tb;

    import swd_tile_pkg::*;

    localparam int D = swd_pkg::WINDOW_DEPTH;
    localparam int LANES = 16 * D;
    localparam int STEPS = 48;
    localparam int PHASE_LIMIT = 3000;
    localparam int TRAILING = 5;
    localparam int FLAGS_USED = 4;
    localparam int SETTLED_FIRST = 5;
    localparam int PEELED_FIRST = 2;

    logic clk;
    logic rst_n;
    logic seq_en;
    logic [2:0] seq_cmd;
    logic seq_settled;
    logic seq_peeled;
    logic seq_fault;
    logic [127:0] round_data;
    logic round_load;
    logic [95:0] corr_data;
    logic [2:0] cfg_tile_id;
    logic cfg_boundary_east;
    logic cfg_boundary_north;
    logic [12*LANES-1:0] east_out;
    logic [11*LANES-1:0] east_in;
    logic [11*LANES-1:0] west_out;
    logic [12*LANES-1:0] west_in;
    logic scan_en;
    logic test_mode;
    logic [3:0] scan_in;
    logic [3:0] scan_out;

    swd_tile dut (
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
        .east_out           (east_out),
        .east_in            (east_in),
        .west_out           (west_out),
        .west_in            (west_in),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in),
        .scan_out           (scan_out)
    );

    // clock
    real period_ns = 1.176;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        clk = 0;
        forever begin
            #(period_ns / 2.0);
            clk = !clk;
        end
    end

    // reporting
    int errors = 0;
    int steps_done = 0;

    function automatic void fail(string message);
        errors++;
        $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    endfunction

    task automatic finish_run();
        $display("tile bench: %0d steps, %0d error(s)", steps_done, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d error(s)", errors);
        end
        $finish;
    endtask

    initial begin
        #200000.0;
        fail("run watchdog");
        finish_run();
    end

    // random rounds
    bit [63:0] random_state = 64'h6A09_E667_F3BC_C908;
    int seed = 0;

    function automatic bit [63:0] random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state;
    endfunction

    function automatic bit [31:0] random_field(int percent);
        bit [31:0] field;
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
            field[bit_index] = (random_word() % 64'd100) < 64'(percent);
        end
        return field;
    endfunction

    // Staging word, field f at bits 32f + 31 to 32f: 20% defects, 30% of edges grown
    function automatic bit [127:0] random_round();
        bit [127:0] round;
        round[31:0] = random_field(20);
        round[63:32] = random_field(30);
        round[95:64] = random_field(30);
        round[127:96] = random_field(30);
        return round;
    endfunction

    // Command history in cycles, counted at the falling edge. A command set after
    // the edge of cycle n is on seq_cmd in cycle n.
    longint cycle = 0;
    longint grow_cycle = -1;
    longint peel_cycle = -1;
    longint commit_cycle = -1;
    longint next_grow_cycle = -1;
    bit checking = 0;

    // outputs seen earlier
    logic [95:0] corr_before;
    logic [11*LANES-1:0] held_east;
    logic [11*LANES-1:0] held_west;
    bit words_held = 0;

    // gate check state
    bit gate_closed = 0;
    logic [2:0] flags_closed;
    logic [95:0] corr_closed;
    logic [12*LANES-1:0] east_closed;
    logic [11*LANES-1:0] west_closed;

    function automatic logic [11*LANES-1:0] east_labels();
        logic [11*LANES-1:0] labels;
        for (int lane = 0; lane < LANES; lane++) begin
            labels[11 * lane +: 11] = east_out[12 * lane +: 11];
        end
        return labels;
    endfunction

    function automatic void check_outputs();
        bit settled_allowed;
        bit peeled_allowed;

        if (!checking) begin
            return;
        end

        // A flag shows only in its own phase, after the blanking cycles
        settled_allowed = grow_cycle >= 0 && cycle >= grow_cycle + SETTLED_FIRST &&
                          (peel_cycle < grow_cycle || cycle <= peel_cycle + 1);
        peeled_allowed = peel_cycle >= 0 && cycle >= peel_cycle + PEELED_FIRST &&
                         (commit_cycle < peel_cycle || cycle <= commit_cycle + 1);
        if (seq_settled !== 1'b0 && !settled_allowed) begin
            fail($sformatf("seq_settled %b outside GROW (GROW in cycle %0d, PEEL in %0d, now %0d)",
                           seq_settled, grow_cycle, peel_cycle, cycle));
        end
        if ((seq_peeled !== 1'b0 || seq_fault !== 1'b0) && !peeled_allowed) begin
            fail($sformatf("seq_peeled %b seq_fault %b outside PEEL (PEEL in cycle %0d, COMMIT in %0d, now %0d)",
                           seq_peeled, seq_fault, peel_cycle, commit_cycle, cycle));
        end

        // corr_data loads at the end of the cycle after COMMIT
        if (corr_data !== corr_before && !(commit_cycle >= 0 && cycle == commit_cycle + 2)) begin
            fail($sformatf("corr_data changed in cycle %0d, COMMIT was in cycle %0d", cycle, commit_cycle));
        end
        corr_before = corr_data;

        // Once every node is done, done and parity hold until the next GROW takes
        // effect, and so does the peel word that each lane carries.
        if (words_held && !(next_grow_cycle >= 0 && cycle >= next_grow_cycle + 2)) begin
            if (east_labels() !== held_east || west_out !== held_west) begin
                for (int lane = 0; lane < LANES; lane++) begin
                    if (east_labels()[11 * lane +: 11] !== held_east[11 * lane +: 11] ||
                        west_out[11 * lane +: 11] !== held_west[11 * lane +: 11]) begin
                        fail($sformatf("peel word of lane %0d changed after PEEL: east 0x%03h to 0x%03h, west 0x%03h to 0x%03h",
                                       lane, held_east[11 * lane +: 11], east_labels()[11 * lane +: 11],
                                       held_west[11 * lane +: 11], west_out[11 * lane +: 11]));
                        break;
                    end
                end
                words_held = 0;
            end
        end
        if (words_held && next_grow_cycle >= 0 && cycle >= next_grow_cycle + 2) begin
            words_held = 0;
        end

        // With seq_en low the root gate is closed and no tile output moves
        if (gate_closed) begin
            if ({seq_settled, seq_peeled, seq_fault} !== flags_closed || corr_data !== corr_closed ||
                east_out !== east_closed || west_out !== west_closed) begin
                fail($sformatf("tile outputs changed in cycle %0d with seq_en low", cycle));
                gate_closed = 0;
            end
        end
    endfunction

    task automatic tick();
        @(negedge clk);
        cycle++;
        check_outputs();
    endtask

    task automatic command(logic [2:0] code);
        seq_en = 1;
        seq_cmd = code;
        case (code)
            CMD_GROW: begin
                grow_cycle = cycle;
                if (words_held) begin
                    next_grow_cycle = cycle;
                end
            end
            CMD_PEEL: peel_cycle = cycle;
            CMD_COMMIT: commit_cycle = cycle;
            default: ;
        endcase
        tick();
        seq_cmd = CMD_NOP;
    endtask

    task automatic stage(bit [127:0] round);
        seq_en = 1;
        round_load = 1;
        round_data = round;
        tick();
        round_load = 0;
    endtask

    // Waits for a flag from its first valid cycle on
    task automatic wait_flag(bit settled, longint start, int first);
        int waited;
        waited = 0;
        while (cycle < start + first || (settled ? seq_settled !== 1'b1 : seq_peeled !== 1'b1)) begin
            tick();
            waited++;
            if (waited > PHASE_LIMIT) begin
                fail($sformatf("%s never rose", settled ? "seq_settled" : "seq_peeled"));
                finish_run();
            end
        end
    endtask

    // The sequencer's trailing cycles, then a closed gate with every input
    // moving. The gate opens again with NOP on seq_cmd.
    task automatic idle_closed(int cycles);
        repeat (TRAILING) tick();
        seq_en = 0;
        tick();
        flags_closed = {seq_settled, seq_peeled, seq_fault};
        corr_closed = corr_data;
        east_closed = east_out;
        west_closed = west_out;
        gate_closed = 1;
        for (int item = 0; item < cycles; item++) begin
            seq_cmd = 3'(CMD_LOAD + item % 4);
            round_load = 1;
            round_data = random_round();
            tick();
        end
        seq_cmd = CMD_NOP;
        round_load = 0;
        tick();
        gate_closed = 0;
    endtask

    task automatic run_steps();
        repeat (D) begin
            stage(random_round());
            command(CMD_LOAD);
        end
        idle_closed(12);

        for (int step = 0; step < STEPS; step++) begin
            stage(random_round());
            command(CMD_GROW);
            wait_flag(1, grow_cycle, FLAGS_USED);
            tick();
            command(CMD_PEEL);
            wait_flag(0, peel_cycle, FLAGS_USED);
            held_east = east_labels();
            held_west = west_out;
            words_held = 1;
            next_grow_cycle = -1;
            tick();
            command(CMD_COMMIT);
            tick();
            command(CMD_LOAD);
            if (step % 4 == 3) begin
                idle_closed(8);
            end else begin
                repeat (TRAILING) tick();
            end
            steps_done++;
        end
    endtask

    initial begin
        seq_en = 1;
        seq_cmd = CMD_NOP;
        round_load = 0;
        round_data = '0;
        cfg_tile_id = 3'd7;
        cfg_boundary_east = 1;
        cfg_boundary_north = 1;
        east_in = {LANES{NO_EDGE}};
        west_in = {LANES{1'b0, NO_EDGE}};
        scan_en = 0;
        test_mode = 0;
        scan_in = '0;
        rst_n = 0;
        corr_before = '0;
        if ($value$plusargs("seed=%d", seed)) begin
            random_state ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
        end

        // registered reset, with the gate open for five cycles after it
        repeat (8) tick();
        rst_n = 1;
        repeat (TRAILING) tick();
        corr_before = corr_data;
        checking = 1;

        run_steps();
        finish_run();
    end

endmodule
