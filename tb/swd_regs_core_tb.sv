`timescale 1ns/1ps
// Block-level testbench of swd_regs_core: counters, maxima, snapshot and the request handshakes
module swd_regs_core_tb;

    localparam int WORDS = 7;
    localparam int ROUNDS_IN = 0;
    localparam int ROUNDS_OUT = 1;
    localparam int STALL_CYCLES = 2;
    localparam int FRAMING_ERRORS = 3;
    localparam int PARITY_FAULTS = 4;
    localparam int LONGEST_STEP = 5;
    localparam int FULLEST_BUFFER = 6;

    localparam int FAULTS_MOST = 8;
    localparam int HANDSHAKE_LIMIT = 8;
    localparam int SYNC_MOST = 3;
    localparam int BUFFER_MOST = 256;
    localparam int SEGMENT = 256;
    localparam longint SEGMENT_2 = 64'd1 << 16;
    localparam longint SEGMENT_3 = 64'd1 << 24;
    localparam longint CARRY_LAST = SEGMENT_3 + 1024;
    localparam int MIXED_ITEMS = 2000;

    typedef bit [31:0] words_t [WORDS];
    typedef enum int {QUIET, RANDOM, EVERY_CYCLE} stimulus_t;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic scan_en = 1'b0;
    logic config_req = 1'b0;
    logic [1:0] config_data = 2'b00;
    logic config_ack;
    logic cfg_boundary_east;
    logic cfg_boundary_north;
    logic cfg_valid;
    logic snapshot_req = 1'b0;
    logic snapshot_ack;
    logic [6:0][31:0] snapshot;
    logic flush_req = 1'b0;
    logic flush_request;
    logic count_round_in = 1'b0;
    logic count_round_out = 1'b0;
    logic count_stall = 1'b0;
    logic count_framing = 1'b0;
    logic [3:0] count_faults = 4'd0;
    logic step_end = 1'b0;
    logic [15:0] step_cycles = 16'd0;
    logic [8:0] buffer_level = 9'd0;

    swd_regs_core dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .config_req         (config_req),
        .config_data        (config_data),
        .config_ack         (config_ack),
        .cfg_boundary_east  (cfg_boundary_east),
        .cfg_boundary_north (cfg_boundary_north),
        .cfg_valid          (cfg_valid),
        .snapshot_req       (snapshot_req),
        .snapshot_ack       (snapshot_ack),
        .snapshot           (snapshot),
        .flush_req          (flush_req),
        .flush_request      (flush_request),
        .count_round_in     (count_round_in),
        .count_round_out    (count_round_out),
        .count_stall        (count_stall),
        .count_framing      (count_framing),
        .count_faults       (count_faults),
        .step_end           (step_end),
        .step_cycles        (step_cycles),
        .buffer_level       (buffer_level)
    );

    // Clock, with its rising edges counted and timed. The bench waits on
    // delays alone, because every process that waits on an edge slows each of
    // the carry run's 17 million cycles.
    real period_ns = 1.176;
    longint cycle = 0;
    real rise_ns = 0.0;

    initial begin
        real half_ns;
        void'($value$plusargs("period_ns=%f", period_ns));
        half_ns = period_ns / 2.0;
        forever begin
            #(half_ns);
            clk = 1'b1;
            cycle++;
            rise_ns = $realtime;
            #(half_ns);
            clk = 1'b0;
        end
    end

    // reporting
    string test = "mixed";
    int errors = 0;
    longint snapshots = 0;
    longint handshakes = 0;

    function automatic void fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
        end
    endfunction

    function automatic void finish_run();
        $display("regs core bench: %s, %0d snapshots, %0d other handshakes, %0d error(s)", test, snapshots, handshakes, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d error(s) in %s", errors, test);
        end
        $finish;
    endfunction

    // run watchdog
    initial begin
        real limit_ns;
        void'($value$plusargs("test=%s", test));
        limit_ns = test == "carry" ? 21.0e6 : 2.0e6;
        #(limit_ns);
        fail($sformatf("run watchdog: %s still running after %0.0f ns", test, limit_ns));
        finish_run();
    end

    // random streams for inputs and handshakes
    bit [63:0] input_state = 64'h6A09_E667_F3BC_C908;
    bit [63:0] action_state = 64'hBB67_AE85_84CA_A73B;

    function automatic bit [63:0] next_random(ref bit [63:0] state);
        state = state ^ (state << 13);
        state = state ^ (state >> 7);
        state = state ^ (state << 17);
        return state;
    endfunction

    function automatic int below(int limit);
        return int'(next_random(action_state) % 64'(limit));
    endfunction

    // Reference words. In the carry run the four plain counters add one for
    // every rising edge since the start instead.
    words_t expected = '{default: 32'd0};
    int pending = 0;
    bit carry_on = 0;
    longint carry_from = 0;

    function automatic void reference(output words_t words);
        words = expected;
        if (carry_on) begin
            for (int index = ROUNDS_IN; index <= FRAMING_ERRORS; index++) begin
                words[index] += 32'(cycle - carry_from);
            end
        end
    endfunction

    // random inputs
    int buffer_walk = 0;
    int step_reach = 64;

    function automatic void random_inputs();
        bit [63:0] word;

        word = next_random(input_state);
        count_round_in = word[0] & word[1];
        count_round_out = word[2] & word[3];
        count_stall = word[4];
        count_framing = word[5] & word[6] & word[7];
        // a COMMIT reports faults only once the previous ones have drained
        count_faults = pending == 0 && word[11:8] == 4'd0 ? 4'(1 + word[15:12] % FAULTS_MOST) : 4'd0;
        step_end = word[18:16] == 3'd0;
        if (word[23:19] == 5'd0) begin
            step_cycles = 16'hFFFF;
        end else begin
            step_cycles = 16'(word[47:32] % 64'(step_reach));
        end
        if (step_end && step_reach < 60000) begin
            step_reach += step_reach / 16 + 1;
        end
        if (word[55:48] == 8'd0) begin
            buffer_walk = word[56] ? BUFFER_MOST : 0;
        end else begin
            buffer_walk += int'(word[59:57]) - 3;
            buffer_walk = buffer_walk < 0 ? 0 : buffer_walk > BUFFER_MOST ? BUFFER_MOST : buffer_walk;
        end
        buffer_level = 9'(buffer_walk);
    endfunction

    function automatic void plain_events(logic level);
        count_round_in = level;
        count_round_out = level;
        count_stall = level;
        count_framing = level;
        count_faults = 4'd0;
        step_end = 1'b0;
    endfunction

    // next rising edge, then part of a period
    task automatic after_rise(real part);
        #(rise_ns + period_ns * (1.0 + part) - $realtime);
    endtask

    // Inputs change a fifth of a period after the rising edge, as from a flop,
    // and outputs are read at a quarter. Changing inputs on the edge itself
    // would race the gated clocks in Verilator, whose flops then take the new
    // value.
    task automatic tick();
        after_rise(0.25);
    endtask

    // cycle follower of the mixed runs
    stimulus_t stimulus = QUIET;
    logic [2:0] config_seen;
    logic [6:0][31:0] snapshot_seen;
    logic flush_seen;

    task automatic follow_cycles();
        config_seen = {cfg_boundary_north, cfg_boundary_east, cfg_valid};
        snapshot_seen = snapshot;
        flush_seen = flush_request;
        forever begin
            after_rise(0.2);
            if (!rst_n) begin
                expected = '{default: 32'd0};
                pending = 0;
            end else begin
                expected[ROUNDS_IN] += 32'(count_round_in);
                expected[ROUNDS_OUT] += 32'(count_round_out);
                expected[STALL_CYCLES] += 32'(count_stall);
                expected[FRAMING_ERRORS] += 32'(count_framing);
                expected[PARITY_FAULTS] += 32'(pending != 0);
                pending = pending + int'(count_faults) - int'(pending != 0);
                if (step_end && 32'(step_cycles) > expected[LONGEST_STEP]) begin
                    expected[LONGEST_STEP] = 32'(step_cycles);
                end
                if (32'(buffer_level) > expected[FULLEST_BUFFER]) begin
                    expected[FULLEST_BUFFER] = 32'(buffer_level);
                end
            end

            if ({cfg_boundary_north, cfg_boundary_east, cfg_valid} !== config_seen && rst_n && !config_req) begin
                fail($sformatf("configuration outputs changed to north %b east %b valid %b with no request",
                               cfg_boundary_north, cfg_boundary_east, cfg_valid));
            end
            if (snapshot !== snapshot_seen && !snapshot_req) begin
                fail("snapshot changed with no request");
            end
            if (flush_request !== flush_seen && flush_request !== flush_req) begin
                fail($sformatf("flush_request went to %b with flush_req at %b", flush_request, flush_req));
            end
            config_seen = {cfg_boundary_north, cfg_boundary_east, cfg_valid};
            snapshot_seen = snapshot;
            flush_seen = flush_request;

            case (stimulus)
                RANDOM: random_inputs();
                EVERY_CYCLE: plain_events(1'b1);
                default: plain_events(1'b0);
            endcase
        end
    endtask

    // Requests come from the fabric clock, so they change at any point of the
    // core cycle. Keep clear of the rising edge to avoid a race in simulation.
    function automatic real random_part();
        return 0.3 + 0.6 * real'(below(1000)) / 1000.0;
    endfunction

    task automatic at_random_phase();
        after_rise(random_part());
    endtask

    // acknowledge polling
    task automatic wait_level(ref logic level, input logic value, input string name);
        longint start;
        start = cycle;
        do begin
            tick();
            if (cycle - start > HANDSHAKE_LIMIT) begin
                fail($sformatf("no %s within %0d cycles", name, HANDSHAKE_LIMIT));
                finish_run();
            end
        end while (level !== value);
    endtask

    // A counter must read a value it held between the request and the
    // acknowledge, which for a wrapping counter is a distance from the value at
    // the request.
    function automatic void check_word(int index, bit [31:0] value, bit [31:0] low, bit [31:0] high);
        if (value - low > high - low) begin
            fail($sformatf("snapshot word %0d is 0x%08h, expected 0x%08h to 0x%08h", index, value, low, high));
        end
    endfunction

    // snapshot handshake
    logic [6:0][31:0] held;
    bit held_valid = 0;

    task automatic read_snapshot();
        words_t low;
        words_t high;

        at_random_phase();
        if (held_valid && snapshot !== held) begin
            fail("snapshot changed between requests");
        end
        reference(low);
        snapshot_req = 1'b1;
        wait_level(snapshot_ack, 1'b1, "snapshot_ack rise");
        reference(high);
        for (int index = 0; index < WORDS; index++) begin
            check_word(index, snapshot[index], low[index], high[index]);
        end
        held = snapshot;
        held_valid = 1;
        snapshots++;

        at_random_phase();
        snapshot_req = 1'b0;
        wait_level(snapshot_ack, 1'b0, "snapshot_ack fall");
    endtask

    // exact read once the faults have drained
    task automatic read_quiet();
        stimulus_t previous;

        previous = stimulus;
        at_random_phase();
        stimulus = QUIET;
        repeat (FAULTS_MOST + 3) tick();
        read_snapshot();
        at_random_phase();
        stimulus = previous;
    endtask

    // configuration handshake
    task automatic configure(bit [1:0] value);
        at_random_phase();
        config_data = value;
        config_req = 1'b1;
        wait_level(config_ack, 1'b1, "config_ack rise");
        if ({cfg_boundary_north, cfg_boundary_east} !== value || cfg_valid !== 1'b1) begin
            fail($sformatf("configuration 0x%0h was acknowledged, outputs hold north %b east %b valid %b",
                           value, cfg_boundary_north, cfg_boundary_east, cfg_valid));
        end
        handshakes++;

        at_random_phase();
        config_req = 1'b0;
        wait_level(config_ack, 1'b0, "config_ack fall");
        at_random_phase();
        config_data = 2'(below(4));
    endtask

    // flush handshake, with the sequencer's answer taking a few cycles
    task automatic flush(int hold);
        longint asked;

        at_random_phase();
        flush_req = 1'b1;
        asked = cycle;
        wait_level(flush_request, 1'b1, "flush_request rise");
        if (cycle - asked > SYNC_MOST) begin
            fail($sformatf("flush_request rose %0d cycles after flush_req", cycle - asked));
        end
        repeat (hold) tick();
        handshakes++;

        at_random_phase();
        flush_req = 1'b0;
        asked = cycle;
        wait_level(flush_request, 1'b0, "flush_request fall");
        if (cycle - asked > SYNC_MOST) begin
            fail($sformatf("flush_request fell %0d cycles after flush_req", cycle - asked));
        end
    endtask

    // core reset, which clears the counters, the maxima and both acknowledges
    function automatic void check_in_reset();
        if (config_ack !== 1'b0 || snapshot_ack !== 1'b0 || cfg_valid !== 1'b0) begin
            fail($sformatf("in reset config_ack %b snapshot_ack %b cfg_valid %b", config_ack, snapshot_ack, cfg_valid));
        end
    endfunction

    // The reset is a synchronous input, so it changes anywhere clear of the
    // rising edge, the follower's reads included.
    task automatic core_reset(int cycles, real release_part);
        at_random_phase();
        rst_n = 1'b0;
        repeat (2) tick();
        check_in_reset();
        repeat (cycles) tick();
        check_in_reset();
        after_rise(release_part);
        rst_n = 1'b1;
    endtask

    // A reset released after the falling edge, with every event input at 1
    // in the first cycle out of reset. That cycle counts like any other, and a
    // counter whose flops took the reset on the falling edge would drop it.
    task automatic late_release();
        at_random_phase();
        stimulus = EVERY_CYCLE;
        core_reset(3, 0.6);
        repeat (5) tick();
        read_quiet();
        configure(2'(below(4)));
    endtask

    // A request raised before a core reset is answered after it
    task automatic configure_through_reset(bit [1:0] value);
        at_random_phase();
        config_data = value;
        config_req = 1'b1;
        core_reset(4 + below(8), random_part());
        wait_level(config_ack, 1'b1, "config_ack rise after reset");
        if ({cfg_boundary_north, cfg_boundary_east} !== value || cfg_valid !== 1'b1) begin
            fail($sformatf("configuration 0x%0h after reset, outputs hold north %b east %b valid %b",
                           value, cfg_boundary_north, cfg_boundary_east, cfg_valid));
        end
        handshakes++;

        at_random_phase();
        config_req = 1'b0;
        wait_level(config_ack, 1'b0, "config_ack fall");
    endtask

    // carry run, with two snapshots around each carry into segment 1 and six
    // around each into segment 2
    task automatic run_carry();
        longint target;
        longint ahead;
        words_t words;

        configure(2'b01);
        flush(2);
        read_snapshot();

        after_rise(0.2);
        count_round_in = 1'b1;
        count_round_out = 1'b1;
        count_stall = 1'b1;
        count_framing = 1'b1;
        carry_from = cycle;
        carry_on = 1;

        for (target = SEGMENT; target <= CARRY_LAST; target += SEGMENT) begin
            reference(words);
            ahead = target - 4 - longint'(words[STALL_CYCLES]);
            if (ahead > 1) begin
                #(real'(ahead - 1) * period_ns);
            end
            repeat (target % SEGMENT_2 == 0 ? 6 : 2) read_snapshot();
        end

        after_rise(0.2);
        plain_events(1'b0);
        reference(expected);
        carry_on = 0;
        read_snapshot();
        if (longint'(expected[STALL_CYCLES]) <= SEGMENT_3) begin
            fail($sformatf("the run counted only %0d stall cycles", expected[STALL_CYCLES]));
        end
        $display("stall cycles counted: %0d, read back 0x%08h", expected[STALL_CYCLES], snapshot[STALL_CYCLES]);
    endtask

    task automatic run_mixed();
        int pick;

        fork
            follow_cycles();
        join_none
        configure(2'(below(4)));
        read_quiet();
        late_release();
        at_random_phase();
        stimulus = RANDOM;

        for (int item = 0; item < MIXED_ITEMS; item++) begin
            pick = below(100);
            if (pick < 50) begin
                read_snapshot();
            end else if (pick < 60) begin
                configure(2'(below(4)));
            end else if (pick < 68) begin
                flush(below(6));
            end else if (pick < 80) begin
                read_quiet();
            end else if (pick < 84) begin
                core_reset(2 + below(10), random_part());
                configure(2'(below(4)));
                read_quiet();
            end else if (pick < 86) begin
                configure_through_reset(2'(below(4)));
            end else begin
                repeat (1 + below(300)) tick();
            end
            repeat (below(24)) tick();
        end

        read_quiet();
    endtask

    initial begin
        int seed;

        void'($value$plusargs("period_ns=%f", period_ns));
        if ($value$plusargs("seed=%d", seed)) begin
            input_state ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
            action_state ^= 64'(seed) * 64'hC2B2_AE3D_27D4_EB4F;
        end
        void'($value$plusargs("test=%s", test));

        // the clock's first edge comes half a period in
        #(period_ns);
        repeat (8) tick();
        check_in_reset();
        after_rise(0.6);
        rst_n = 1'b1;
        repeat (4) tick();

        case (test)
            "carry": run_carry();
            "mixed": run_mixed();
            default: fail($sformatf("unknown test %s", test));
        endcase
        finish_run();
    end

endmodule
