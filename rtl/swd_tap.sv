// IEEE 1149.1 test access controller with IDCODE, BYPASS and the MBIST control
// and status registers. Every flop clears asynchronously on test_rst_n, so
// mbist_run is 0 during a test reset even when test_clk is stopped. All data
// registers share one shift register, whose length follows the instruction,
// and TDO changes on the falling edge of test_clk.
module swd_tap (
    input  logic       test_clk,
    input  logic       test_rst_n,
    input  logic       test_tms,
    input  logic       test_tdi,
    output logic       test_tdo,
    output logic       mbist_run,
    input  logic       mbist_done_async,
    input  logic [7:0] mbist_fail_async
);

    localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
    localparam logic [3:0] RUN_TEST_IDLE = 4'hC;
    localparam logic [3:0] SELECT_DR = 4'h7;
    localparam logic [3:0] CAPTURE_DR = 4'h6;
    localparam logic [3:0] SHIFT_DR = 4'h2;
    localparam logic [3:0] EXIT1_DR = 4'h1;
    localparam logic [3:0] PAUSE_DR = 4'h3;
    localparam logic [3:0] EXIT2_DR = 4'h0;
    localparam logic [3:0] UPDATE_DR = 4'h5;
    localparam logic [3:0] SELECT_IR = 4'h4;
    localparam logic [3:0] CAPTURE_IR = 4'hE;
    localparam logic [3:0] SHIFT_IR = 4'hA;
    localparam logic [3:0] EXIT1_IR = 4'h9;
    localparam logic [3:0] PAUSE_IR = 4'hB;
    localparam logic [3:0] EXIT2_IR = 4'h8;
    localparam logic [3:0] UPDATE_IR = 4'hD;

    localparam logic [3:0] IR_CAPTURE = 4'b0101;
    localparam logic [3:0] IDCODE = 4'b0001;
    localparam logic [3:0] MBIST_CTRL = 4'b1000;
    localparam logic [3:0] MBIST_STATUS = 4'b1001;

    localparam logic [31:0] IDCODE_VALUE = 32'h1000_5D01;

    // MBIST status from core_clk
    logic       done_sync;
    logic [7:0] fail_sync;

    sync_2ff u_sync_done (
        .clk      (test_clk),
        .async_in (mbist_done_async),
        .sync_out (done_sync)
    );

    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_sync_fail
        sync_2ff u_sync_fail (
            .clk      (test_clk),
            .async_in (mbist_fail_async[bit_index]),
            .sync_out (fail_sync[bit_index])
        );
    end

    // State machine
    logic [3:0] state;
    logic [3:0] state_next;

    always_comb begin
        case (state)
            TEST_LOGIC_RESET: state_next = test_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE: state_next = test_tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR: state_next = test_tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR: state_next = test_tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR: state_next = test_tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR: state_next = test_tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR: state_next = test_tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR: state_next = test_tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR: state_next = test_tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR: state_next = test_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR: state_next = test_tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR: state_next = test_tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR: state_next = test_tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR: state_next = test_tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR: state_next = test_tms ? UPDATE_IR : SHIFT_IR;
            UPDATE_IR: state_next = test_tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    always_ff @(posedge test_clk or negedge test_rst_n) begin
        if (!test_rst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // Instruction register
    logic [3:0] ir_shift;
    logic [3:0] instruction;

    always_ff @(posedge test_clk or negedge test_rst_n) begin
        if (!test_rst_n) begin
            ir_shift <= 4'd0;
        end else if (state == CAPTURE_IR) begin
            ir_shift <= IR_CAPTURE;
        end else if (state == SHIFT_IR) begin
            ir_shift <= {test_tdi, ir_shift[3:1]};
        end
    end

    always_ff @(posedge test_clk or negedge test_rst_n) begin
        if (!test_rst_n) begin
            instruction <= IDCODE;
        end else if (state == TEST_LOGIC_RESET) begin
            instruction <= IDCODE;
        end else if (state == UPDATE_IR) begin
            instruction <= ir_shift;
        end
    end

    // Data registers
    logic [31:0] dr_shift;
    logic [31:0] dr_capture;
    logic [31:0] dr_shifted;

    always_comb begin
        case (instruction)
            IDCODE: begin
                dr_capture = IDCODE_VALUE;
                dr_shifted = {test_tdi, dr_shift[31:1]};
            end
            MBIST_CTRL: begin
                dr_capture = {dr_shift[31:1], mbist_run};
                dr_shifted = {dr_shift[31:1], test_tdi};
            end
            MBIST_STATUS: begin
                dr_capture = {dr_shift[31:9], fail_sync, done_sync};
                dr_shifted = {dr_shift[31:9], test_tdi, dr_shift[8:1]};
            end
            default: begin
                dr_capture = {dr_shift[31:1], 1'b0};
                dr_shifted = {dr_shift[31:1], test_tdi};
            end
        endcase
    end

    always_ff @(posedge test_clk or negedge test_rst_n) begin
        if (!test_rst_n) begin
            dr_shift <= 32'd0;
        end else if (state == CAPTURE_DR) begin
            dr_shift <= dr_capture;
        end else if (state == SHIFT_DR) begin
            dr_shift <= dr_shifted;
        end
    end

    // MBIST run bit, cleared in Test-Logic-Reset as well
    always_ff @(posedge test_clk or negedge test_rst_n) begin
        if (!test_rst_n) begin
            mbist_run <= 1'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            mbist_run <= 1'b0;
        end else if ((state == UPDATE_DR) && (instruction == MBIST_CTRL)) begin
            mbist_run <= dr_shift[0];
        end
    end

    // Test data out
    always_ff @(negedge test_clk or negedge test_rst_n) begin
        if (!test_rst_n) begin
            test_tdo <= 1'b0;
        end else if (state == SHIFT_IR) begin
            test_tdo <= ir_shift[0];
        end else if (state == SHIFT_DR) begin
            test_tdo <= dr_shift[0];
        end else begin
            test_tdo <= 1'b0;
        end
    end

endmodule
