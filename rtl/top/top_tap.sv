// ============================================================================
// top_tap.sv
// IEEE 1149.1 TAP controller with BIST registers
// ============================================================================

module top_tap (
    input  logic        tck,
    input  logic        trst_n,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,
    output logic        tdo_en,
    input  logic [72:0] bist_status,
    output logic        bist_start
);

    localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
    localparam logic [3:0] RUN_TEST_IDLE    = 4'h1;
    localparam logic [3:0] SELECT_DR        = 4'h2;
    localparam logic [3:0] CAPTURE_DR       = 4'h3;
    localparam logic [3:0] SHIFT_DR         = 4'h4;
    localparam logic [3:0] EXIT1_DR         = 4'h5;
    localparam logic [3:0] PAUSE_DR         = 4'h6;
    localparam logic [3:0] EXIT2_DR         = 4'h7;
    localparam logic [3:0] UPDATE_DR        = 4'h8;
    localparam logic [3:0] SELECT_IR        = 4'h9;
    localparam logic [3:0] CAPTURE_IR       = 4'hA;
    localparam logic [3:0] SHIFT_IR         = 4'hB;
    localparam logic [3:0] EXIT1_IR         = 4'hC;
    localparam logic [3:0] PAUSE_IR         = 4'hD;
    localparam logic [3:0] EXIT2_IR         = 4'hE;
    localparam logic [3:0] UPDATE_IR        = 4'hF;

    localparam logic [3:0] IR_CAPTURE      = 4'b0001;
    localparam logic [3:0] IR_IDCODE       = 4'b0001;
    localparam logic [3:0] IR_MBIST_START  = 4'b1000;
    localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

    localparam logic [31:0] IDCODE_VALUE = 32'h1A4E_0A01;

    logic [3:0]  state;
    logic [3:0]  state_next;
    logic [3:0]  ir_shift;
    logic [3:0]  ir;
    logic [72:0] dr;
    logic        select_idcode;
    logic        select_start;
    logic        select_status;

    // ------------------------------------------------------------------------
    // State machine
    // ------------------------------------------------------------------------

    always_comb begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
            default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    // TAP flops clear straight from trst_n, so the TAP resets with tck stopped
    // and the first TMS bits after release are seen.
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // ------------------------------------------------------------------------
    // Instruction register
    // ------------------------------------------------------------------------

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_shift <= IR_IDCODE;
        end else if (state == CAPTURE_IR) begin
            ir_shift <= IR_CAPTURE;
        end else if (state == SHIFT_IR) begin
            ir_shift <= {tdi, ir_shift[3:1]};
        end
    end

    // parallel outputs update on the falling edge
    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir <= IR_IDCODE;
        end else if (state == TEST_LOGIC_RESET) begin
            ir <= IR_IDCODE;
        end else if (state == UPDATE_IR) begin
            ir <= ir_shift;
        end
    end

    // every other code selects BYPASS
    assign select_idcode = ir == IR_IDCODE;
    assign select_start  = ir == IR_MBIST_START;
    assign select_status = ir == IR_MBIST_STATUS;

    // ------------------------------------------------------------------------
    // Data registers
    // ------------------------------------------------------------------------

    // One shift register serves every instruction. TDO is always bit 0 and
    // TDI enters at the top bit of the selected length.
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            dr <= '0;
        end else if (state == CAPTURE_DR) begin
            if (select_status) begin
                dr <= bist_status;
            end else if (select_idcode) begin
                dr <= {41'b0, IDCODE_VALUE};
            end else if (select_start) begin
                dr <= {72'b0, bist_start};
            end else begin
                dr <= '0;
            end
        end else if (state == SHIFT_DR) begin
            if (select_status) begin
                dr <= {tdi, dr[72:1]};
            end else if (select_idcode) begin
                dr[31:0] <= {tdi, dr[31:1]};
            end else begin
                dr[0] <= tdi;
            end
        end
    end

    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            bist_start <= 1'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            bist_start <= 1'b0;
        end else if ((state == UPDATE_DR) & select_start) begin
            bist_start <= dr[0];
        end
    end

    // ------------------------------------------------------------------------
    // Test data out
    // ------------------------------------------------------------------------

    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo <= 1'b0;
        end else if (state == SHIFT_IR) begin
            tdo <= ir_shift[0];
        end else if (state == SHIFT_DR) begin
            tdo <= dr[0];
        end else begin
            tdo <= 1'b0;
        end
    end

    // pad driver enable, high exactly while Shift-IR or Shift-DR shifts
    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo_en <= 1'b0;
        end else begin
            tdo_en <= (state == SHIFT_IR) | (state == SHIFT_DR);
        end
    end

endmodule
