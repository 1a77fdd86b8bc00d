`timescale 1ns/1ps
// Self-checking top-level testbench of swd_top
module swd_tb;

    import swd_ref_pkg::*;

    localparam int STEP_LIMIT = 3000;
    localparam int AHB_LIMIT = 3000;
    localparam int MBIST_GAP = 2000;
    localparam int CONFIG_CANDIDATES = 16;
    localparam int FLUSH_CANDIDATES = 8;
    localparam int MAX_STREAMS = 400;
    localparam int CROSSING_WAIT = 60;

    // STATUS[0] lags cl_ready by its two-flop synchroniser, so a STATUS read
    // whose data phase ends this many fabric_clk edges after cl_ready rose
    // must see it (interface document, STATUS)
    localparam int CORE_READY_BOUND = 4;

    // register map
    localparam bit [11:0] ADDR_ID = 12'h000;
    localparam bit [11:0] ADDR_CONFIG = 12'h004;
    localparam bit [11:0] ADDR_CONTROL = 12'h008;
    localparam bit [11:0] ADDR_STATUS = 12'h00C;
    localparam bit [11:0] ADDR_ROUNDS_IN = 12'h010;
    localparam bit [11:0] ADDR_ROUNDS_OUT = 12'h014;
    localparam bit [11:0] ADDR_STALL_CYCLES = 12'h018;
    localparam bit [11:0] ADDR_FRAMING_ERRORS = 12'h01C;
    localparam bit [11:0] ADDR_PARITY_FAULTS = 12'h020;
    localparam bit [11:0] ADDR_LONGEST_STEP = 12'h024;
    localparam bit [11:0] ADDR_FULLEST_BUFFER = 12'h028;
    localparam bit [31:0] ID_VALUE = 32'h5357_0001;

    localparam int STATUS_CORE_READY = 0;
    localparam int STATUS_FLUSH_BUSY = 1;
    localparam int STATUS_CORE_RESET = 2;
    localparam int STATUS_CONFIG_PENDING = 3;
    localparam int STATUS_MBIST_ACTIVE = 4;

    // test access port
    localparam bit [3:0] IR_IDCODE = 4'b0001;
    localparam bit [3:0] IR_MBIST_CTRL = 4'b1000;
    localparam bit [3:0] IR_MBIST_STATUS = 4'b1001;
    localparam bit [3:0] IR_BYPASS = 4'b1111;
    localparam bit [3:0] IR_CAPTURE = 4'b0101;
    localparam bit [31:0] IDCODE_VALUE = 32'h1000_5D01;

    // pf_ready patterns
    localparam int READY_ALWAYS = 0;
    localparam int READY_OFF = 1;
    localparam int READY_RANDOM = 2;
    localparam int READY_STRETCH = 3;

    localparam int DIRECTED_GAP = 160;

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

    // one slave on the bus
    assign ahb_hready = ahb_hreadyout;

    // run state
    string test_name;
    int errors = 0;
    real run_limit_ns = 0.0;
    bit [63:0] bench_state = 64'h2545_F491_4F6C_DD1D;

    // clocks
    real core_period_ns = 1.176;
    bit test_clock_on = 1;
    bit test_clock_by_hand = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", core_period_ns));
        core_clk = 0;
        forever begin
            #(core_period_ns / 2.0);
            core_clk = !core_clk;
        end
    end

    initial begin
        fabric_clk = 0;
        #0.31;
        forever begin
            #1.0;
            fabric_clk = !fabric_clk;
        end
    end

    // fabric_clk edges counted from the last rise of cl_ready
    longint fabric_edge = 0;
    longint ready_rose_edge = 0;

    always @(posedge fabric_clk) begin
        fabric_edge++;
    end

    always @(posedge cl_ready) begin
        ready_rose_edge = fabric_edge;
    end

    // test_clk stops low while test_clock_on is clear, and a task drives it
    // while test_clock_by_hand is set
    initial begin
        test_clk = 0;
        #1.7;
        forever begin
            #5.0;
            if (test_clock_by_hand) begin
                continue;
            end
            if (test_clk) begin
                test_clk = 0;
            end else if (test_clock_on) begin
                test_clk = 1;
            end
        end
    end

    // core reset as the unit sees it: reset_sync releases on the second edge
    longint core_cycle = 0;
    int core_high_edges = 0;
    bit core_active_edge = 0;
    bit reset_acted = 0;

    always @(posedge core_clk) begin
        core_cycle++;
        // nothing is judged before a reset has acted, since a netlist starts at random
        core_active_edge = reset_acted && (core_rst_n === 1'b1) && core_high_edges >= 2;
        if (core_rst_n !== 1'b1) begin
            core_high_edges = 0;
            reset_acted = 1;
        end else if (core_high_edges < 1000) begin
            core_high_edges++;
        end
    end

    // upstream link
    bit source_first [$];
    bit [255:0] source_data [$];
    int beat_gap_percent = 0;
    bit cl_ready_seen = 0;
    int traffic_left = 0;
    int traffic_interval = 64;
    longint traffic_next = 0;
    swd_round_source traffic_source;

    // downstream link
    int ready_mode = READY_ALWAYS;
    int stretch_left = 0;
    bit pf_valid_seen = 0;
    bit pf_first_seen = 0;
    logic [127:0] pf_data_seen = '0;

    // the bench's account of the unit
    swd_stream streams [$];
    bit [1:0] fabric_config = 2'b11;
    int rounds_accepted = 0;
    int rounds_out = 0;
    int framing_count = 0;
    int stall_count = 0;
    int lost_beats = 0;
    int arrival_beat = 0;
    round_t arrival_round = '0;
    int sink_beat = 0;
    correction_t sink_round = '0;
    longint retire_cycle [$];
    longint retire_access [$];
    longint retire_time [$];
    bit core_reset_seen = 0;
    longint release_cycle = 0;
    int total_rounds_out = 0;

    // watchdogs and expectations
    bit due_dirty = 1;
    bit due_all = 0;
    bit due_any = 0;
    int due_cycles = 0;
    bit watchdog_hold = 0;
    bit expect_ready_low = 0;
    int low_run = 0;
    int longest_low_run = 0;
    bit mbist_gap_armed = 0;
    int mbist_gap_length = 0;
    real mbist_gap_end = 0.0;
    longint mbist_gap_accesses = 0;
    longint low_run_accesses = 0;
    int ready_low_limit = 0;
    int calm_cycles = 0;
    longint last_accept_cycle = 0;

    // reporting

    function automatic void fail(string message);
        errors++;
        $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    endfunction

    task automatic finish_run();
        int owed;
        owed = (streams.size() > 0) ? streams[0].rounds_owed() : 0;
        errors += swd_ref_pkg::model_errors;
        $display("bench %s: %0d rounds out in all, %0d owed at the end, %0d beats lost at reset edges, %0d error(s)",
                 test_name, total_rounds_out, owed, lost_beats, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d error(s) in %s", errors, test_name);
        end
        $finish;
    endtask

    initial begin
        wait (run_limit_ns > 0.0);
        #(run_limit_ns);
        fail($sformatf("run watchdog: %s still running after %0.0f ns", test_name, run_limit_ns));
        finish_run();
    end

    function automatic bit [63:0] bench_random();
        bench_state = bench_state ^ (bench_state << 13);
        bench_state = bench_state ^ (bench_state >> 7);
        bench_state = bench_state ^ (bench_state << 17);
        return bench_state;
    endfunction

    function automatic int bench_below(int limit);
        return int'(bench_random() % 64'(limit));
    endfunction

    // accounts of the round stream

    function automatic void reset_streams();
        swd_stream fresh;
        fresh = new(fabric_config);
        streams.delete();
        streams.push_back(fresh);
        due_dirty = 1;
    endfunction

    function automatic void dedupe_streams();
        swd_stream kept [$];
        for (int item = 0; item < streams.size(); item++) begin
            bit twin;
            twin = 0;
            for (int other = 0; other < kept.size() && !twin; other++) begin
                if (kept[other].same_as(streams[item])) begin
                    twin = 1;
                end
            end
            if (!twin) begin
                kept.push_back(streams[item]);
            end
        end
        if (kept.size() > MAX_STREAMS) begin
            fail($sformatf("%0d accounts of the stream are open at once", kept.size()));
            kept = kept[0:MAX_STREAMS - 1];
        end
        streams = kept;
        due_dirty = 1;
    endfunction

    function automatic void refresh_due();
        if (due_dirty) begin
            due_all = 1;
            due_any = 0;
            foreach (streams[item]) begin
                if (streams[item].output_due()) begin
                    due_any = 1;
                end else begin
                    due_all = 0;
                end
            end
            due_dirty = 0;
        end
    endfunction

    function automatic void streams_add_round(round_t round);
        foreach (streams[item]) begin
            streams[item].add_round(round, rounds_accepted);
        end
        rounds_accepted++;
        last_accept_cycle = core_cycle;
        due_dirty = 1;
    endfunction

    // Shows the model's forest at the first edge where the unit differs.
    function automatic void report_forest(swd_stream stream, correction_t observed);
        swd_window window;
        window = stream.window;
        for (int position = 0; position < 768; position++) begin
            if (stream.last_output[position] != observed[position]) begin
                int x;
                int y;
                x = 2 * ((position / 16) % 8) + (position / 128) % 2;
                y = position % 16;
                $display("  model forest at (%0d,%0d), %0d rounds, boundaries east %0d north %0d, age %0d left:%s",
                         x, y, window.ages_before, window.boundary_east, window.boundary_north,
                         window.ages_before - 1, window.describe(x, y, window.ages_before));
                break;
            end
        end
    endfunction

    function automatic void compare_output(correction_t observed);
        swd_stream kept [$];
        string difference;
        int retired;
        difference = "";
        retired = -1;
        for (int item = 0; item < streams.size(); item++) begin
            correction_t expected;
            int step_faults;
            if (streams[item].next_output(expected, step_faults)) begin
                if (expected == observed) begin
                    kept.push_back(streams[item]);
                end else if (difference == "") begin
                    difference = correction_diff(expected, observed);
                    retired = streams[item].last_retired;
                end
            end else if (difference == "") begin
                difference = " but no round was owed";
            end
        end
        if (kept.size() == 0) begin
            fail($sformatf("output %0d (round %0d since reset) differs from the model:%s",
                           rounds_out, retired, difference));
            if (errors <= 3) begin
                report_forest(streams[0], observed);
            end
            // Go on with the first account, so that later rounds are still compared.
            kept.push_back(streams[0]);
        end
        streams = kept;
        dedupe_streams();
    endfunction

    // A configuration reaches the steps from some step on; every candidate step is an account.
    function automatic void fork_config(bit [1:0] value, int lowest_step);
        swd_stream grown [$];
        foreach (streams[item]) begin
            int first;
            first = lowest_step;
            if (streams[item].last_switch() > first) begin
                first = streams[item].last_switch();
            end
            if (streams[item].steps > first) begin
                first = streams[item].steps;
            end
            for (int at_step = first; at_step <= lowest_step + CONFIG_CANDIDATES; at_step++) begin
                swd_stream twin;
                twin = streams[item].copy();
                twin.add_switch(value, at_step);
                grown.push_back(twin);
            end
        end
        if (grown.size() == 0) begin
            fail("no account left for a configuration change");
            return;
        end
        streams = grown;
        dedupe_streams();
    endfunction

    function automatic void bound_config(int highest_step);
        swd_stream kept [$];
        foreach (streams[item]) begin
            if (streams[item].last_switch() <= highest_step) begin
                kept.push_back(streams[item]);
            end
        end
        if (kept.size() == 0) begin
            fail($sformatf("no account has the configuration acting by step %0d", highest_step));
            return;
        end
        streams = kept;
        dedupe_streams();
    endfunction

    function automatic void fork_flush(int lowest_round);
        swd_stream grown [$];
        foreach (streams[item]) begin
            for (int mark = lowest_round; mark <= lowest_round + FLUSH_CANDIDATES; mark++) begin
                swd_stream twin;
                twin = streams[item].copy();
                if (twin.add_flush(mark)) begin
                    grown.push_back(twin);
                end
            end
        end
        if (grown.size() == 0) begin
            fail("no account can take the flush");
            return;
        end
        streams = grown;
        dedupe_streams();
    endfunction

    function automatic void bound_flush(int highest_round);
        swd_stream kept [$];
        foreach (streams[item]) begin
            if (streams[item].flush_candidate <= highest_round) begin
                streams[item].flush_candidate = -1;
                kept.push_back(streams[item]);
            end
        end
        if (kept.size() == 0) begin
            fail($sformatf("no account has the flush behind round %0d or earlier", highest_round));
            return;
        end
        streams = kept;
        dedupe_streams();
    endfunction

    // The memory test drops the rounds that were still in the buffer.
    function automatic void fork_buffer_drop(int accepted);
        swd_stream grown [$];
        foreach (streams[item]) begin
            for (int first = streams[item].first_unloaded; first <= accepted; first++) begin
                swd_stream twin;
                twin = streams[item].copy();
                if (twin.drop_rounds(first, accepted - 1)) begin
                    grown.push_back(twin);
                end
            end
        end
        if (grown.size() == 0) begin
            fail("no account for the rounds dropped by the memory test");
            return;
        end
        streams = grown;
        dedupe_streams();
    endfunction

    // The unit has been silent long enough, so an account that still owes rounds is wrong.
    function automatic void settle_streams();
        swd_stream kept [$];
        foreach (streams[item]) begin
            if (!streams[item].output_due()) begin
                kept.push_back(streams[item]);
            end
        end
        if (kept.size() == 0) begin
            fail($sformatf("%0d round(s) never came out", streams[0].rounds_owed()));
            return;
        end
        streams = kept;
        dedupe_streams();
    endfunction

    // core clock domain: both links, reset account and checks

    function automatic void push_round(round_t round);
        for (int beat = 0; beat < 4; beat++) begin
            source_first.push_back(beat == 0);
            source_data.push_back(round[256 * beat +: 256]);
        end
    endfunction

    function automatic void push_beat(bit first, bit [255:0] data);
        source_first.push_back(first);
        source_data.push_back(data);
    endfunction

    function automatic void arrival_accept(bit first, bit [255:0] data);
        if (first) begin
            if (arrival_beat != 0) begin
                framing_count++;
            end
            arrival_round[255:0] = data;
            arrival_beat = 1;
        end else if (arrival_beat == 0) begin
            framing_count++;
        end else begin
            arrival_round[256 * arrival_beat +: 256] = data;
            arrival_beat++;
            if (arrival_beat == 4) begin
                streams_add_round(arrival_round);
                arrival_beat = 0;
            end
        end
    endfunction

    function automatic void sink_accept(bit first, logic [127:0] data);
        if ($isunknown(data)) begin
            fail($sformatf("pf_data unknown on beat %0d", sink_beat));
        end
        if (first && sink_beat != 0) begin
            fail($sformatf("pf_first on beat %0d of a round", sink_beat));
            sink_beat = 0;
        end else if (!first && sink_beat == 0) begin
            fail("round starts without pf_first");
        end
        sink_round[128 * sink_beat +: 128] = data;
        sink_beat++;
        if (sink_beat == 6) begin
            compare_output(sink_round);
            sink_beat = 0;
            rounds_out++;
            total_rounds_out++;
            retire_cycle.push_back(core_cycle);
            retire_access.push_back(swd_ref_pkg::sram_accesses);
            retire_time.push_back(longint'($realtime));
        end
    endfunction

    function automatic void core_reset_entered();
        arrival_beat = 0;
        sink_beat = 0;
        rounds_accepted = 0;
        rounds_out = 0;
        framing_count = 0;
        stall_count = 0;
        retire_cycle.delete();
        retire_access.delete();
        retire_time.delete();
        mbist_gap_armed = 0;
        reset_streams();
    endfunction

    function automatic void drive_ready();
        case (ready_mode)
            READY_OFF: pf_ready = 0;
            READY_RANDOM: pf_ready = (bench_below(100) < 50);
            READY_STRETCH: begin
                if (stretch_left <= 0) begin
                    pf_ready = !(pf_ready === 1'b1);
                    stretch_left = (pf_ready === 1'b1) ? 100 + bench_below(300) : 200 + bench_below(600);
                end else begin
                    stretch_left--;
                end
            end
            default: pf_ready = 1;
        endcase
    endfunction

    always @(negedge core_clk) begin
        bit cl_taken;
        bit pf_taken;

        // cl_ready low stretches.  The memory test has emptied the buffer when
        // input resumes, so the accounts fork before the next beat is taken.
        if (core_active_edge) begin
            if (cl_ready_seen) begin
                if (mbist_gap_armed && low_run >= MBIST_GAP) begin
                    mbist_gap_armed = 0;
                    mbist_gap_length = low_run;
                    mbist_gap_accesses = swd_ref_pkg::sram_accesses - low_run_accesses;
                    mbist_gap_end = $realtime;
                    arrival_beat = 0;
                    fork_buffer_drop(rounds_accepted);
                end
                low_run = 0;
            end else begin
                if (low_run == 0) begin
                    low_run_accesses = swd_ref_pkg::sram_accesses;
                end
                low_run++;
                if (low_run > longest_low_run) begin
                    longest_low_run = low_run;
                end
                if (ready_low_limit > 0 && low_run == ready_low_limit) begin
                    fail($sformatf("cl_ready low for %0d cycles", low_run));
                end
            end
        end

        // input handshake at the edge just passed
        cl_taken = (cl_valid === 1'b1) && cl_ready_seen;
        if (cl_taken) begin
            bit first;
            bit [255:0] data;
            first = source_first.pop_front();
            data = source_data.pop_front();
            if (core_active_edge) begin
                arrival_accept(first, data);
            end else begin
                lost_beats++;
            end
        end
        if (cl_valid === 1'b1 && !cl_ready_seen && core_active_edge) begin
            stall_count++;
        end

        // output handshake
        pf_taken = reset_acted && pf_valid_seen && (pf_ready === 1'b1);
        if (pf_taken) begin
            sink_accept(pf_first_seen, pf_data_seen);
            due_cycles = 0;
        end

        // reset entry and release
        if (!core_active_edge) begin
            if (!core_reset_seen) begin
                core_reset_entered();
                core_reset_seen = 1;
            end
        end else if (core_reset_seen) begin
            core_reset_seen = 0;
            release_cycle = core_cycle;
        end

        // outputs after the edge
        if (reset_acted) begin
            if ($isunknown(cl_ready) || $isunknown(pf_valid)) begin
                fail("cl_ready or pf_valid unknown");
            end
            if (!core_active_edge && (cl_ready === 1'b1 || pf_valid === 1'b1)) begin
                fail($sformatf("cl_ready %b pf_valid %b while the core is in reset", cl_ready, pf_valid));
            end
            if (core_active_edge && core_cycle - release_cycle < 4 && cl_ready === 1'b1) begin
                fail("cl_ready high before a configuration can have crossed");
            end
            if (expect_ready_low && cl_ready === 1'b1) begin
                fail("cl_ready high while it must stay low");
            end
            if (pf_valid_seen && !pf_taken && core_active_edge) begin
                if (pf_valid !== 1'b1 || pf_first !== pf_first_seen || pf_data !== pf_data_seen) begin
                    fail("pf_valid, pf_first or pf_data changed while pf_ready was low");
                end
            end
        end

        cl_ready_seen = reset_acted && (cl_ready === 1'b1);
        pf_valid_seen = reset_acted && (pf_valid === 1'b1);
        pf_first_seen = (pf_first === 1'b1);
        pf_data_seen = pf_data;

        // new rounds from the traffic source
        if (traffic_left > 0) begin
            if (traffic_interval == 0) begin
                if (source_data.size() < 8) begin
                    push_round(traffic_source.next_round());
                    traffic_left--;
                end
            end else if (core_cycle >= traffic_next) begin
                push_round(traffic_source.next_round());
                traffic_left--;
                traffic_next += traffic_interval;
            end
        end

        // input valid holds until taken
        if (cl_valid !== 1'b1 || cl_taken) begin
            if (source_data.size() > 0 && !(beat_gap_percent > 0 && bench_below(100) < beat_gap_percent)) begin
                cl_valid = 1;
                cl_first = source_first[0];
                cl_data = source_data[0];
            end else begin
                cl_valid = 0;
                cl_first = 0;
            end
        end

        drive_ready();

        if (traffic_left == 0 && source_data.size() == 0 && cl_valid !== 1'b1 &&
            !pf_valid_seen && sink_beat == 0) begin
            calm_cycles++;
        end else begin
            calm_cycles = 0;
        end

        // step watchdog: a round is owed and the link is free
        if (core_active_edge && pf_ready === 1'b1 && !pf_valid_seen && !watchdog_hold) begin
            refresh_due();
            if (due_all) begin
                due_cycles++;
            end else begin
                due_cycles = 0;
            end
            if (due_cycles > STEP_LIMIT) begin
                fail($sformatf("step watchdog: no round out for %0d cycles while one is owed", due_cycles));
                finish_run();
            end
        end else if (!core_active_edge || watchdog_hold) begin
            due_cycles = 0;
        end
    end

    // waiting

    task automatic core_cycles(int count);
        repeat (count) @(negedge core_clk);
    endtask

    task automatic fabric_cycles(int count);
        repeat (count) @(negedge fabric_clk);
    endtask

    task automatic wait_ready(int limit, string what);
        int waited;
        waited = 0;
        while (cl_ready !== 1'b1) begin
            @(negedge core_clk);
            waited++;
            if (waited > limit) begin
                fail($sformatf("cl_ready did not rise within %0d cycles %s", limit, what));
                return;
            end
        end
    endtask

    task automatic start_traffic(int rounds, int interval);
        traffic_interval = interval;
        traffic_next = core_cycle;
        traffic_left += rounds;
    endtask

    task automatic wait_sent(int limit);
        int waited;
        waited = 0;
        while (traffic_left > 0 || source_data.size() > 0) begin
            @(negedge core_clk);
            waited++;
            if (waited > limit) begin
                fail($sformatf("input not taken within %0d cycles (%0d beats left)", limit, source_data.size()));
                return;
            end
        end
    endtask

    task automatic wait_rounds_out(int count, int limit);
        int waited;
        waited = 0;
        while (rounds_out < count) begin
            @(negedge core_clk);
            waited++;
            if (waited > limit) begin
                fail($sformatf("only %0d of %0d rounds out within %0d cycles", rounds_out, count, limit));
                return;
            end
        end
    endtask

    // Waits until both links are idle.  Accounts that owe rounds are then dropped.
    task automatic wait_quiet(int limit);
        int calm;
        int waited;
        calm = 0;
        waited = 0;
        forever begin
            @(negedge core_clk);
            waited++;
            if (traffic_left == 0 && source_data.size() == 0 && cl_valid !== 1'b1 &&
                pf_valid !== 1'b1 && sink_beat == 0) begin
                calm++;
            end else begin
                calm = 0;
            end
            refresh_due();
            if ((calm >= 120 && !due_any) || calm >= 1000) begin
                break;
            end
            if (waited > limit) begin
                fail($sformatf("the unit did not settle within %0d cycles", limit));
                break;
            end
        end
        settle_streams();
    endtask

    // AHB-Lite master

    task automatic ahb_idle();
        ahb_hsel = 0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 0;
        ahb_haddr = '0;
        ahb_hsize = 3'b010;
        ahb_hburst = 3'b000;
        ahb_hprot = 4'b0011;
    endtask

    // Waits out the data phase at the present negedge; the transfer ends at the next edge.
    int ahb_waits = 0;

    task automatic ahb_data_phase(output bit [31:0] read_data, output bit error);
        int waited;
        bit first_error_cycle;
        waited = 0;
        first_error_cycle = 0;
        forever begin
            if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)) begin
                fail("ahb_hreadyout or ahb_hresp unknown");
            end
            if (ahb_hreadyout === 1'b1) begin
                break;
            end
            if (ahb_hresp === 1'b1) begin
                first_error_cycle = 1;
            end else if (first_error_cycle) begin
                fail("ahb_hresp fell inside an ERROR response");
                first_error_cycle = 0;
            end
            @(negedge fabric_clk);
            waited++;
            if (waited > AHB_LIMIT) begin
                fail($sformatf("AHB transfer at 0x%03h still waiting after %0d cycles", ahb_haddr, waited));
                break;
            end
        end
        ahb_waits = waited;
        error = (ahb_hresp === 1'b1);
        read_data = ahb_hrdata;
        if (error && !first_error_cycle) begin
            fail("ERROR response without its first cycle");
        end
    endtask

    bit ahb_at_once = 0;

    task automatic ahb_access(input bit write, input bit [11:0] address, input bit [2:0] size,
                              input bit [31:0] write_data, output bit [31:0] read_data, output bit error);
        int waited;
        if (!ahb_at_once) begin
            @(negedge fabric_clk);
        end
        ahb_at_once = 0;
        ahb_hsel = 1;
        ahb_haddr = address;
        ahb_htrans = 2'b10;
        ahb_hwrite = write;
        ahb_hsize = size;
        ahb_hburst = 3'b000;
        waited = 0;
        while (ahb_hreadyout !== 1'b1) begin
            @(negedge fabric_clk);
            waited++;
            if (waited > AHB_LIMIT) begin
                fail("AHB address phase never taken");
                break;
            end
        end
        // the address phase must span a rising edge, also when called in the high half
        @(posedge fabric_clk);
        @(negedge fabric_clk);
        ahb_idle();
        ahb_hwdata = write_data;
        ahb_data_phase(read_data, error);
        if (!write && !error && $isunknown(ahb_hrdata)) begin
            fail($sformatf("ahb_hrdata unknown reading 0x%03h", address));
        end
    endtask

    task automatic ahb_read(input bit [11:0] address, output bit [31:0] data, output bit error);
        ahb_access(0, address, 3'b010, 32'h0, data, error);
    endtask

    task automatic ahb_write(input bit [11:0] address, input bit [31:0] data, output bit error);
        bit [31:0] ignored;
        ahb_access(1, address, 3'b010, data, ignored, error);
    endtask

    // INCR4 read, each address phase overlapping the data phase before it
    task automatic ahb_burst(input bit [11:0] start, output bit [31:0] data [4]);
        bit error;
        @(negedge fabric_clk);
        ahb_hsel = 1;
        ahb_haddr = start;
        ahb_htrans = 2'b10;
        ahb_hwrite = 0;
        ahb_hsize = 3'b010;
        ahb_hburst = 3'b011;
        while (ahb_hreadyout !== 1'b1) begin
            @(negedge fabric_clk);
        end
        for (int beat = 0; beat < 4; beat++) begin
            @(negedge fabric_clk);
            if (beat < 3) begin
                ahb_htrans = 2'b11;
                ahb_haddr = start + 12'(4 * (beat + 1));
            end else begin
                ahb_idle();
            end
            ahb_data_phase(data[beat], error);
            if (error) begin
                fail($sformatf("burst beat %0d from 0x%03h refused", beat, start));
            end
        end
        ahb_idle();
    endtask

    task automatic expect_read(input bit [11:0] address, input bit [31:0] expected, input string what);
        bit [31:0] data;
        bit error;
        ahb_read(address, data, error);
        if (error) begin
            fail($sformatf("%s: read of 0x%03h gave ERROR", what, address));
        end else if (data !== expected) begin
            fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
        end
    endtask

    task automatic read_ok(input bit [11:0] address, output bit [31:0] data, input string what);
        bit error;
        ahb_read(address, data, error);
        if (error) begin
            fail($sformatf("%s: read of 0x%03h gave ERROR", what, address));
        end
    endtask

    task automatic expect_error(input bit write, input bit [11:0] address, input bit [2:0] size, input string what);
        bit [31:0] data;
        bit error;
        ahb_access(write, address, size, 32'hFFFF_FFFF, data, error);
        if (!error) begin
            fail($sformatf("%s: %s of 0x%03h with size %0d was not refused", what, write ? "write" : "read", address, size));
        end
    endtask

    // Configuration write, with the accounts of the step that first uses it.  Up to
    // four steps can have started before the write reached the core: one in
    // progress and those in the packer.  None has when the unit is idle.
    task automatic write_config(bit [31:0] value);
        bit error;
        int lowest_step;
        bit idle;
        refresh_due();
        idle = calm_cycles > 150 && !due_any;
        lowest_step = rounds_out;
        fork_config(value[1:0], lowest_step);
        ahb_write(ADDR_CONFIG, value, error);
        if (error || ahb_waits != 0) begin
            fail($sformatf("CONFIG write: ERROR %b after %0d wait cycles", error, ahb_waits));
            return;
        end
        fabric_config = value[1:0];
        core_cycles(CROSSING_WAIT);
        bound_config(idle ? lowest_step : rounds_out + 4);
    endtask

    task automatic check_counters(string what, int fullest_expected);
        bit [11:0] counter_address [7];
        bit [31:0] counter [7];
        bit [31:0] value;
        swd_stream kept [$];
        int shortest_path;

        counter_address = '{ADDR_ROUNDS_IN, ADDR_ROUNDS_OUT, ADDR_STALL_CYCLES, ADDR_FRAMING_ERRORS,
                            ADDR_PARITY_FAULTS, ADDR_LONGEST_STEP, ADDR_FULLEST_BUFFER};
        foreach (counter_address[item]) begin
            read_ok(counter_address[item], counter[item], what);
        end

        if (counter[0] != rounds_accepted) begin
            fail($sformatf("%s: ROUNDS_IN %0d, the bench accepted %0d", what, counter[0], rounds_accepted));
        end
        if (counter[1] != rounds_out) begin
            fail($sformatf("%s: ROUNDS_OUT %0d, the bench received %0d", what, counter[1], rounds_out));
        end
        if (counter[2] != stall_count) begin
            fail($sformatf("%s: STALL_CYCLES %0d, the bench counted %0d", what, counter[2], stall_count));
        end
        if (counter[3] != framing_count) begin
            fail($sformatf("%s: FRAMING_ERRORS %0d, the bench counted %0d", what, counter[3], framing_count));
        end

        value = counter[4];
        foreach (streams[item]) begin
            if (streams[item].faults == value) begin
                kept.push_back(streams[item]);
            end
        end
        if (kept.size() == 0) begin
            fail($sformatf("%s: PARITY_FAULTS %0d, the model counted %0d", what, value, streams[0].faults));
        end else begin
            streams = kept;
            dedupe_streams();
        end

        value = counter[5];
        shortest_path = streams[0].longest_path;
        foreach (streams[item]) begin
            if (streams[item].longest_path < shortest_path) begin
                shortest_path = streams[item].longest_path;
            end
        end
        if (streams[0].steps == 0) begin
            if (value != 0) begin
                fail($sformatf("%s: LONGEST_STEP %0d with no step since reset", what, value));
            end
        end else if (value < shortest_path || value == 0 || value > STEP_LIMIT) begin
            fail($sformatf("%s: LONGEST_STEP %0d, the longest forest path is %0d cycles", what, value, shortest_path));
        end

        value = counter[6];
        if (fullest_expected >= 0) begin
            if (value != fullest_expected) begin
                fail($sformatf("%s: FULLEST_BUFFER %0d, expected %0d", what, value, fullest_expected));
            end
        end else if (rounds_accepted == 0 ? value != 0 : (value < 1 || value > 256)) begin
            fail($sformatf("%s: FULLEST_BUFFER %0d after %0d rounds", what, value, rounds_accepted));
        end
        $display("counters %s: %0d in, %0d out, %0d stall cycles, %0d framing, %0d faults",
                 what, rounds_accepted, rounds_out, stall_count, framing_count, streams[0].faults);
    endtask

    // Flush and wait for the acknowledge.  The core takes the write pointer when the
    // request arrives, which the bench knows only to within a few rounds.
    task automatic flush_window(string what);
        bit [31:0] status;
        bit error;
        bit busy_seen;
        int polls;
        int lowest_round;
        bit owed_any;

        refresh_due();
        owed_any = (streams[0].window.count > 0) || (rounds_accepted > streams[0].first_unloaded);
        // a round completed just now may not be written when the request lands
        lowest_round = rounds_accepted;
        if (rounds_accepted > 0 && core_cycle - last_accept_cycle < 12) begin
            lowest_round = rounds_accepted - 1;
        end
        fork_flush(lowest_round);
        ahb_write(ADDR_CONTROL, 32'h1, error);
        if (error) begin
            fail($sformatf("%s: flush request refused", what));
            return;
        end

        busy_seen = 0;
        polls = 0;
        forever begin
            read_ok(ADDR_STATUS, status, what);
            if (polls == 0) begin
                core_cycles(CROSSING_WAIT);
                bound_flush(rounds_accepted);
            end
            polls++;
            if (status[STATUS_FLUSH_BUSY]) begin
                busy_seen = 1;
            end else begin
                break;
            end
            if (polls > 400) begin
                fail($sformatf("%s: flush still busy after %0d reads", what, polls));
                break;
            end
            fabric_cycles(20);
        end
        if (owed_any && !busy_seen) begin
            fail($sformatf("%s: STATUS never showed the flush busy", what));
        end
    endtask

    // test access port

    task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
        @(negedge test_clk);
        test_tms = tms;
        test_tdi = tdi;
        @(posedge test_clk);
        tdo = (test_tdo === 1'b1);
    endtask

    task automatic tap_reset();
        bit ignored;
        repeat (6) tap_step(1, 0, ignored);
        tap_step(0, 0, ignored);
    endtask

    task automatic tap_shift(input int length, input bit [63:0] shift_in, output bit [63:0] shift_out);
        shift_out = '0;
        for (int position = 0; position < length; position++) begin
            bit tdo;
            tap_step(position == length - 1, shift_in[position], tdo);
            shift_out[position] = tdo;
        end
    endtask

    // From Run-Test/Idle back to Run-Test/Idle
    task automatic tap_ir(input bit [3:0] code, output bit [3:0] captured);
        bit ignored;
        bit [63:0] shifted;
        tap_step(1, 0, ignored);
        tap_step(1, 0, ignored);
        tap_step(0, 0, ignored);
        tap_step(0, 0, ignored);
        tap_shift(4, 64'(code), shifted);
        captured = shifted[3:0];
        tap_step(1, 0, ignored);
        tap_step(0, 0, ignored);
    endtask

    task automatic tap_dr(input int length, input bit [63:0] shift_in, output bit [63:0] shift_out);
        bit ignored;
        tap_step(1, 0, ignored);
        tap_step(0, 0, ignored);
        tap_step(0, 0, ignored);
        tap_shift(length, shift_in, shift_out);
        tap_step(1, 0, ignored);
        tap_step(0, 0, ignored);
    endtask

    task automatic tap_instruction(bit [3:0] code);
        bit [3:0] captured;
        tap_ir(code, captured);
        if (captured != IR_CAPTURE) begin
            fail($sformatf("IR capture %b, expected %b", captured, IR_CAPTURE));
        end
    endtask

    task automatic expect_idcode(string what);
        bit [63:0] shifted;
        tap_dr(32, 64'h0, shifted);
        if (shifted[31:0] != IDCODE_VALUE) begin
            fail($sformatf("%s: IDCODE 0x%08h, expected 0x%08h", what, shifted[31:0], IDCODE_VALUE));
        end
    endtask

    task automatic expect_idcode_from_reset(string what);
        bit ignored;
        tap_step(0, 0, ignored);
        expect_idcode(what);
    endtask

    task automatic mbist_status(output bit done, output bit [7:0] fail_flags);
        bit [63:0] shifted;
        tap_dr(9, 64'h0, shifted);
        done = shifted[0];
        fail_flags = shifted[8:1];
    endtask

    // MBIST_STATUS as it stood at sample_ns, from Run-Test/Idle. We give the edge
    // that leaves Run-Test/Idle by hand at that time, because the first stage of
    // the status synchronisers samples there and Capture-DR, two edges later,
    // takes what it saw.
    task automatic mbist_status_at(input real sample_ns, output bit done, output bit [7:0] fail_flags);
        bit [63:0] shifted;
        bit ignored;

        test_clock_on = 0;
        wait (test_clk === 1'b0);
        test_clock_by_hand = 1;
        test_tms = 1;
        test_tdi = 0;
        if ($realtime > sample_ns - 1.0) begin
            fail($sformatf("MBIST status sample at %0.3f ns is already past", sample_ns));
        end else begin
            #(sample_ns - $realtime);
        end
        test_clk = 1;
        #5.0;
        test_clk = 0;
        test_tms = 0;
        #5.0;
        test_clock_by_hand = 0;
        test_clock_on = 1;

        // the running clock takes Select-DR-Scan on to Capture-DR
        @(posedge test_clk);
        tap_step(0, 0, ignored);
        tap_shift(9, 64'h0, shifted);
        tap_step(1, 0, ignored);
        tap_step(0, 0, ignored);
        done = shifted[0];
        fail_flags = shifted[8:1];
    endtask

    task automatic mbist_run(bit run);
        bit [63:0] ignored;
        tap_instruction(IR_MBIST_CTRL);
        tap_dr(1, 64'(run), ignored);
    endtask

    // directed cases

    int case_kind [$];
    round_t case_round [$];
    int case_value [$];

    localparam int CASE_ROUND = 0;
    localparam int CASE_CONFIG = 1;

    function automatic void set_field(ref round_t round, input string word, input int x, input int y);
        int field;
        field = -1;
        case (word)
            "defect": field = FIELD_DEFECT;
            "east": field = FIELD_EAST;
            "north": field = FIELD_NORTH;
            "time": field = FIELD_TIME;
            default: ;
        endcase
        if (field < 0 || x < 0 || x > 15 || y < 0 || y > 15) begin
            fail($sformatf("case file: bad entry %s %0d %0d", word, x, y));
        end else begin
            round[round_bit(field, x, y)] = 1;
        end
    endfunction

    task automatic read_case(string file_name);
        int file;
        string title;
        string word;
        round_t round;
        int copies;
        int value;
        int x;
        int y;

        case_kind.delete();
        case_round.delete();
        case_value.delete();
        file = $fopen(file_name, "r");
        if (file == 0) begin
            fail($sformatf("cannot open %s", file_name));
            return;
        end
        void'($fgets(title, file));
        $display("case %s: %s", file_name, title.substr(0, title.len() - 2));
        copies = 0;
        round = '0;
        forever begin
            if ($fscanf(file, "%s", word) != 1) begin
                word = "";
            end
            if (word == "round" || word == "empty" || word == "config" || word == "") begin
                repeat (copies) begin
                    case_kind.push_back(CASE_ROUND);
                    case_round.push_back(round);
                    case_value.push_back(0);
                end
                copies = 0;
                round = '0;
            end
            if (word == "") begin
                break;
            end
            if (word == "round" || word == "empty" || word == "config") begin
                if ($fscanf(file, "%d", value) != 1) begin
                    fail($sformatf("%s: %s needs a number", file_name, word));
                    break;
                end
                if (word == "round") begin
                    copies = value;
                end else if (word == "empty") begin
                    repeat (value) begin
                        case_kind.push_back(CASE_ROUND);
                        case_round.push_back('0);
                        case_value.push_back(0);
                    end
                end else begin
                    case_kind.push_back(CASE_CONFIG);
                    case_round.push_back('0);
                    case_value.push_back(value);
                end
            end else begin
                if ($fscanf(file, "%d %d", x, y) != 2) begin
                    fail($sformatf("%s: %s needs x and y", file_name, word));
                    break;
                end
                set_field(round, word, x, y);
            end
        end
        $fclose(file);
    endtask

    // Sends the case, one round at a time with a gap or back to back, and drains the window.
    task automatic play_case(string file_name, int gap);
        read_case(file_name);
        for (int item = 0; item < case_kind.size(); item++) begin
            if (case_kind[item] == CASE_CONFIG) begin
                wait_sent(20000);
                flush_window(file_name);
                wait_quiet(20000);
                write_config(32'(case_value[item]));
            end else begin
                push_round(case_round[item]);
                if (gap > 0) begin
                    wait_sent(20000);
                    core_cycles(gap);
                end
            end
        end
        wait_sent(20000);
        flush_window(file_name);
        wait_quiet(20000);
    endtask

    // start-up

    // The resets start high and fall at 0.1 ns, because an asynchronous clear
    // acts on its falling edge and test_clk may not run yet.
    task automatic power_up(bit test_clock_stopped);
        test_clock_on = !test_clock_stopped;
        #0.1;
        core_rst_n = 0;
        fabric_rst_n = 0;
        test_rst_n = 0;
        #15.2;
        swd_ref_pkg::checks_enabled = 1;
        #8.1;
        test_rst_n = 1;
        #8.4;
        fabric_rst_n = 1;
        #10.2;
        core_rst_n = 1;
        if (test_clock_stopped) begin
            #40.0;
            test_clock_on = 1;
        end
        wait_ready(3000, "after power-up");
        expect_read(ADDR_ID, ID_VALUE, "power-up");
    endtask

    // Drain, settle and compare the counters.
    task automatic close_stream(string what, int fullest_expected);
        wait_sent(400000);
        flush_window(what);
        wait_quiet(100000);
        check_counters(what, fullest_expected);
    endtask

    // Asserts a reset between clock edges, not on one.
    task automatic off_edge(real offset);
        @(negedge core_clk);
        #(offset);
    endtask

    // runs

    task automatic run_workload(int interval, int rounds, string figure);
        int first;
        int last;
        real mean;
        real accesses;
        int error_ppm;

        // Error rate per million edges: the rated 1% unless a run asks for another
        error_ppm = 10000;
        void'($value$plusargs("error_ppm=%d", error_ppm));
        traffic_source = new(64'd1, error_ppm);
        ready_mode = READY_ALWAYS;
        start_traffic(rounds, interval);
        wait_sent(rounds * interval + 20000);
        close_stream(test_name, -1);

        // steady state: from the 41st retired round up to the last before the input stops
        first = 40;
        last = rounds - DEPTH - 2;
        if (retire_cycle.size() <= last) begin
            fail($sformatf("only %0d rounds retired", retire_cycle.size()));
            return;
        end
        mean = real'(retire_cycle[last] - retire_cycle[first]) / real'(last - first);
        accesses = 1000.0 * real'(retire_access[last] - retire_access[first]) /
                   (8.0 * real'(retire_cycle[last] - retire_cycle[first]));
        $display("steady state: %0.3f cycles a round over rounds %0d to %0d", mean, first, last);
        if (figure != "") begin
            $display("FIGURE %s %0d", figure, int'(mean));
        end
        $display("FIGURE steady_from_ns %0d", retire_time[first]);
        $display("FIGURE steady_to_ns %0d", retire_time[last]);
        $display("FIGURE sram_accesses_per_kcycle %0d", int'(accesses));
    endtask

    task automatic run_idle();
        real idle_from_ns;
        real idle_to_ns;
        idle_from_ns = -1.0;
        idle_to_ns = -1.0;
        void'($value$plusargs("sram_idle_from_ns=%f", idle_from_ns));
        void'($value$plusargs("sram_idle_to_ns=%f", idle_to_ns));
        if (idle_from_ns <= 0.0 || idle_to_ns <= idle_from_ns) begin
            fail("the idle run needs +sram_idle_from_ns and +sram_idle_to_ns");
            return;
        end

        traffic_source = new(64'd3, 10000);
        start_traffic(DEPTH + 2, 64);
        wait_sent(20000);
        wait_quiet(20000);
        if (rounds_out != 2) begin
            fail($sformatf("%0d rounds out before the idle window, expected 2 with the window full", rounds_out));
        end
        if ($realtime >= idle_from_ns) begin
            fail($sformatf("window settled at %0.1f ns, after the idle window starts", $realtime));
        end
        $display("FIGURE idle_from_ns %0d", int'(idle_from_ns));
        $display("FIGURE idle_to_ns %0d", int'(idle_to_ns));
        while ($realtime < idle_to_ns) begin
            core_cycles(100);
            if (cl_ready !== 1'b1 || pf_valid === 1'b1) begin
                fail("link activity in the idle window");
            end
        end
        close_stream("idle", -1);
    endtask

    task automatic run_backpressure();
        bit [31:0] value;
        int full_at;

        traffic_source = new(64'd4, 10000);
        ready_mode = READY_OFF;
        start_traffic(300, 0);

        // the buffer fills while nothing leaves
        while (low_run < 1500) begin
            core_cycles(1);
            if (core_cycle > 20000) begin
                fail("cl_ready never stayed low with pf_ready held off");
                break;
            end
        end
        full_at = rounds_accepted;
        $display("buffer full after %0d rounds", full_at);
        if (full_at < 256 + DEPTH + 1 || full_at > 256 + DEPTH + 3) begin
            fail($sformatf("%0d rounds taken with pf_ready off, expected 256 pending plus the window, the staged round and the packer",
                           full_at));
        end
        read_ok(ADDR_FULLEST_BUFFER, value, "buffer full");
        if (value != 256) begin
            fail($sformatf("FULLEST_BUFFER %0d with the buffer full", value));
        end
        expect_read(ADDR_ROUNDS_OUT, 32'h0, "buffer full");

        // long stretches on and off, then a random ready
        ready_mode = READY_STRETCH;
        wait_sent(200000);
        ready_mode = READY_RANDOM;
        core_cycles(2000);
        ready_mode = READY_ALWAYS;
        close_stream("backpressure", 256);
    endtask

    localparam int CUT_ROUND = 0;
    localparam int WHILE_IDLE = 1;
    localparam int IN_BURST = 2;

    task automatic reset_core_once(int offset, int situation, int first_access);
        bit [31:0] data;
        bit error;
        round_t cut_round;

        if (situation == CUT_ROUND) begin
            // beats 0 and 1 of a round go in before the reset, 2 and 3 after it
            cut_round = traffic_source.next_round();
            start_traffic(6, 64);
            wait_sent(20000);
            core_cycles(100);
            push_beat(1, cut_round[255:0]);
            push_beat(0, cut_round[511:256]);
            wait_sent(2000);
            off_edge(0.23);
        end else if (situation == IN_BURST) begin
            // a beat is on the link at the first edge of the reset
            start_traffic(50, 0);
            core_cycles(150);
            off_edge(0.41);
        end else begin
            wait_sent(20000);
            wait_quiet(20000);
            off_edge(0.17);
        end

        core_rst_n = 0;
        fabric_cycles(offset);
        ahb_read(ADDR_ROUNDS_IN, data, error);
        if (!error) begin
            fail($sformatf("counter read %0d cycles into a core reset was not refused", offset));
        end
        if (situation == IN_BURST) begin
            ahb_write(ADDR_CONTROL, 32'h1, error);
            if (!error) begin
                fail("flush request during a core reset was not refused");
            end
        end
        if (situation == WHILE_IDLE) begin
            fabric_cycles(10);
            read_ok(ADDR_STATUS, data, "core reset");
            if (!data[STATUS_CORE_RESET] || data[STATUS_CORE_READY]) begin
                fail($sformatf("STATUS 0x%02h during a core reset", data));
            end
        end
        core_cycles(60);

        if (situation == CUT_ROUND) begin
            push_beat(0, cut_round[767:512]);
            push_beat(0, cut_round[1023:768]);
        end else if (situation == WHILE_IDLE) begin
            push_round(traffic_source.next_round());
        end
        core_cycles(3);
        #0.37;
        core_rst_n = 1;

        // an access in the first fabric cycle after the reset ends
        ahb_at_once = 1;
        if (first_access == 0) begin
            expect_read(ADDR_ID, ID_VALUE, "first cycle after a core reset");
        end else begin
            int taken_before;
            taken_before = rounds_accepted;
            ahb_read(ADDR_ROUNDS_IN, data, error);
            if (!error && (data < taken_before || data > rounds_accepted)) begin
                fail($sformatf("ROUNDS_IN %0d read in the first cycle after a core reset, %0d to %0d rounds taken since",
                               data, taken_before, rounds_accepted));
            end
        end
        wait_ready(3000, "after a core reset");
        traffic_left = 0;
        start_traffic(12, 64);
        close_stream($sformatf("core reset %0d", offset), -1);
    endtask

    task automatic run_core_reset();
        traffic_source = new(64'd5, 10000);
        start_traffic(20, 64);
        wait_rounds_out(8, 20000);
        reset_core_once(0, CUT_ROUND, 0);
        reset_core_once(1, WHILE_IDLE, 0);
        reset_core_once(2, CUT_ROUND, 1);
        reset_core_once(3, WHILE_IDLE, 1);
        reset_core_once(4, IN_BURST, 0);
        reset_core_once(5, WHILE_IDLE, 1);
    endtask

    task automatic run_fabric_reset();
        bit [31:0] data;
        longint ready_edge;
        traffic_source = new(64'd6, 20000);

        // east boundary only, then a fabric reset brings back both
        write_config(32'h1);
        start_traffic(70, 64);
        wait_rounds_out(25, 40000);
        @(negedge fabric_clk);
        #0.63;
        fabric_rst_n = 0;
        fabric_config = 2'b11;
        fork_config(2'b11, rounds_out);
        fabric_cycles(30);
        #0.29;
        fabric_rst_n = 1;
        ahb_at_once = 1;
        expect_read(ADDR_ID, ID_VALUE, "first cycle after a fabric reset");
        expect_read(ADDR_CONFIG, 32'h3, "after a fabric reset");
        core_cycles(CROSSING_WAIT);
        bound_config(rounds_out + 4);
        close_stream("fabric reset in traffic", -1);

        // a core reset inside a fabric reset: no configuration, so no input
        @(negedge fabric_clk);
        #0.71;
        fabric_rst_n = 0;
        fabric_cycles(4);
        off_edge(0.33);
        core_rst_n = 0;
        core_cycles(40);
        push_round(traffic_source.next_round());
        #0.21;
        core_rst_n = 1;
        expect_ready_low = 1;
        core_cycles(400);
        expect_ready_low = 0;
        @(negedge fabric_clk);
        #0.44;
        fabric_rst_n = 1;
        wait_ready(500, "after the fabric reset ends");
        ready_edge = ready_rose_edge;

        // poll STATUS until core ready crosses, within its stated lag from
        // the first rise of cl_ready, since cl_ready can fall again at once
        forever begin
            read_ok(ADDR_STATUS, data, "after both resets");
            if (data[STATUS_CORE_RESET]) begin
                fail($sformatf("STATUS 0x%02h with cl_ready high after both resets", data));
                break;
            end
            if (data[STATUS_CORE_READY]) begin
                break;
            end
            // read_ok returns in the data phase, one edge before its end
            if (fabric_edge + 1 - ready_edge >= CORE_READY_BOUND) begin
                fail($sformatf("STATUS 0x%02h at %0d fabric_clk edges after cl_ready rose", data, fabric_edge + 1 - ready_edge));
                break;
            end
        end
        start_traffic(20, 64);
        close_stream("core reset inside a fabric reset", -1);
    endtask

    task automatic run_test_reset();
        bit [63:0] shifted;
        bit done;
        bit [7:0] fail_flags;
        bit [31:0] data;
        bit ignored;

        traffic_source = new(64'd7, 10000);
        expect_idcode_from_reset("after power-up with test_clk stopped");
        ready_low_limit = 600;
        start_traffic(80, 64);
        wait_rounds_out(10, 20000);

        // test reset with the clock running, IDCODE in the first cycle after
        @(negedge test_clk);
        #1.3;
        test_rst_n = 0;
        repeat (3) @(negedge test_clk);
        test_tms = 0;
        #1.1;
        test_rst_n = 1;
        expect_idcode("first cycle after a test reset");

        // MBIST run shifted in but not updated, then a reset with test_clk stopped
        tap_instruction(IR_MBIST_CTRL);
        tap_step(1, 0, ignored);
        tap_step(0, 0, ignored);
        tap_step(0, 0, ignored);
        tap_shift(1, 64'h1, shifted);
        @(negedge test_clk);
        test_clock_on = 0;
        #20.0;
        test_rst_n = 0;
        #50.0;
        test_rst_n = 1;
        #30.0;
        test_clock_on = 1;
        tap_step(1, 0, ignored);
        tap_step(1, 0, ignored);
        tap_step(0, 0, ignored);
        expect_idcode("after a test reset with test_clk stopped");

        repeat (4) begin
            core_cycles(500);
            read_ok(ADDR_STATUS, data, "after test resets");
            if (data[STATUS_MBIST_ACTIVE]) begin
                fail("MBIST active after a test reset");
            end
        end
        tap_instruction(IR_MBIST_STATUS);
        mbist_status(done, fail_flags);
        if (done || fail_flags != 0) begin
            fail($sformatf("MBIST status done %b fail %b after test resets", done, fail_flags));
        end
        close_stream("test reset", -1);
    endtask

    // first SRAM access of a memory test on a quiet unit
    bit march_armed = 0;
    longint march_accesses = 0;
    real march_first_ns = 0.0;
    int march_cycles = 0;

    always @(negedge core_clk) begin
        if (march_armed && swd_ref_pkg::sram_accesses != march_accesses) begin
            march_first_ns = swd_ref_pkg::last_access_ns;
            march_armed = 0;
        end
    end

    task automatic march_watch();
        march_accesses = swd_ref_pkg::sram_accesses;
        march_first_ns = 0.0;
        march_armed = 1;
    endtask

    // Reads MBIST_STATUS until done. A flag outside `expected` may never show,
    // and done only with all of them.
    task automatic mbist_wait_done(input bit [7:0] expected, input string what, output real fail_seen);
        bit done;
        bit [7:0] fail_flags;
        bit reported;
        int polls;

        polls = 0;
        reported = 0;
        fail_seen = 0.0;
        do begin
            mbist_status(done, fail_flags);
            polls++;
            if (fail_flags != 0 && fail_seen == 0.0) begin
                fail_seen = $realtime;
            end
            if (!reported && ((fail_flags & ~expected) != 0 || (done && fail_flags != expected))) begin
                fail($sformatf("%s: MBIST done %b with fail flags %b, expected %b", what, done, fail_flags, expected));
                reported = 1;
            end
            if (polls > 2000) begin
                fail($sformatf("%s: MBIST never done", what));
                break;
            end
        end while (!done);
    endtask

    task automatic mbist_stop(string what);
        bit done;
        bit [7:0] fail_flags;
        mbist_run(0);
        tap_instruction(IR_MBIST_STATUS);
        mbist_status(done, fail_flags);
        if (done || fail_flags != 0) begin
            fail($sformatf("%s: MBIST done %b and fail flags %b after run fell", what, done, fail_flags));
        end
    endtask

    // One memory test on a quiet unit with the fault in the last word that each
    // of `macros` reads, and the status sampled `offset` cycles after the last
    // read. The previous test gives the length of the march.
    task automatic mbist_timed_pass(input bit [7:0] macros, input real offset, input string what,
                                    output bit done, output bit [7:0] fail_flags);
        real last_read;
        real fail_seen;
        int waited;

        swd_ref_pkg::stuck_macros = '0;
        swd_ref_pkg::stuck_value = 0;
        swd_ref_pkg::stuck_last_words = 1;
        march_watch();
        mbist_run(1);
        tap_instruction(IR_MBIST_STATUS);
        waited = 0;
        while (march_armed) begin
            core_cycles(1);
            waited++;
            if (waited > MBIST_GAP) begin
                fail($sformatf("%s: no SRAM access after run rose", what));
                march_armed = 0;
                return;
            end
        end
        last_read = march_first_ns + march_cycles * core_period_ns;

        // The same words were read for the background earlier in this pass, so
        // the fault is armed only once the march is past those reads.
        swd_ref_pkg::stuck_from_ns = march_first_ns + 0.9 * march_cycles * core_period_ns;
        swd_ref_pkg::stuck_macros = macros;
        mbist_status_at(last_read + offset * core_period_ns, done, fail_flags);
        mbist_wait_done(macros, what, fail_seen);
        if (swd_ref_pkg::last_read_ns < last_read - 0.01 || swd_ref_pkg::last_read_ns > last_read + 0.01) begin
            fail($sformatf("%s: the last read came at %0.3f ns, the previous test puts it at %0.3f ns",
                           what, swd_ref_pkg::last_read_ns, last_read));
        end
        mbist_stop(what);
        swd_ref_pkg::stuck_macros = '0;
        swd_ref_pkg::stuck_last_words = 0;
    endtask

    task automatic run_mbist();
        bit [63:0] shifted;
        bit [3:0] captured;
        bit done;
        bit [7:0] fail_flags;
        bit [7:0] stuck_set;
        bit [31:0] data;
        real started;
        real updated;
        real first_pass_ns;
        real latency_ns;
        real active_ns;
        real second_start;
        real fail_seen;
        real read_gap;
        int compare_delay;

        traffic_source = new(64'd8, 10000);

        // IDCODE after reset, capture value, BYPASS and an unused code
        tap_reset();
        expect_idcode("after TAP reset");
        tap_ir(IR_BYPASS, captured);
        if (captured != IR_CAPTURE) begin
            fail($sformatf("IR capture %b", captured));
        end
        tap_dr(8, 64'hB3, shifted);
        if (shifted[7:0] != 8'h66) begin
            fail($sformatf("BYPASS shifted out %b, expected 01100110", shifted[7:0]));
        end
        tap_instruction(4'b0011);
        tap_dr(8, 64'h5C, shifted);
        if (shifted[7:0] != 8'hB8) begin
            fail($sformatf("unused instruction shifted out %b, expected the bypass bit", shifted[7:0]));
        end
        tap_instruction(IR_IDCODE);
        expect_idcode("IDCODE selected again");

        // first pass with rounds in the buffer
        start_traffic(8, 64);
        wait_sent(20000);
        start_traffic(40, 0);
        core_cycles(40);
        watchdog_hold = 1;
        mbist_gap_armed = 1;
        longest_low_run = 0;
        started = $realtime;
        mbist_run(1);
        updated = $realtime;
        core_cycles(200);
        read_ok(ADDR_STATUS, data, "MBIST running");
        if (!data[STATUS_MBIST_ACTIVE]) begin
            fail("STATUS does not show MBIST active");
        end
        tap_instruction(IR_MBIST_STATUS);
        mbist_wait_done(8'h00, "good memories", fail_seen);
        first_pass_ns = $realtime - started;
        $display("MBIST done after %0.0f ns; input held off for up to %0d cycles so far", first_pass_ns, longest_low_run);
        mbist_stop("good memories");

        // input resumes without the rounds that were in the buffer
        wait_sent(100000);
        watchdog_hold = 0;
        if (mbist_gap_armed) begin
            fail("input never paused for the memory test");
        end else begin
            // Both March C- passes sweep the 256 words twelve times.  A read and
            // write of one word can share a cycle, and so can the last sweep of one
            // pass and the first of the next, which leaves eleven sweeps at least.
            $display("input paused %0d cycles with %0d SRAM cycles in the eight macros",
                     mbist_gap_length, mbist_gap_accesses);
            if (mbist_gap_length < 11 * 256 || mbist_gap_accesses < 8 * 11 * 256) begin
                fail($sformatf("input paused %0d cycles with %0d SRAM cycles, too few for March C- on both backgrounds",
                               mbist_gap_length, mbist_gap_accesses));
            end
        end
        start_traffic(20, 64);
        close_stream("after MBIST", -1);
        read_ok(ADDR_STATUS, data, "after MBIST");
        if (data[STATUS_MBIST_ACTIVE]) begin
            fail("STATUS shows MBIST active after it ended");
        end

        // second pass with a stuck bit appearing late in it
        stuck_set = '0;
        if (!$value$plusargs("sram_stuck_macros=%h", stuck_set) || stuck_set == 0 ||
            !$test$plusargs("sram_stuck_from_ns=")) begin
            fail("the mbist run needs +sram_stuck_macros and +sram_stuck_from_ns");
            return;
        end
        if (swd_ref_pkg::stuck_macros_found != stuck_set) begin
            fail($sformatf("memory models %b took the stuck bit of macros %b",
                           swd_ref_pkg::stuck_macros_found, stuck_set));
            return;
        end
        // Start the second pass so that the fault appears in its last few percent,
        // where fail changes shortly before done.  The first pass gives the timing.
        latency_ns = (mbist_gap_end - mbist_gap_length * core_period_ns) - updated;
        active_ns = mbist_gap_length * core_period_ns;
        second_start = swd_ref_pkg::stuck_from_ns - 0.8 * active_ns - latency_ns - (updated - started);
        if ($realtime > second_start) begin
            fail($sformatf("the stuck bit at %0.0f ns comes too early for a second pass", swd_ref_pkg::stuck_from_ns));
            return;
        end
        #(second_start - $realtime);
        watchdog_hold = 1;
        march_watch();
        mbist_run(1);
        tap_instruction(IR_MBIST_STATUS);
        mbist_wait_done(stuck_set, "stuck macros", fail_seen);
        $display("second MBIST pass: fault from %0.0f ns, fail read at %0.0f ns, done at %0.0f ns",
                 swd_ref_pkg::stuck_from_ns, fail_seen, $realtime);
        mbist_stop("stuck macros");

        // The march ends with reads of one word a cycle in order. The last eight
        // of them locate the last compare for the tests below.
        march_cycles = $rtoi((swd_ref_pkg::last_read_ns - march_first_ns) / core_period_ns + 0.5);
        read_gap = (swd_ref_pkg::last_read_ns - swd_ref_pkg::previous_read_ns) / core_period_ns;
        swd_ref_pkg::stuck_last_word = swd_ref_pkg::last_read_address;
        swd_ref_pkg::stuck_word_step = swd_ref_pkg::last_read_address - swd_ref_pkg::previous_read_address;
        $display("march of %0d cycles, last reads of words %0d and %0d %0.2f cycles apart", march_cycles,
                 swd_ref_pkg::previous_read_address, swd_ref_pkg::last_read_address, read_gap);
        if (march_first_ns == 0.0 || read_gap < 0.99 || read_gap > 1.01 ||
            (swd_ref_pkg::stuck_word_step != 1 && swd_ref_pkg::stuck_word_step != -1)) begin
            fail("the memory test does not end with one read a cycle in address order, so done cannot be timed");
            watchdog_hold = 0;
            return;
        end

        // Sampled half a cycle before the last read, the flags show how many cycles
        // after its read a compare takes effect.
        mbist_timed_pass(8'hFF, -0.5, "compare latency", done, fail_flags);
        compare_delay = 0;
        while (compare_delay < 8 && !fail_flags[compare_delay]) begin
            compare_delay++;
        end
        if (done || compare_delay == 0 || compare_delay == 8 || fail_flags != (8'hFF << compare_delay)) begin
            fail($sformatf("compare latency: MBIST done %b and fail flags %b half a cycle before the last read",
                           done, fail_flags));
            watchdog_hold = 0;
            return;
        end
        compare_delay--;
        $display("a compare sets its fail flag %0d cycle(s) after its read", compare_delay);

        // done rises 4 cycles after the last compare, with every flag in place
        mbist_timed_pass(8'hA5, compare_delay + 3.5, "done timing", done, fail_flags);
        $display("3.5 cycles after the last compare: done %b, fail flags %b", done, fail_flags);
        if (done || fail_flags != 8'hA5) begin
            fail($sformatf("3.5 cycles after the last compare: MBIST done %b, fail flags %b, expected 0 and 10100101",
                           done, fail_flags));
        end
        mbist_timed_pass(8'h5A, compare_delay + 4.5, "done timing", done, fail_flags);
        $display("4.5 cycles after the last compare: done %b, fail flags %b", done, fail_flags);
        if (!done || fail_flags != 8'h5A) begin
            fail($sformatf("4.5 cycles after the last compare: MBIST done %b, fail flags %b, expected 1 and 01011010",
                           done, fail_flags));
        end
        watchdog_hold = 0;
    endtask

    task automatic run_ahb();
        bit [31:0] data;
        bit [31:0] burst [4];
        bit error;
        bit [11:0] read_only [10];
        bit [11:0] unmapped [7];
        bit [11:0] fabric_side [4];
        bit [11:0] every_register [11];
        bit [31:0] reset_value [11];

        // reset values
        every_register = '{ADDR_ID, ADDR_CONFIG, ADDR_CONTROL, ADDR_STATUS, ADDR_ROUNDS_IN, ADDR_ROUNDS_OUT,
                           ADDR_STALL_CYCLES, ADDR_FRAMING_ERRORS, ADDR_PARITY_FAULTS, ADDR_LONGEST_STEP,
                           ADDR_FULLEST_BUFFER};
        reset_value = '{ID_VALUE, 32'h3, 32'h0, 32'h1, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
        foreach (every_register[item]) begin
            expect_read(every_register[item], reset_value[item], "reset value");
        end

        // refused accesses
        read_only = '{ADDR_ID, ADDR_STATUS, ADDR_ROUNDS_IN, ADDR_ROUNDS_OUT, ADDR_STALL_CYCLES,
                      ADDR_FRAMING_ERRORS, ADDR_PARITY_FAULTS, ADDR_LONGEST_STEP, ADDR_FULLEST_BUFFER, ADDR_ID};
        foreach (read_only[item]) begin
            expect_error(1, read_only[item], 3'b010, "write to a read-only register");
        end
        expect_read(ADDR_ID, ID_VALUE, "after refused writes");
        expect_read(ADDR_ROUNDS_IN, 32'h0, "after refused writes");
        unmapped = '{12'h02C, 12'h030, 12'h040, 12'h100, 12'h400, 12'h800, 12'hFFC};
        foreach (unmapped[item]) begin
            expect_error(0, unmapped[item], 3'b010, "unmapped address");
            expect_error(1, unmapped[item], 3'b010, "unmapped address");
        end
        for (int size = 0; size < 4; size++) begin
            if (size != 2) begin
                expect_error(0, ADDR_CONFIG, 3'(size), "non-word size");
                expect_error(1, ADDR_CONFIG, 3'(size), "non-word size");
                expect_error(0, ADDR_ID, 3'(size), "non-word size");
                expect_error(0, ADDR_ROUNDS_IN, 3'(size), "non-word size");
                expect_error(1, ADDR_CONTROL, 3'(size), "non-word size");
            end
        end
        expect_read(ADDR_CONFIG, 32'h3, "after refused writes");
        expect_read(ADDR_STATUS, 32'h1, "after refused writes");

        // selected but idle, and a write that is not selected
        @(negedge fabric_clk);
        ahb_hsel = 1;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1;
        ahb_haddr = ADDR_CONFIG;
        @(negedge fabric_clk);
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
            fail("IDLE transfer not answered OKAY with no wait");
        end
        ahb_hsel = 0;
        ahb_htrans = 2'b10;
        @(negedge fabric_clk);
        ahb_hwdata = 32'h0;
        ahb_idle();
        fabric_cycles(2);
        expect_read(ADDR_CONFIG, 32'h3, "after an unselected write");

        // no wait state on the fabric-side registers
        fabric_side = '{ADDR_ID, ADDR_CONFIG, ADDR_CONTROL, ADDR_STATUS};
        foreach (fabric_side[item]) begin
            ahb_read(fabric_side[item], data, error);
            if (error || ahb_waits != 0) begin
                fail($sformatf("read of 0x%03h: ERROR %b after %0d wait cycles", fabric_side[item], error, ahb_waits));
            end
        end
        ahb_write(ADDR_CONTROL, 32'h0, error);
        if (error || ahb_waits != 0) begin
            fail($sformatf("CONTROL write: ERROR %b after %0d wait cycles", error, ahb_waits));
        end

        // configuration values, idle core
        write_config(32'h0);
        expect_read(ADDR_CONFIG, 32'h0, "CONFIG");
        write_config(32'h2);
        expect_read(ADDR_CONFIG, 32'h2, "CONFIG");
        write_config(32'hFFFF_FFFD);
        expect_read(ADDR_CONFIG, 32'h1, "CONFIG upper bits");
        write_config(32'h3);
        read_ok(ADDR_STATUS, data, "after CONFIG writes");
        if (data[STATUS_CONFIG_PENDING]) begin
            fail("configuration transfer still pending");
        end
        ahb_write(ADDR_CONTROL, 32'h0, error);
        if (error) begin
            fail("CONTROL write of 0 refused");
        end
        expect_read(ADDR_CONTROL, 32'h0, "CONTROL");

        // traffic with a busy bus
        traffic_source = new(64'd9, 20000);
        beat_gap_percent = 20;
        ready_mode = READY_RANDOM;
        start_traffic(40, 64);
        repeat (3) begin
            core_cycles(600);
            ahb_burst(ADDR_ID, burst);
            if (burst[0] != ID_VALUE || burst[1] != {30'h0, fabric_config} || burst[2] != 32'h0) begin
                fail($sformatf("burst read 0x%08h 0x%08h 0x%08h", burst[0], burst[1], burst[2]));
            end
            ahb_burst(ADDR_ROUNDS_IN, burst);
            if (burst[0] > rounds_accepted || burst[1] > rounds_out || burst[3] != framing_count) begin
                fail($sformatf("counter burst %0d in, %0d out, %0d framing against %0d, %0d, %0d",
                               burst[0], burst[1], burst[3], rounds_accepted, rounds_out, framing_count));
            end
        end
        write_config(32'h0);
        core_cycles(800);
        write_config(32'h3);
        wait_sent(40000);
        beat_gap_percent = 0;
        ready_mode = READY_ALWAYS;
        close_stream("ahb", -1);
    endtask

    task automatic run_faults();
        round_t round;

        traffic_source = new(64'd10, 30000);
        play_case("tests/cases/odd_clusters.txt", DIRECTED_GAP);
        check_counters("odd clusters", -1);

        // restart on a misplaced cl_first, beats without cl_first, a restart on beat 3
        round = traffic_source.next_round();
        push_round(round);
        round = traffic_source.next_round();
        push_beat(1, round[255:0]);
        push_beat(0, round[511:256]);
        push_round(traffic_source.next_round());
        round = traffic_source.next_round();
        push_beat(0, round[255:0]);
        push_beat(0, round[511:256]);
        round = traffic_source.next_round();
        push_beat(1, round[255:0]);
        push_beat(0, round[511:256]);
        push_beat(0, round[767:512]);
        push_round(traffic_source.next_round());
        start_traffic(30, 64);
        close_stream("framing", -1);
        if (framing_count != 4) begin
            fail($sformatf("the bench counted %0d framing errors, the case has 4", framing_count));
        end

        beat_gap_percent = 30;
        start_traffic(60, 0);
        close_stream("dense rounds", -1);
    endtask

    task automatic run_flush();
        bit [31:0] data;
        bit error;

        traffic_source = new(64'd11, 30000);

        // end of a stream, buffer empty
        start_traffic(10, 64);
        wait_sent(20000);
        wait_quiet(20000);
        flush_window("end of stream");
        wait_quiet(20000);

        // rounds still in the buffer and staging
        start_traffic(DEPTH + 5, 0);
        wait_sent(20000);
        flush_window("rounds in the buffer");
        wait_quiet(20000);

        // window full and input stopped: configuration, then flush
        start_traffic(DEPTH, 64);
        wait_sent(20000);
        wait_quiet(20000);
        write_config(32'h1);
        flush_window("full window after a configuration write");
        wait_quiet(20000);

        // flush first, configuration during the drain
        start_traffic(DEPTH, 64);
        wait_sent(20000);
        wait_quiet(20000);
        fork_flush(rounds_accepted);
        ahb_write(ADDR_CONTROL, 32'h1, error);
        if (error) begin
            fail("flush request refused");
        end
        write_config(32'h3);
        bound_flush(rounds_accepted);
        read_ok(ADDR_STATUS, data, "configuration during a drain");
        wait_quiet(20000);
        read_ok(ADDR_STATUS, data, "after a drain");
        if (data[STATUS_FLUSH_BUSY] || data[STATUS_CONFIG_PENDING]) begin
            fail($sformatf("STATUS 0x%02h after the drain", data));
        end

        // configuration changes in traffic
        start_traffic(70, 64);
        wait_rounds_out(rounds_out + 10, 20000);
        write_config(32'h0);
        wait_rounds_out(rounds_out + 12, 20000);
        write_config(32'h2);
        wait_rounds_out(rounds_out + 12, 20000);
        write_config(32'h1);
        wait_rounds_out(rounds_out + 12, 20000);
        write_config(32'h3);

        // flush against rounds still arriving
        wait_rounds_out(rounds_out + 6, 20000);
        flush_window("flush in traffic");
        wait_sent(40000);
        start_traffic(20, 0);
        core_cycles(30);
        flush_window("flush in a burst");
        close_stream("flush", -1);
    endtask

    task automatic run_directed();
        string cases [6];
        cases = '{"tests/cases/u_cluster.txt", "tests/cases/cross_pair.txt", "tests/cases/long_chain.txt",
                  "tests/cases/north_east_boundary.txt", "tests/cases/time_chain.txt",
                  "tests/cases/boundary_ladders.txt"};
        foreach (cases[item]) begin
            play_case(cases[item], DIRECTED_GAP);
        end
        check_counters("directed, one round at a time", -1);
        foreach (cases[item]) begin
            play_case(cases[item], 0);
        end
        check_counters("directed, back to back", -1);
    endtask

    // main

    bit powered_up = 0;

    initial begin
        cl_valid = 0;
        cl_first = 0;
        cl_data = '0;
        pf_ready = 1;
        ahb_idle();
        ahb_hwdata = '0;
        test_tms = 1;
        test_tdi = 0;
        test_mode = 0;
        scan_en = 0;
        scan_in = '0;
        core_rst_n = 1;
        fabric_rst_n = 1;
        test_rst_n = 1;
        reset_streams();
        traffic_source = new(64'd1, 10000);

        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        case (test_name)
            "workload", "full_load", "quarter", "backpressure": run_limit_ns = 200000.0;
            "idle": run_limit_ns = 100000.0;
            "core_reset", "fabric_reset", "test_reset", "mbist", "ahb", "faults", "flush", "directed": run_limit_ns = 400000.0;
            default: begin
                fail($sformatf("unknown test %s", test_name));
                finish_run();
            end
        endcase
        $display("bench %s: window depth %0d, core clock %0.3f ns", test_name, DEPTH, core_period_ns);

        power_up(test_name == "test_reset");
        powered_up = 1;
    end

    // One process for each run keeps every process small enough to compile quickly.
    initial begin
        wait (powered_up);
        if (test_name == "workload") begin
            run_workload(64, 320, "round_cycles");
            finish_run();
        end
    end

    initial begin
        wait (powered_up);
        if (test_name == "full_load") begin
            run_workload(64, 320, "full_load_round_cycles");
            finish_run();
        end
    end

    initial begin
        wait (powered_up);
        if (test_name == "quarter") begin
            run_workload(256, 100, "");
            finish_run();
        end
    end

    initial begin
        wait (powered_up);
        if (test_name == "idle") begin
            run_idle();
            finish_run();
        end
    end

    initial begin
        wait (powered_up);
        if (test_name == "backpressure") begin
            run_backpressure();
            finish_run();
        end
    end

    initial begin
        wait (powered_up);
        if (test_name == "core_reset") begin
            run_core_reset();
            finish_run();
        end
    end

    initial begin
        wait (powered_up);
        if (test_name == "fabric_reset") begin
            run_fabric_reset();
            finish_run();
        end
    end

    initial begin
        wait (powered_up);
        if (test_name == "test_reset") begin
            run_test_reset();
            finish_run();
        end
    end

    initial begin
        wait (powered_up);
        if (test_name == "mbist") begin
            run_mbist();
            finish_run();
        end
    end

    initial begin
        wait (powered_up);
        if (test_name == "ahb") begin
            run_ahb();
            finish_run();
        end
    end

    initial begin
        wait (powered_up);
        if (test_name == "faults") begin
            run_faults();
            finish_run();
        end
    end

    initial begin
        wait (powered_up);
        if (test_name == "flush") begin
            run_flush();
            finish_run();
        end
    end

    initial begin
        wait (powered_up);
        if (test_name == "directed") begin
            run_directed();
            finish_run();
        end
    end

endmodule
