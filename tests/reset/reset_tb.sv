// ============================================================================
// reset_tb.sv
// Four-state reset test of milvus_nav
// ============================================================================

`timescale 1ns / 1ps

module reset_tb;

    localparam real CLK_PERIOD  = 1.024;
    localparam real PCLK_PERIOD = 10.0;
    localparam real TCK_PERIOD  = 20.0;

    // Minimum reset lengths in cycles of each reset's own clock
    localparam int RST_CYCLES    = 64;
    localparam int PRESET_CYCLES = 4;
    localparam int TRST_CYCLES   = 1;

    // Inputs stay unknown this long before the resets are asserted.
    localparam real UNKNOWN_TIME = 30.0;

    localparam int APB_TIMEOUT = 64;

    localparam logic [31:0] APB_ID = 32'h4D4E_0100;
    localparam logic [31:0] IDCODE = 32'h1A4E_0A01;

    logic         clk  = 1'b0;
    logic         pclk = 1'b0;
    logic         tck  = 1'b0;
    logic         rst_n;
    logic         presetn;
    logic         trst_n;
    logic         tms;
    logic         tdi;
    wire          tdo;
    wire          tdo_en;
    logic         qc_valid;
    wire          qc_ready;
    logic [127:0] qc_data;
    logic         etf_valid;
    wire          etf_ready;
    logic [63:0]  etf_data;
    wire          flag_valid;
    logic         flag_ready;
    wire  [95:0]  flag_data;
    logic         apb_psel;
    logic         apb_penable;
    logic         apb_pwrite;
    logic [15:0]  apb_paddr;
    logic [31:0]  apb_pwdata;
    wire  [31:0]  apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;
    logic         test_mode;
    logic         scan_en;
    logic [23:0]  scan_in;
    wire  [23:0]  scan_out;

    milvus_nav dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .tck         (tck),
        .trst_n      (trst_n),
        .tms         (tms),
        .tdi         (tdi),
        .tdo         (tdo),
        .tdo_en      (tdo_en),
        .qc_valid    (qc_valid),
        .qc_ready    (qc_ready),
        .qc_data     (qc_data),
        .etf_valid   (etf_valid),
        .etf_ready   (etf_ready),
        .etf_data    (etf_data),
        .flag_valid  (flag_valid),
        .flag_ready  (flag_ready),
        .flag_data   (flag_data),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    always #(CLK_PERIOD / 2) clk = ~clk;
    always #(PCLK_PERIOD / 2) pclk = ~pclk;
    always #(TCK_PERIOD / 2) tck = ~tck;

    // ------------------------------------------------------------------------
    // Slice outputs at the slices' ports
    // ------------------------------------------------------------------------

    wire [7:0] qb_credit = {dut.u_slice7.qb_credit, dut.u_slice6.qb_credit, dut.u_slice5.qb_credit,
                            dut.u_slice4.qb_credit, dut.u_slice3.qb_credit, dut.u_slice2.qb_credit,
                            dut.u_slice1.qb_credit, dut.u_slice0.qb_credit};
    wire [7:0] eq_ready  = {dut.u_slice7.eq_ready, dut.u_slice6.eq_ready, dut.u_slice5.eq_ready,
                            dut.u_slice4.eq_ready, dut.u_slice3.eq_ready, dut.u_slice2.eq_ready,
                            dut.u_slice1.eq_ready, dut.u_slice0.eq_ready};
    wire [7:0] cfg_ack   = {dut.u_slice7.cfg_ack, dut.u_slice6.cfg_ack, dut.u_slice5.cfg_ack,
                            dut.u_slice4.cfg_ack, dut.u_slice3.cfg_ack, dut.u_slice2.cfg_ack,
                            dut.u_slice1.cfg_ack, dut.u_slice0.cfg_ack};
    wire [7:0] fl_valid  = {dut.u_slice7.fl_valid, dut.u_slice6.fl_valid, dut.u_slice5.fl_valid,
                            dut.u_slice4.fl_valid, dut.u_slice3.fl_valid, dut.u_slice2.fl_valid,
                            dut.u_slice1.fl_valid, dut.u_slice0.fl_valid};
    wire [7:0] bist_done = {dut.u_slice7.bist_done, dut.u_slice6.bist_done, dut.u_slice5.bist_done,
                            dut.u_slice4.bist_done, dut.u_slice3.bist_done, dut.u_slice2.bist_done,
                            dut.u_slice1.bist_done, dut.u_slice0.bist_done};

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    bit checking     = 1'b0;
    int unknowns     = 0;
    int other_errors = 0;

    function automatic bit known(logic [7:0] value);
        return (^value) !== 1'bx;
    endfunction

    task automatic check_known(string name, logic [7:0] value);
        if (!known(value)) begin
            unknowns++;
            if (unknowns <= 20) begin
                $display("%10.3f ns  %s is %b after reset", $realtime, name, value);
            end
        end
    endtask

    always @(posedge clk) begin
        if (checking) begin
            check_known("qc_ready", {7'b0, qc_ready});
            check_known("etf_ready", {7'b0, etf_ready});
            check_known("flag_valid", {7'b0, flag_valid});
            check_known("slice qb_credit", qb_credit);
            check_known("slice eq_ready", eq_ready);
            check_known("slice cfg_ack", cfg_ack);
            check_known("slice fl_valid", fl_valid);
            check_known("slice bist_done", bist_done);
        end
    end

    always @(posedge pclk) begin
        if (checking) begin
            check_known("apb_pready", {7'b0, apb_pready});
            check_known("apb_pslverr", {7'b0, apb_pslverr});
        end
    end

    always @(tck) begin
        if (checking) begin
            check_known("tdo", {7'b0, tdo});
            check_known("tdo_en", {7'b0, tdo_en});
        end
    end

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // Each reset is asserted and released at a falling edge of its own clock
    // and held for its minimum length. The link outputs must read 0 at the
    // release, and every control output is known once all three are
    // released.
    task automatic core_reset();
        @(negedge clk);
        rst_n = 1'b0;
        repeat (RST_CYCLES) @(negedge clk);
        if (qc_ready !== 1'b0 || etf_ready !== 1'b0 || flag_valid !== 1'b0) begin
            $display("%10.3f ns  links not idle at the end of reset: qc_ready %b etf_ready %b flag_valid %b",
                     $realtime, qc_ready, etf_ready, flag_valid);
            other_errors++;
        end
        rst_n = 1'b1;
    endtask

    task automatic apb_reset();
        @(negedge pclk);
        presetn = 1'b0;
        repeat (PRESET_CYCLES) @(negedge pclk);
        presetn = 1'b1;
    endtask

    task automatic tap_reset();
        @(negedge tck);
        trst_n = 1'b0;
        repeat (TRST_CYCLES) @(negedge tck);
        trst_n = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Accesses after reset
    // ------------------------------------------------------------------------

    task automatic apb_read(input logic [15:0] address, output logic [31:0] data, output logic error);
        @(posedge pclk);
        apb_psel    <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite  <= 1'b0;
        apb_paddr   <= address;
        @(posedge pclk);
        apb_penable <= 1'b1;
        for (int wait_state = 0; wait_state < APB_TIMEOUT; wait_state++) begin
            @(posedge pclk);
            if (apb_pready === 1'b1) begin
                break;
            end
        end
        if (apb_pready !== 1'b1) begin
            $display("%10.3f ns  APB read of %h has no answer", $realtime, address);
            other_errors++;
        end
        data  = apb_prdata;
        error = apb_pslverr;
        apb_psel    <= 1'b0;
        apb_penable <= 1'b0;
        apb_paddr   <= 16'bx;
    endtask

    // TMS and TDI change on the falling edge; TDO is taken at the rising edge.
    task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
        @(negedge tck);
        tms = tms_value;
        tdi = tdi_value;
        @(posedge tck);
        tdo_value = tdo;
    endtask

    task automatic tap_read_idcode(output logic [31:0] value);
        logic unused;
        logic shifted;
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
            tap_step(bit_index == 31, 1'b0, shifted);
            value[bit_index] = shifted;
        end
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        logic [31:0] data;
        logic        error;
        logic [31:0] idcode;

        // Mode pins are static and held by the board from power-up; every
        // other input is unknown until reset.
        test_mode = 1'b0;
        scan_en   = 1'b0;
        scan_in   = 'x;
        #(UNKNOWN_TIME);

        // Requests idle from reset on; data stays unknown.
        qc_valid    = 1'b0;
        etf_valid   = 1'b0;
        flag_ready  = 1'b1;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        tms         = 1'b1;
        fork
            core_reset();
            apb_reset();
            tap_reset();
        join
        checking = 1'b1;
        $display("%10.3f ns  resets released", $realtime);

        // Long enough for the reset pipelines and the first credit returns
        repeat (400) @(posedge clk);

        apb_read(16'h0000, data, error);
        $display("%10.3f ns  APB ID          %h  pslverr %b", $realtime, data, error);
        if (data !== APB_ID || error !== 1'b0) begin
            other_errors++;
        end
        apb_read(16'h0010, data, error);
        $display("%10.3f ns  APB CORE_STATUS %h  pslverr %b", $realtime, data, error);
        if ((^data) === 1'bx || error !== 1'b0) begin
            other_errors++;
        end

        tap_read_idcode(idcode);
        $display("%10.3f ns  TAP IDCODE      %h", $realtime, idcode);
        if (idcode !== IDCODE) begin
            other_errors++;
        end

        repeat (100) @(posedge clk);
        $display("qc_ready %b  etf_ready %b  flag_valid %b  apb_pready %b  apb_pslverr %b  tdo %b  tdo_en %b",
                 qc_ready, etf_ready, flag_valid, apb_pready, apb_pslverr, tdo, tdo_en);
        $display("slice qb_credit %b  eq_ready %b  cfg_ack %b  fl_valid %b  bist_done %b",
                 qb_credit, eq_ready, cfg_ack, fl_valid, bist_done);
        if (unknowns == 0 && other_errors == 0) begin
            $display("RESET PASS");
        end else begin
            $display("RESET FAIL  %0d unknown control outputs, %0d other errors", unknowns, other_errors);
        end
        $finish;
    end

    initial begin
        #5000;
        $display("RESET FAIL  watchdog");
        $finish;
    end

endmodule
