// ============================================================================
// top_bist.sv
// Memory BIST start, traffic block and result register
// ============================================================================

module top_bist (
    input  logic        clk,
    input  logic        link_rst_n,
    input  logic        tck,
    input  logic        trst_n,
    input  logic        test_mode,
    input  logic        start_tck,
    output logic [72:0] status_tck,
    input  logic [7:0]  slice_done,
    input  logic [71:0] slice_fail,
    input  logic        credits_full,
    input  logic        cfg_idle,
    output logic        bist_start,
    output logic        bist_block,
    output logic        bist_done
);

    localparam logic [1:0] STATE_IDLE   = 2'd0;
    localparam logic [1:0] STATE_DRAIN  = 2'd1;
    localparam logic [1:0] STATE_LAUNCH = 2'd2;
    localparam logic [1:0] STATE_RUN    = 2'd3;

    logic        reset_n;
    logic        start_level;
    logic [1:0]  start_settle;
    logic        start_prev;
    logic        start_rise;
    logic        drained;
    logic        all_done;
    logic        none_done;
    logic [1:0]  state;
    logic [71:0] fail;
    logic        tap_rst_n;
    logic        done_tck;

    // ------------------------------------------------------------------------
    // Local reset stage
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        reset_n <= link_rst_n;
    end

    // ------------------------------------------------------------------------
    // Start from the TAP
    // ------------------------------------------------------------------------

    sync_2ff u_start_sync (
        .clk      (clk),
        .rst_n    (reset_n),
        .data_in  (start_tck),
        .data_out (start_level)
    );

    // The synchronized level counts only two cycles after reset, and a start
    // left at 1 across a core reset is not taken as a new one.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            start_settle <= '0;
            start_prev   <= 1'b1;
        end else begin
            start_settle <= {start_settle[0], 1'b1};
            if (start_settle[1]) begin
                start_prev <= start_level;
            end
        end
    end

    assign start_rise = start_settle[1] & start_level & ~start_prev;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            all_done  <= 1'b0;
            none_done <= 1'b0;
        end else begin
            all_done  <= &slice_done;
            none_done <= ~|slice_done;
        end
    end

    // ------------------------------------------------------------------------
    // Run sequence
    // ------------------------------------------------------------------------

    // Links and the configuration bus are blocked first. The slices start only
    // once every quote sent has left their FIFOs and no configuration request
    // is open, so none is lost when the engines take the macros.
    assign drained    = credits_full & cfg_idle;
    assign bist_block = state != STATE_IDLE;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            state <= STATE_IDLE;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (start_rise) begin
                        state <= STATE_DRAIN;
                    end
                end
                STATE_DRAIN: begin
                    if (drained) begin
                        state <= STATE_LAUNCH;
                    end
                end
                STATE_LAUNCH: begin
                    if (none_done) begin
                        state <= STATE_RUN;
                    end
                end
                default: begin
                    if (all_done) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // Level to the slices. It stays high after the run for as long as the
    // TAP start register does, so that only a new 0 to 1 starts again.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            bist_start <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE:  bist_start <= bist_start & start_level;
                STATE_DRAIN: bist_start <= drained;
                default:     bist_start <= 1'b1;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Result register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            bist_done <= 1'b0;
        end else if ((state == STATE_IDLE) & start_rise) begin
            bist_done <= 1'b0;
        end else if ((state == STATE_RUN) & all_done) begin
            bist_done <= 1'b1;
        end
    end

    // The fail bits have no reset and load only at the edge that sets done.
    // A core reset clears done while the TAP's synchronized copy is still
    // high, so the bits must not change then. The TAP masks them while its
    // done is low.
    always_ff @(posedge clk) begin
        if (reset_n & (state == STATE_RUN) & all_done) begin
            fail <= slice_fail;
        end
    end

    // ------------------------------------------------------------------------
    // Status to the TAP
    // ------------------------------------------------------------------------

    reset_sync u_tap_reset (
        .clk       (tck),
        .rst_n_pin (trst_n),
        .test_mode (test_mode),
        .rst_n_out (tap_rst_n)
    );

    sync_2ff u_done_sync (
        .clk      (tck),
        .rst_n    (tap_rst_n),
        .data_in  (bist_done),
        .data_out (done_tck)
    );

    assign status_tck = {fail & {72{done_tck}}, done_tck};

endmodule
