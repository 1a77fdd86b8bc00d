// AHB-Lite register slave on fabric_clk. Fabric-side registers answer with no
// wait state, while a counter read asks the core side for a snapshot of every
// counter and holds HREADYOUT low until it arrives. The configuration lives
// here and is sent to the core as a whole set whenever it changes or either
// side has been reset, and a set core reset flag turns core-side accesses into
// ERROR responses.
module swd_regs (
    input  logic        fabric_clk,
    input  logic        fabric_rst_n,
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        scan_en,

    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [2:0]  ahb_hburst,
    input  logic [3:0]  ahb_hprot,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hresp,

    output logic        cfg_boundary_east,
    output logic        cfg_boundary_north,
    output logic        cfg_valid,
    output logic        flush_request,
    input  logic        flush_done,
    input  logic        count_round_in,
    input  logic        count_round_out,
    input  logic        count_stall,
    input  logic        count_framing,
    input  logic [3:0]  count_faults,
    input  logic        step_end,
    input  logic [15:0] step_cycles,
    input  logic [8:0]  buffer_level,
    input  logic        mbist_active
);

    localparam logic [31:0] ID_VALUE = 32'h5357_0001;

    localparam logic [3:0] INDEX_ID = 4'd0;
    localparam logic [3:0] INDEX_CONFIG = 4'd1;
    localparam logic [3:0] INDEX_CONTROL = 4'd2;
    localparam logic [3:0] INDEX_STATUS = 4'd3;
    localparam logic [3:0] INDEX_FIRST_COUNTER = 4'd4;
    localparam logic [3:0] INDEX_LAST_COUNTER = 4'd10;

    localparam logic [2:0] SIZE_WORD = 3'b010;

    // Handshake signals between the two halves
    logic             config_req;
    logic [1:0]       config_data;
    logic             config_ack;
    logic             snapshot_req;
    logic             snapshot_ack;
    logic [6:0][31:0] snapshot;
    logic             flush_req;

    swd_regs_core u_core (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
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

    // Levels from the core domain
    logic core_rst_seen_n;
    logic core_in_reset;
    logic core_ready;
    logic config_ack_sync;
    logic snapshot_ack_sync;
    logic flush_done_sync;
    logic mbist_active_sync;

    sync_2ff u_sync_core_reset (
        .clk      (fabric_clk),
        .async_in (core_rst_n),
        .sync_out (core_rst_seen_n)
    );

    assign core_in_reset = !core_rst_seen_n;

    sync_2ff u_sync_core_ready (
        .clk      (fabric_clk),
        .async_in (cfg_valid),
        .sync_out (core_ready)
    );

    sync_2ff u_sync_config_ack (
        .clk      (fabric_clk),
        .async_in (config_ack),
        .sync_out (config_ack_sync)
    );

    sync_2ff u_sync_snapshot_ack (
        .clk      (fabric_clk),
        .async_in (snapshot_ack),
        .sync_out (snapshot_ack_sync)
    );

    sync_2ff u_sync_flush_done (
        .clk      (fabric_clk),
        .async_in (flush_done),
        .sync_out (flush_done_sync)
    );

    sync_2ff u_sync_mbist_active (
        .clk      (fabric_clk),
        .async_in (mbist_active),
        .sync_out (mbist_active_sync)
    );

    // Address phase decode
    logic [3:0] index;
    logic       accept;
    logic       mapped;
    logic       read_only;
    logic       core_side;
    logic       access_error;
    logic       counter_read;

    assign index = ahb_haddr[5:2];
    assign accept = ahb_hsel & ahb_hready & ahb_htrans[1];
    assign mapped = (ahb_haddr[11:6] == 6'd0) & (ahb_haddr[1:0] == 2'd0) & (index <= INDEX_LAST_COUNTER);
    assign read_only = (index == INDEX_ID) | (index == INDEX_STATUS) | (index >= INDEX_FIRST_COUNTER);
    assign counter_read = !ahb_hwrite & (index >= INDEX_FIRST_COUNTER);
    assign core_side = counter_read | (ahb_hwrite & (index == INDEX_CONTROL));
    assign access_error = !mapped | (ahb_hsize != SIZE_WORD) | (ahb_hwrite & read_only) | (core_side & core_in_reset);

    // Data phase of a write
    logic config_write;
    logic control_write;

    always_ff @(posedge fabric_clk) begin
        if (!fabric_rst_n) begin
            config_write <= 1'b0;
            control_write <= 1'b0;
        end else begin
            config_write <= accept & !access_error & ahb_hwrite & (index == INDEX_CONFIG);
            control_write <= accept & !access_error & ahb_hwrite & (index == INDEX_CONTROL);
        end
    end

    // Configuration register
    logic [1:0] config_value;
    logic [1:0] config_next;
    logic       config_clk;

    assign config_next = config_write ? ahb_hwdata[1:0] : config_value;

    clock_gate u_config_gate (
        .clk         (fabric_clk),
        .enable      (config_write | !fabric_rst_n),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk) begin
        if (!fabric_rst_n) begin
            config_value <= 2'b11;
        end else begin
            config_value <= ahb_hwdata[1:0];
        end
    end

    // Configuration transfer to the core
    logic config_dirty;
    logic config_dirty_next;
    logic config_start;
    logic config_req_next;
    logic config_pending;
    logic config_data_clk;

    // A core that lost its configuration (core_ready low) is sent the set
    // again, so a core reset too short for the reset flag is still covered.
    assign config_start = !config_req & !config_ack_sync & !core_in_reset & (config_dirty | !core_ready);
    assign config_dirty_next = (config_dirty & !config_start) | (config_write & (ahb_hwdata[1:0] != config_value));
    assign config_req_next = config_start | (config_req & !config_ack_sync);
    assign config_pending = config_dirty_next | config_req_next | !core_ready;

    always_ff @(posedge fabric_clk) begin
        if (!fabric_rst_n) begin
            config_dirty <= 1'b1;
            config_req <= 1'b0;
        end else begin
            config_dirty <= config_dirty_next;
            config_req <= config_req_next;
        end
    end

    // The held data has no reset, so that a fabric reset during a transfer
    // cannot change it while the core may still be sampling it.
    clock_gate u_config_data_gate (
        .clk         (fabric_clk),
        .enable      (config_start),
        .test_enable (scan_en),
        .gated_clk   (config_data_clk)
    );

    always_ff @(posedge config_data_clk) begin
        config_data <= config_value;
    end

    // Flush request
    logic flush_pending;
    logic flush_pending_next;
    logic flush_start;
    logic flush_req_next;
    logic flush_busy;

    assign flush_start = flush_pending & !flush_req & !flush_done_sync;
    assign flush_pending_next = (flush_pending & !flush_start) | (control_write & ahb_hwdata[0]);
    assign flush_req_next = flush_start | (flush_req & !flush_done_sync);
    assign flush_busy = flush_pending_next | flush_req_next | flush_done_sync;

    always_ff @(posedge fabric_clk) begin
        if (!fabric_rst_n) begin
            flush_pending <= 1'b0;
            flush_req <= 1'b0;
        end else begin
            flush_pending <= flush_pending_next;
            flush_req <= flush_req_next;
        end
    end

    // Counter read and snapshot request
    logic       read_wait;
    logic [2:0] read_counter;
    logic       snapshot_ready;

    assign snapshot_ready = snapshot_req & snapshot_ack_sync;

    always_ff @(posedge fabric_clk) begin
        if (accept & counter_read) begin
            read_counter <= 3'(index - INDEX_FIRST_COUNTER);
        end
    end

    // The request is dropped when the core reset flag rises. The core side
    // holds its acknowledge low in reset, so the handshake simply returns to
    // idle and the next read starts a fresh one.
    always_ff @(posedge fabric_clk) begin
        if (!fabric_rst_n || core_in_reset) begin
            snapshot_req <= 1'b0;
        end else if (snapshot_req) begin
            snapshot_req <= !snapshot_ack_sync;
        end else begin
            snapshot_req <= (read_wait | (accept & !access_error & counter_read)) & !snapshot_ack_sync;
        end
    end

    // Response. HREADYOUT is held low through reset, so a transfer offered
    // before the synchronised reset ends waits instead of being lost.
    always_ff @(posedge fabric_clk) begin
        if (!fabric_rst_n) begin
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
            read_wait <= 1'b0;
        end else if (ahb_hresp && !ahb_hreadyout) begin
            ahb_hreadyout <= 1'b1;
        end else if (read_wait) begin
            if (core_in_reset) begin
                ahb_hresp <= 1'b1;
                read_wait <= 1'b0;
            end else if (snapshot_ready) begin
                ahb_hreadyout <= 1'b1;
                read_wait <= 1'b0;
            end
        end else begin
            ahb_hreadyout <= !(accept & (access_error | counter_read));
            ahb_hresp <= accept & access_error;
            read_wait <= accept & !access_error & counter_read;
        end
    end

    // Read data
    logic [31:0] fabric_data;
    logic [31:0] counter_data;
    logic        read_load;
    logic        read_clk;

    // Reads see the effect of a write whose data phase ends on the same edge.
    always_comb begin
        case (index)
            INDEX_ID: fabric_data = ID_VALUE;
            INDEX_CONFIG: fabric_data = {30'd0, config_next};
            INDEX_STATUS: fabric_data = {27'd0, mbist_active_sync, config_pending, core_in_reset, flush_busy, core_ready};
            default: fabric_data = 32'd0;
        endcase
    end

    always_comb begin
        case (read_counter)
            3'd0: counter_data = snapshot[0];
            3'd1: counter_data = snapshot[1];
            3'd2: counter_data = snapshot[2];
            3'd3: counter_data = snapshot[3];
            3'd4: counter_data = snapshot[4];
            3'd5: counter_data = snapshot[5];
            default: counter_data = snapshot[6];
        endcase
    end

    assign read_load = (!read_wait & accept & !access_error & !ahb_hwrite & !counter_read) | (read_wait & snapshot_ready & !core_in_reset);

    clock_gate u_read_gate (
        .clk         (fabric_clk),
        .enable      (read_load | !fabric_rst_n),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        if (!fabric_rst_n) begin
            ahb_hrdata <= 32'd0;
        end else if (read_wait) begin
            ahb_hrdata <= counter_data;
        end else begin
            ahb_hrdata <= fabric_data;
        end
    end

endmodule
