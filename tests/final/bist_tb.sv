// ============================================================================
// bist_tb.sv
// Memory BIST of the gate-level top through the TAP
// ============================================================================

`timescale 1ns / 1ps

module bist_tb;

    localparam real CLK_PERIOD  = 1.024;
    localparam real PCLK_PERIOD = 10.0;
    localparam real TCK_PERIOD  = 20.0;

    localparam int RST_CYCLES    = 64;
    localparam int PRESET_CYCLES = 4;
    localparam int TRST_CYCLES   = 1;

    localparam logic [31:0] IDCODE          = 32'h1A4E_0A01;
    localparam logic [3:0]  IR_MBIST_START  = 4'b1000;
    localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;

    localparam int SLICES = 8;
    localparam int MACROS = 9;

    // A run takes 2,600 to 2,800 clk cycles with the wait for credits. The
    // limit adds the two synchronizers and the polling through the TAP.
    localparam int  DONE_LIMIT = 4000;
    localparam real WATCHDOG   = 15000.0;

    // Selftest fault (+stuck): bit 37 of the read port of slice 5's u_member1
    localparam int STUCK_SLICE = 5;
    localparam int STUCK_MACRO = 2;

    string macro_names [MACROS] = '{"u_index", "u_member0", "u_member1", "u_sum_bid0", "u_sum_ask0",
                                    "u_sum_bid1", "u_sum_ask1", "u_quote", "u_param"};

    logic         clk     = 1'b0;
    logic         pclk    = 1'b0;
    logic         tck     = 1'b0;
    logic         rst_n   = 1'b0;
    logic         presetn = 1'b0;
    logic         trst_n  = 1'b0;
    logic         tms     = 1'b1;
    logic         tdi     = 1'b0;
    wire          tdo;
    wire          tdo_en;
    wire          qc_ready;
    wire          etf_ready;
    wire          flag_valid;
    wire  [95:0]  flag_data;
    wire  [31:0]  apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;
    wire  [23:0]  scan_out;

    longint cycles = 0;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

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
        .qc_valid    (1'b0),
        .qc_ready    (qc_ready),
        .qc_data     (128'b0),
        .etf_valid   (1'b0),
        .etf_ready   (etf_ready),
        .etf_data    (64'b0),
        .flag_valid  (flag_valid),
        .flag_ready  (1'b1),
        .flag_data   (flag_data),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_paddr   (16'b0),
        .apb_pwdata  (32'b0),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (24'b0),
        .scan_out    (scan_out)
    );

    always #(CLK_PERIOD / 2) clk = ~clk;
    always #(PCLK_PERIOD / 2) pclk = ~pclk;
    always #(TCK_PERIOD / 2) tck = ~tck;

    always @(posedge clk) begin
        cycles <= cycles + 1;
    end

    // ------------------------------------------------------------------------
    // Stuck data bit
    // ------------------------------------------------------------------------

    initial begin
        if ($test$plusargs("stuck")) begin
            force dut.u_slice5.\u_member1.u_macro .rd_out[37] = 1'b1;
            $display("fault: slice %0d %s read data bit 37 stuck at 1", STUCK_SLICE, macro_names[STUCK_MACRO]);
        end
    end

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // All three resets are asserted from time 0, held for their minimum
    // lengths and released at a falling edge of their own clocks.
    task automatic release_resets();
        fork
            begin
                repeat (RST_CYCLES) @(negedge clk);
                rst_n = 1'b1;
            end
            begin
                repeat (PRESET_CYCLES) @(negedge pclk);
                presetn = 1'b1;
            end
            begin
                repeat (TRST_CYCLES) @(negedge tck);
                trst_n = 1'b1;
            end
        join
    endtask

    // ------------------------------------------------------------------------
    // TAP
    // ------------------------------------------------------------------------

    // TMS and TDI change 1 ns after the falling edge, clear of the TAP's
    // falling-edge flops, and TDO is taken at the rising edge.
    task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
        @(negedge tck);
        #1.0;
        tms = tms_value;
        tdi = tdi_value;
        @(posedge tck);
        tdo_value = tdo;
    endtask

    task automatic tap_go(input logic tms_value);
        logic unused;
        tap_step(tms_value, 1'b0, unused);
    endtask

    // From Run-Test/Idle back to Run-Test/Idle
    task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
        tap_go(1'b1);
        tap_go(1'b1);
        tap_go(1'b0);
        tap_go(1'b0);
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
            tap_step(bit_index == 3, code[bit_index], captured[bit_index]);
        end
        tap_go(1'b1);
        tap_go(1'b0);
    endtask

    task automatic tap_dr(input int length, input logic [72:0] data_in, output logic [72:0] data_out);
        data_out = '0;
        tap_go(1'b1);
        tap_go(1'b0);
        tap_go(1'b0);
        for (int bit_index = 0; bit_index < length; bit_index++) begin
            tap_step(bit_index == length - 1, data_in[bit_index], data_out[bit_index]);
        end
        tap_go(1'b1);
        tap_go(1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    int errors = 0;

    task automatic check_instruction(input logic [3:0] captured);
        if (captured !== 4'b0001) begin
            $display("%10.3f ns  Capture-IR shifted out %b, expected 0001", $realtime, captured);
            errors++;
        end
    endtask

    initial begin
        logic [72:0] value;
        logic [72:0] status;
        logic [3:0]  captured;
        longint      start_cycle;
        longint      done_cycle;
        real         start_time;
        real         done_time;
        int          polls;
        int          failing;

        release_resets();
        $display("%10.3f ns  resets released", $realtime);

        // IDCODE from Test-Logic-Reset
        tap_go(1'b0);
        tap_dr(32, '0, value);
        $display("%10.3f ns  IDCODE %h", $realtime, value[31:0]);
        if (value[31:0] !== IDCODE) begin
            $display("%10.3f ns  IDCODE differs from %h", $realtime, IDCODE);
            errors++;
        end

        // Start on all 72 macros
        tap_ir(IR_MBIST_START, captured);
        check_instruction(captured);
        tap_dr(1, 73'b1, value);
        start_cycle = cycles;
        start_time  = $realtime;
        $display("%10.3f ns  start register set", $realtime);

        // Poll the done bit alone, then read the whole status register.
        tap_ir(IR_MBIST_STATUS, captured);
        check_instruction(captured);
        polls = 0;
        do begin
            tap_dr(1, '0, value);
            polls++;
        end while (value[0] !== 1'b1 && cycles - start_cycle < DONE_LIMIT);
        done_cycle = cycles;
        done_time  = $realtime;

        if (value[0] !== 1'b1) begin
            $display("%10.3f ns  no done within %0d clk cycles of the start (last read %b)",
                     $realtime, DONE_LIMIT, value[0]);
            $display("MBIST FAIL  no done, simulated %0.3f us", $realtime / 1000.0);
            $fatal(1, "no done");
        end
        $display("%10.3f ns  done after %0d clk cycles (%0.3f us), %0d polls",
                 $realtime, done_cycle - start_cycle, (done_time - start_time) / 1000.0, polls);

        tap_dr(73, '0, status);
        $display("%10.3f ns  MBIST_STATUS %h", $realtime, status);
        if (status[0] !== 1'b1) begin
            $display("%10.3f ns  done bit reads %b in the full status", $realtime, status[0]);
            errors++;
        end

        failing = 0;
        for (int slice = 0; slice < SLICES; slice++) begin
            for (int macro = 0; macro < MACROS; macro++) begin
                if (status[1 + MACROS * slice + macro] !== 1'b0) begin
                    $display("FAILING  slice %0d  macro %0d  %s  (%b)", slice, macro, macro_names[macro],
                             status[1 + MACROS * slice + macro]);
                    failing++;
                end
            end
        end

        $display("FIGURE bist_cycles %0d", done_cycle - start_cycle);
        $display("FIGURE bist_us %0.3f", (done_time - start_time) / 1000.0);
        $display("FIGURE failing_macros %0d", failing);
        $display("FIGURE simulated_us %0.3f", $realtime / 1000.0);
        if (failing == 0 && errors == 0) begin
            $display("MBIST PASS  %0d macros, done after %0d clk cycles, simulated %0.3f us",
                     SLICES * MACROS, done_cycle - start_cycle, $realtime / 1000.0);
            $finish;
        end else begin
            $display("MBIST FAIL  %0d of %0d macros failing, %0d other errors, simulated %0.3f us",
                     failing, SLICES * MACROS, errors, $realtime / 1000.0);
            $fatal(1, "MBIST failed");
        end
    end

    initial begin
        #(WATCHDOG);
        $display("MBIST FAIL  watchdog at %0.3f us", $realtime / 1000.0);
        $fatal(1, "watchdog");
    end

endmodule
