// Cluster input link and the 256-round buffer.
// Each accepted beat is held in the beat register and written in the next cycle
// without a read to macros 2b and 2b+1 at the write pointer. A prefetch reads
// all eight macros at the read pointer and takes priority: cl_ready is dropped
// for the read cycle and the held beat goes out one cycle later. The write
// pointer moves only when beat 3 is written, which keeps a prefetch off a round
// that is still arriving.
module swd_arrival (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,

    input  logic          cl_valid,
    input  logic          cl_first,
    input  logic [255:0]  cl_data,
    output logic          cl_ready,

    input  logic          cfg_valid,

    input  logic          read_request,
    output logic          read_active,
    output logic [1023:0] round_data,
    output logic [8:0]    wptr,
    output logic [8:0]    rptr,
    input  logic          sequencer_idle,
    output logic          traffic_stop,

    input  logic          mbist_active,
    output logic          mbist_grant,
    input  logic          mbist_sram_ce,
    input  logic          mbist_sram_we,
    input  logic [7:0]    mbist_sram_addr,
    input  logic [127:0]  mbist_sram_wd,
    input  logic          empty_buffer,

    output logic          count_round_in,
    output logic          count_stall,
    output logic          count_framing,
    output logic [8:0]    buffer_level
);

    logic         capture;
    logic         accepted;
    logic [1:0]   accepted_beat;
    logic         beat_dropped;
    logic         round_restarted;
    logic         in_round;
    logic [1:0]   beat_index;

    logic         beat_clk;
    logic [255:0] beat_data;
    logic [1:0]   beat_number;
    logic         write_pending;
    logic         write_pending_next;
    logic         write_now;
    logic         last_beat_written;
    logic [1:0]   beat_number_next;

    logic [8:0]   wptr_next;
    logic [8:0]   rptr_next;
    logic [8:0]   pending;
    logic [8:0]   pending_next;
    logic         full_next;
    logic         one_left_next;
    logic         last_beat_held_next;
    logic         room_next;
    logic         mbist_active_delayed;

    logic         write_next;
    logic [3:0]   slot_enable;
    logic         slot_write;
    logic [7:0]   slot_address;
    logic         mbist_select;
    logic [7:0]   sram_ce;
    logic [7:0]   sram_we;
    logic [7:0]   sram_address;
    logic [127:0] sram_wd_low;
    logic [127:0] sram_wd_high;

    // Framing
    assign capture = cl_valid & cl_ready;
    assign accepted = capture & (cl_first | in_round);
    assign accepted_beat = cl_first ? 2'd0 : beat_index;
    assign beat_dropped = capture & !cl_first & !in_round;
    assign round_restarted = capture & cl_first & in_round;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_round <= 1'b0;
            beat_index <= 2'd0;
        end else if (empty_buffer) begin
            in_round <= 1'b0;
            beat_index <= 2'd0;
        end else if (accepted) begin
            in_round <= accepted_beat != 2'd3;
            beat_index <= accepted_beat + 2'd1;
        end
    end

    // Beat register
    clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        beat_data <= cl_data;
        beat_number <= accepted_beat;
    end

    // A capture only happens in a cycle without a read, and a held write always
    // goes out in such a cycle. The register therefore never holds two beats.
    assign write_now = write_pending & !read_active;
    assign last_beat_written = write_now & (beat_number == 2'd3);
    assign write_pending_next = capture ? accepted : (write_pending & !write_now);
    assign beat_number_next = capture ? accepted_beat : beat_number;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= write_pending_next;
        end
    end

    // Pointers
    // A read and a write never share a cycle, so the level moves by one at most.
    always_comb begin
        wptr_next = wptr;
        if (last_beat_written) begin
            wptr_next = wptr + 9'd1;
        end
        rptr_next = rptr;
        if (empty_buffer) begin
            rptr_next = wptr;
        end else if (read_active) begin
            rptr_next = rptr + 9'd1;
        end
        pending_next = pending;
        if (empty_buffer) begin
            pending_next = 9'd0;
        end else if (last_beat_written) begin
            pending_next = pending + 9'd1;
        end else if (read_active) begin
            pending_next = pending - 9'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wptr <= 9'd0;
            rptr <= 9'd0;
            pending <= 9'd0;
            read_active <= 1'b0;
        end else begin
            wptr <= wptr_next;
            rptr <= rptr_next;
            pending <= pending_next;
            read_active <= read_request;
        end
    end

    // Ready
    // A beat 3 still in the beat register takes a slot when it is written and
    // counts as pending. Without this the first beat of round 257 could land on
    // the oldest unread round. The level is compared straight from its register
    // to keep the adder off the cl_ready path.
    assign last_beat_held_next = (accepted & (accepted_beat == 2'd3)) | (write_pending & read_active & (beat_number == 2'd3));
    assign full_next = ((pending == 9'd256) & !read_active) | ((pending == 9'd255) & last_beat_written);
    assign one_left_next = ((pending == 9'd255) & !read_active & !last_beat_written) | ((pending == 9'd254) & last_beat_written);
    assign room_next = !full_next & !(one_left_next & last_beat_held_next);
    assign traffic_stop = mbist_active | mbist_active_delayed | empty_buffer;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cl_ready <= 1'b0;
            mbist_active_delayed <= 1'b0;
            mbist_grant <= 1'b0;
        end else begin
            cl_ready <= cfg_valid & room_next & !read_request & !traffic_stop;
            mbist_active_delayed <= mbist_active;
            mbist_grant <= mbist_active & sequencer_idle & !cl_ready & !write_pending & !read_active;
        end
    end

    // Counter pulses
    assign buffer_level = pending;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count_round_in <= 1'b0;
            count_stall <= 1'b0;
            count_framing <= 1'b0;
        end else begin
            count_round_in <= last_beat_written;
            count_stall <= cl_valid & !cl_ready;
            count_framing <= beat_dropped | round_restarted;
        end
    end

    // Macro control
    // Enables and address are registered a cycle ahead from the next-state
    // values. Only the BIST mux then sits between a flop and the far macros.
    assign write_next = write_pending_next & !read_request;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_enable <= 4'd0;
            slot_write <= 1'b0;
            slot_address <= 8'd0;
        end else begin
            for (int slot = 0; slot < 4; slot++) begin
                slot_enable[slot] <= read_request | (write_next & (beat_number_next == 2'(slot)));
            end
            slot_write <= write_next;
            slot_address <= read_request ? rptr_next[7:0] : wptr_next[7:0];
        end
    end

    // Macro pins
    // The grant flop alone selects the BIST drive. It is only set while MBIST
    // is active, and in the one cycle it outlives active the BIST chip enable
    // is already low.
    assign mbist_select = mbist_grant;

    always_comb begin
        for (int macro = 0; macro < 8; macro++) begin
            sram_ce[macro] = mbist_select ? mbist_sram_ce : slot_enable[macro / 2];
            sram_we[macro] = mbist_select ? mbist_sram_we : slot_write;
        end
        if (mbist_select) begin
            sram_address = mbist_sram_addr;
            sram_wd_low = mbist_sram_wd;
            sram_wd_high = mbist_sram_wd;
        end else begin
            sram_address = slot_address;
            sram_wd_low = beat_data[127:0];
            sram_wd_high = beat_data[255:128];
        end
    end

    // Buffer macros
    sram_256x128 u_sram_0 (
        .clk          (clk),
        .chip_enable  (sram_ce[0]),
        .write_enable (sram_we[0]),
        .address      (sram_address),
        .write_data   (sram_wd_low),
        .read_data    (round_data[127:0])
    );

    sram_256x128 u_sram_1 (
        .clk          (clk),
        .chip_enable  (sram_ce[1]),
        .write_enable (sram_we[1]),
        .address      (sram_address),
        .write_data   (sram_wd_high),
        .read_data    (round_data[255:128])
    );

    sram_256x128 u_sram_2 (
        .clk          (clk),
        .chip_enable  (sram_ce[2]),
        .write_enable (sram_we[2]),
        .address      (sram_address),
        .write_data   (sram_wd_low),
        .read_data    (round_data[383:256])
    );

    sram_256x128 u_sram_3 (
        .clk          (clk),
        .chip_enable  (sram_ce[3]),
        .write_enable (sram_we[3]),
        .address      (sram_address),
        .write_data   (sram_wd_high),
        .read_data    (round_data[511:384])
    );

    sram_256x128 u_sram_4 (
        .clk          (clk),
        .chip_enable  (sram_ce[4]),
        .write_enable (sram_we[4]),
        .address      (sram_address),
        .write_data   (sram_wd_low),
        .read_data    (round_data[639:512])
    );

    sram_256x128 u_sram_5 (
        .clk          (clk),
        .chip_enable  (sram_ce[5]),
        .write_enable (sram_we[5]),
        .address      (sram_address),
        .write_data   (sram_wd_high),
        .read_data    (round_data[767:640])
    );

    sram_256x128 u_sram_6 (
        .clk          (clk),
        .chip_enable  (sram_ce[6]),
        .write_enable (sram_we[6]),
        .address      (sram_address),
        .write_data   (sram_wd_low),
        .read_data    (round_data[895:768])
    );

    sram_256x128 u_sram_7 (
        .clk          (clk),
        .chip_enable  (sram_ce[7]),
        .write_enable (sram_we[7]),
        .address      (sram_address),
        .write_data   (sram_wd_high),
        .read_data    (round_data[1023:896])
    );

endmodule
