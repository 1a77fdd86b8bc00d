// Sicily-SWD unit: eight window tiles with the round buffer, sequencer,
// packer, registers, MBIST and test access controller around them.
module swd_top (
    input  logic         core_clk,
    input  logic         core_rst_n,

    input  logic         cl_valid,
    input  logic         cl_first,
    input  logic [255:0] cl_data,
    output logic         cl_ready,

    output logic         pf_valid,
    output logic         pf_first,
    output logic [127:0] pf_data,
    input  logic         pf_ready,

    input  logic         fabric_clk,
    input  logic         fabric_rst_n,
    input  logic         ahb_hsel,
    input  logic         ahb_hwrite,
    input  logic         ahb_hready,
    input  logic [11:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic [2:0]   ahb_hsize,
    input  logic [2:0]   ahb_hburst,
    input  logic [3:0]   ahb_hprot,
    input  logic [31:0]  ahb_hwdata,
    output logic         ahb_hreadyout,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hresp,

    input  logic         test_clk,
    input  logic         test_rst_n,
    input  logic         test_tms,
    input  logic         test_tdi,
    input  logic         test_mode,
    output logic         test_tdo,

    input  logic         scan_en,
    input  logic [5:0]   scan_in,
    output logic [5:0]   scan_out
);

    localparam int WINDOW_DEPTH = swd_pkg::WINDOW_DEPTH;
    localparam int LANES = 16 * WINDOW_DEPTH;
    localparam logic [10:0] NO_EDGE = swd_pkg::NO_EDGE;

    // Clocks and resets
    logic core_clk_root;
    logic fabric_clk_root;
    logic core_rst_sync_n;
    logic fabric_rst_sync_n;

    clock_mux u_core_clock_mux (
        .functional_clk (core_clk),
        .test_clk       (test_clk),
        .select_test    (test_mode),
        .clk_out        (core_clk_root)
    );

    clock_mux u_fabric_clock_mux (
        .functional_clk (fabric_clk),
        .test_clk       (test_clk),
        .select_test    (test_mode),
        .clk_out        (fabric_clk_root)
    );

    reset_sync u_core_reset_sync (
        .clk         (core_clk_root),
        .async_rst_n (core_rst_n),
        .sync_rst_n  (core_rst_sync_n)
    );

    reset_sync u_fabric_reset_sync (
        .clk         (fabric_clk_root),
        .async_rst_n (fabric_rst_n),
        .sync_rst_n  (fabric_rst_sync_n)
    );

    // Datapath nets
    logic          read_request;
    logic          read_active;
    logic [1023:0] round_data;
    logic [8:0]    wptr;
    logic [8:0]    rptr;
    logic          sequencer_idle;
    logic          traffic_stop;

    logic          seq_en;
    logic [2:0]    seq_cmd;
    logic          round_load;
    logic [7:0]    seq_settled;
    logic [7:0]    seq_peeled;
    logic [7:0]    seq_fault;
    logic [767:0]  corr_data;
    logic          packer_free;
    logic          active_boundary_east;
    logic          active_boundary_north;

    logic          cfg_boundary_east;
    logic          cfg_boundary_north;
    logic          cfg_valid;
    logic          flush_request;
    logic          flush_done;
    logic          count_round_in;
    logic          count_round_out;
    logic          count_stall;
    logic          count_framing;
    logic [3:0]    count_faults;
    logic          step_end;
    logic [15:0]   step_cycles;
    logic [8:0]    buffer_level;

    logic          mbist_run;
    logic          mbist_active;
    logic          mbist_grant;
    logic          mbist_sram_ce;
    logic          mbist_sram_we;
    logic [7:0]    mbist_sram_addr;
    logic [127:0]  mbist_sram_wd;
    logic          empty_buffer;
    logic          mbist_done;
    logic [7:0]    mbist_fail;

    // Round buffer
    swd_arrival u_arrival (
        .clk             (core_clk_root),
        .rst_n           (core_rst_sync_n),
        .scan_en         (scan_en),
        .cl_valid        (cl_valid),
        .cl_first        (cl_first),
        .cl_data         (cl_data),
        .cl_ready        (cl_ready),
        .cfg_valid       (cfg_valid),
        .read_request    (read_request),
        .read_active     (read_active),
        .round_data      (round_data),
        .wptr            (wptr),
        .rptr            (rptr),
        .sequencer_idle  (sequencer_idle),
        .traffic_stop    (traffic_stop),
        .mbist_active    (mbist_active),
        .mbist_grant     (mbist_grant),
        .mbist_sram_ce   (mbist_sram_ce),
        .mbist_sram_we   (mbist_sram_we),
        .mbist_sram_addr (mbist_sram_addr),
        .mbist_sram_wd   (mbist_sram_wd),
        .empty_buffer    (empty_buffer),
        .count_round_in  (count_round_in),
        .count_stall     (count_stall),
        .count_framing   (count_framing),
        .buffer_level    (buffer_level)
    );

    // Window control
    swd_sequencer #(
        .WINDOW_DEPTH (WINDOW_DEPTH)
    ) u_sequencer (
        .clk                   (core_clk_root),
        .rst_n                 (core_rst_sync_n),
        .scan_en               (scan_en),
        .cfg_boundary_east     (cfg_boundary_east),
        .cfg_boundary_north    (cfg_boundary_north),
        .active_boundary_east  (active_boundary_east),
        .active_boundary_north (active_boundary_north),
        .flush_request         (flush_request),
        .flush_done            (flush_done),
        .wptr                  (wptr),
        .rptr                  (rptr),
        .read_request          (read_request),
        .read_active           (read_active),
        .traffic_stop          (traffic_stop),
        .empty_buffer          (empty_buffer),
        .sequencer_idle        (sequencer_idle),
        .seq_en                (seq_en),
        .seq_cmd               (seq_cmd),
        .round_load            (round_load),
        .seq_settled           (seq_settled),
        .seq_peeled            (seq_peeled),
        .seq_fault             (seq_fault),
        .packer_free           (packer_free),
        .count_faults          (count_faults),
        .step_end              (step_end),
        .step_cycles           (step_cycles)
    );

    // Tile row
    logic [12*LANES-1:0] east_out [8];
    logic [11*LANES-1:0] east_in [8];
    logic [11*LANES-1:0] west_out [8];
    logic [12*LANES-1:0] west_in [8];
    logic [3:0]          tile_scan_in [8];
    logic [3:0]          tile_scan_out [8];

    for (genvar j = 0; j < 8; j++) begin : g_link
        if (j == 0) begin : g_west_edge
            assign west_in[j] = {LANES{1'b0, NO_EDGE}};
            assign tile_scan_in[j] = scan_in[3:0];
        end else begin : g_west_neighbour
            assign west_in[j] = east_out[j-1];
            assign tile_scan_in[j] = tile_scan_out[j-1];
        end

        if (j == 7) begin : g_east_edge
            assign east_in[j] = {LANES{NO_EDGE}};
        end else begin : g_east_neighbour
            assign east_in[j] = west_out[j+1];
        end
    end

    assign scan_out = {2'b00, tile_scan_out[7]};

    swd_tile u_tile_0 (
        .clk                (core_clk_root),
        .rst_n              (core_rst_sync_n),
        .seq_en             (seq_en),
        .seq_cmd            (seq_cmd),
        .seq_settled        (seq_settled[0]),
        .seq_peeled         (seq_peeled[0]),
        .seq_fault          (seq_fault[0]),
        .round_data         (round_data[127:0]),
        .round_load         (round_load),
        .corr_data          (corr_data[95:0]),
        .cfg_tile_id        (3'd0),
        .cfg_boundary_east  (1'b0),
        .cfg_boundary_north (active_boundary_north),
        .east_out           (east_out[0]),
        .east_in            (east_in[0]),
        .west_out           (west_out[0]),
        .west_in            (west_in[0]),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (tile_scan_in[0]),
        .scan_out           (tile_scan_out[0])
    );

    swd_tile u_tile_1 (
        .clk                (core_clk_root),
        .rst_n              (core_rst_sync_n),
        .seq_en             (seq_en),
        .seq_cmd            (seq_cmd),
        .seq_settled        (seq_settled[1]),
        .seq_peeled         (seq_peeled[1]),
        .seq_fault          (seq_fault[1]),
        .round_data         (round_data[255:128]),
        .round_load         (round_load),
        .corr_data          (corr_data[191:96]),
        .cfg_tile_id        (3'd1),
        .cfg_boundary_east  (1'b0),
        .cfg_boundary_north (active_boundary_north),
        .east_out           (east_out[1]),
        .east_in            (east_in[1]),
        .west_out           (west_out[1]),
        .west_in            (west_in[1]),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (tile_scan_in[1]),
        .scan_out           (tile_scan_out[1])
    );

    swd_tile u_tile_2 (
        .clk                (core_clk_root),
        .rst_n              (core_rst_sync_n),
        .seq_en             (seq_en),
        .seq_cmd            (seq_cmd),
        .seq_settled        (seq_settled[2]),
        .seq_peeled         (seq_peeled[2]),
        .seq_fault          (seq_fault[2]),
        .round_data         (round_data[383:256]),
        .round_load         (round_load),
        .corr_data          (corr_data[287:192]),
        .cfg_tile_id        (3'd2),
        .cfg_boundary_east  (1'b0),
        .cfg_boundary_north (active_boundary_north),
        .east_out           (east_out[2]),
        .east_in            (east_in[2]),
        .west_out           (west_out[2]),
        .west_in            (west_in[2]),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (tile_scan_in[2]),
        .scan_out           (tile_scan_out[2])
    );

    swd_tile u_tile_3 (
        .clk                (core_clk_root),
        .rst_n              (core_rst_sync_n),
        .seq_en             (seq_en),
        .seq_cmd            (seq_cmd),
        .seq_settled        (seq_settled[3]),
        .seq_peeled         (seq_peeled[3]),
        .seq_fault          (seq_fault[3]),
        .round_data         (round_data[511:384]),
        .round_load         (round_load),
        .corr_data          (corr_data[383:288]),
        .cfg_tile_id        (3'd3),
        .cfg_boundary_east  (1'b0),
        .cfg_boundary_north (active_boundary_north),
        .east_out           (east_out[3]),
        .east_in            (east_in[3]),
        .west_out           (west_out[3]),
        .west_in            (west_in[3]),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (tile_scan_in[3]),
        .scan_out           (tile_scan_out[3])
    );

    swd_tile u_tile_4 (
        .clk                (core_clk_root),
        .rst_n              (core_rst_sync_n),
        .seq_en             (seq_en),
        .seq_cmd            (seq_cmd),
        .seq_settled        (seq_settled[4]),
        .seq_peeled         (seq_peeled[4]),
        .seq_fault          (seq_fault[4]),
        .round_data         (round_data[639:512]),
        .round_load         (round_load),
        .corr_data          (corr_data[479:384]),
        .cfg_tile_id        (3'd4),
        .cfg_boundary_east  (1'b0),
        .cfg_boundary_north (active_boundary_north),
        .east_out           (east_out[4]),
        .east_in            (east_in[4]),
        .west_out           (west_out[4]),
        .west_in            (west_in[4]),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (tile_scan_in[4]),
        .scan_out           (tile_scan_out[4])
    );

    swd_tile u_tile_5 (
        .clk                (core_clk_root),
        .rst_n              (core_rst_sync_n),
        .seq_en             (seq_en),
        .seq_cmd            (seq_cmd),
        .seq_settled        (seq_settled[5]),
        .seq_peeled         (seq_peeled[5]),
        .seq_fault          (seq_fault[5]),
        .round_data         (round_data[767:640]),
        .round_load         (round_load),
        .corr_data          (corr_data[575:480]),
        .cfg_tile_id        (3'd5),
        .cfg_boundary_east  (1'b0),
        .cfg_boundary_north (active_boundary_north),
        .east_out           (east_out[5]),
        .east_in            (east_in[5]),
        .west_out           (west_out[5]),
        .west_in            (west_in[5]),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (tile_scan_in[5]),
        .scan_out           (tile_scan_out[5])
    );

    swd_tile u_tile_6 (
        .clk                (core_clk_root),
        .rst_n              (core_rst_sync_n),
        .seq_en             (seq_en),
        .seq_cmd            (seq_cmd),
        .seq_settled        (seq_settled[6]),
        .seq_peeled         (seq_peeled[6]),
        .seq_fault          (seq_fault[6]),
        .round_data         (round_data[895:768]),
        .round_load         (round_load),
        .corr_data          (corr_data[671:576]),
        .cfg_tile_id        (3'd6),
        .cfg_boundary_east  (1'b0),
        .cfg_boundary_north (active_boundary_north),
        .east_out           (east_out[6]),
        .east_in            (east_in[6]),
        .west_out           (west_out[6]),
        .west_in            (west_in[6]),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (tile_scan_in[6]),
        .scan_out           (tile_scan_out[6])
    );

    // Only the last tile has the east boundary.
    swd_tile u_tile_7 (
        .clk                (core_clk_root),
        .rst_n              (core_rst_sync_n),
        .seq_en             (seq_en),
        .seq_cmd            (seq_cmd),
        .seq_settled        (seq_settled[7]),
        .seq_peeled         (seq_peeled[7]),
        .seq_fault          (seq_fault[7]),
        .round_data         (round_data[1023:896]),
        .round_load         (round_load),
        .corr_data          (corr_data[767:672]),
        .cfg_tile_id        (3'd7),
        .cfg_boundary_east  (active_boundary_east),
        .cfg_boundary_north (active_boundary_north),
        .east_out           (east_out[7]),
        .east_in            (east_in[7]),
        .west_out           (west_out[7]),
        .west_in            (west_in[7]),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (tile_scan_in[7]),
        .scan_out           (tile_scan_out[7])
    );

    // Correction output
    swd_packer u_packer (
        .clk             (core_clk_root),
        .rst_n           (core_rst_sync_n),
        .scan_en         (scan_en),
        .commit          (seq_cmd[2]),
        .corr_data       (corr_data),
        .packer_free     (packer_free),
        .pf_valid        (pf_valid),
        .pf_first        (pf_first),
        .pf_data         (pf_data),
        .pf_ready        (pf_ready),
        .count_round_out (count_round_out)
    );

    // Registers
    swd_regs u_regs (
        .fabric_clk         (fabric_clk_root),
        .fabric_rst_n       (fabric_rst_sync_n),
        .core_clk           (core_clk_root),
        .core_rst_n         (core_rst_sync_n),
        .scan_en            (scan_en),
        .ahb_hsel           (ahb_hsel),
        .ahb_haddr          (ahb_haddr),
        .ahb_htrans         (ahb_htrans),
        .ahb_hwrite         (ahb_hwrite),
        .ahb_hsize          (ahb_hsize),
        .ahb_hburst         (ahb_hburst),
        .ahb_hprot          (ahb_hprot),
        .ahb_hwdata         (ahb_hwdata),
        .ahb_hready         (ahb_hready),
        .ahb_hreadyout      (ahb_hreadyout),
        .ahb_hrdata         (ahb_hrdata),
        .ahb_hresp          (ahb_hresp),
        .cfg_boundary_east  (cfg_boundary_east),
        .cfg_boundary_north (cfg_boundary_north),
        .cfg_valid          (cfg_valid),
        .flush_request      (flush_request),
        .flush_done         (flush_done),
        .count_round_in     (count_round_in),
        .count_round_out    (count_round_out),
        .count_stall        (count_stall),
        .count_framing      (count_framing),
        .count_faults       (count_faults),
        .step_end           (step_end),
        .step_cycles        (step_cycles),
        .buffer_level       (buffer_level),
        .mbist_active       (mbist_active)
    );

    // Memory test
    swd_mbist u_mbist (
        .clk          (core_clk_root),
        .rst_n        (core_rst_sync_n),
        .scan_en      (scan_en),
        .run_async    (mbist_run),
        .active       (mbist_active),
        .grant        (mbist_grant),
        .sram_ce      (mbist_sram_ce),
        .sram_we      (mbist_sram_we),
        .sram_addr    (mbist_sram_addr),
        .sram_wd      (mbist_sram_wd),
        .sram_rd      (round_data),
        .empty_buffer (empty_buffer),
        .done         (mbist_done),
        .fail         (mbist_fail)
    );

    // The test access controller takes test_rst_n without a synchroniser. It
    // must follow TMS from the first test_clk edge after the release, also when
    // test_clk was stopped during the reset.
    swd_tap u_tap (
        .test_clk         (test_clk),
        .test_rst_n       (test_rst_n),
        .test_tms         (test_tms),
        .test_tdi         (test_tdi),
        .test_tdo         (test_tdo),
        .mbist_run        (mbist_run),
        .mbist_done_async (mbist_done),
        .mbist_fail_async (mbist_fail)
    );

endmodule
