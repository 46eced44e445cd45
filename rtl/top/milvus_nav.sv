// ============================================================================
// milvus_nav.sv
// Milvus-NAV top level with eight slices
// ============================================================================

module milvus_nav (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pclk,
    input  logic         presetn,
    input  logic         tck,
    input  logic         trst_n,
    input  logic         tms,
    input  logic         tdi,
    output logic         tdo,
    output logic         tdo_en,
    input  logic         qc_valid,
    output logic         qc_ready,
    input  logic [127:0] qc_data,
    input  logic         etf_valid,
    output logic         etf_ready,
    input  logic [63:0]  etf_data,
    output logic         flag_valid,
    input  logic         flag_ready,
    output logic [95:0]  flag_data,
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [15:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [23:0]  scan_in,
    output logic [23:0]  scan_out
);

    // reset pipeline
    logic              link_rst_n;
    logic [3:0]        row_rst_n;

    // quote broadcast
    logic              qb_send;
    logic [81:0]       qb_word;
    logic              credits_full;
    logic [3:0]        qb_valid_row;
    logic [3:0][81:0]  qb_data_row;
    logic [7:0]        qb_credit;
    logic [7:0]        qb_credit_q;

    // ETF quotes
    logic              eq_send;
    logic [2:0]        eq_slice;
    logic [53:0]       eq_word;
    logic [7:0]        eq_valid_slice;
    logic [3:0][53:0]  eq_data_row;
    logic [7:0]        eq_ready;
    logic [7:0]        eq_ready_q;

    // FX changes
    logic              fx_write;
    logic [3:0]        fx_index;
    logic [23:0]       fx_wdata;
    logic [23:0]       fx_rdata;
    logic              fx_send;
    logic [3:0]        fx_currency;
    logic [23:0]       fx_rate;
    logic [3:0]        fx_valid_row;
    logic [3:0][3:0]   fx_currency_row;
    logic [3:0][23:0]  fx_rate_row;

    // configuration
    logic              cfg_issue;
    logic              cfg_write;
    logic              cfg_broadcast;
    logic [2:0]        cfg_slice;
    logic [10:0]       cfg_addr;
    logic [63:0]       cfg_wdata;
    logic              cfg_idle;
    logic              cfg_done;
    logic [63:0]       cfg_rdata_out;
    logic [7:0]        cfg_valid_slice;
    logic [3:0]        cfg_write_row;
    logic [3:0][10:0]  cfg_addr_row;
    logic [3:0][63:0]  cfg_wdata_row;
    logic [7:0]        cfg_ack;
    logic [7:0][63:0]  cfg_rdata;

    // flags
    logic [7:0]        fl_valid;
    logic [7:0][95:0]  fl_data;
    logic [7:0]        fl_ready;

    // BIST
    logic              bist_start_tck;
    logic [72:0]       bist_status_tck;
    logic              bist_start;
    logic [3:0]        bist_start_row;
    logic              bist_block;
    logic              bist_done;
    logic [7:0]        slice_done;
    logic [71:0]       slice_fail;

    // reserved port bits
    logic              unused_inputs;

    assign unused_inputs = ^{qc_data[127:82], etf_data[63:57], apb_paddr[1:0], scan_in[23:16]};

    // scan channels 0 to 15 run through the slices in spine order; the top's
    // own chains (16 to 23) are stitched after placement
    logic [8:0][15:0]  slice_scan;

    assign slice_scan[0]   = scan_in[15:0];
    assign scan_out[15:0]  = slice_scan[8];
    assign scan_out[23:16] = '0;

    // ------------------------------------------------------------------------
    // Links
    // ------------------------------------------------------------------------

    top_quote_in u_quote_in (
        .clk          (clk),
        .link_rst_n   (link_rst_n),
        .qc_valid     (qc_valid),
        .qc_ready     (qc_ready),
        .qc_data      (qc_data[81:0]),
        .bist_block   (bist_block),
        .qb_credit_q  (qb_credit_q),
        .qb_send      (qb_send),
        .qb_word      (qb_word),
        .credits_full (credits_full)
    );

    top_etf_in u_etf_in (
        .clk        (clk),
        .link_rst_n (link_rst_n),
        .etf_valid  (etf_valid),
        .etf_ready  (etf_ready),
        .etf_data   (etf_data[56:0]),
        .bist_block (bist_block),
        .eq_ready_q (eq_ready_q),
        .eq_send    (eq_send),
        .eq_slice   (eq_slice),
        .eq_word    (eq_word)
    );

    top_fx u_fx (
        .clk         (clk),
        .link_rst_n  (link_rst_n),
        .scan_en     (scan_en),
        .fx_write    (fx_write),
        .fx_index    (fx_index),
        .fx_wdata    (fx_wdata),
        .fx_rdata    (fx_rdata),
        .fx_send     (fx_send),
        .fx_currency (fx_currency),
        .fx_rate     (fx_rate)
    );

    top_flag_merge u_flag_merge (
        .clk        (clk),
        .link_rst_n (link_rst_n),
        .scan_en    (scan_en),
        .fl_valid   (fl_valid),
        .fl_data    (fl_data),
        .fl_ready   (fl_ready),
        .flag_valid (flag_valid),
        .flag_ready (flag_ready),
        .flag_data  (flag_data)
    );

    // ------------------------------------------------------------------------
    // Spine
    // ------------------------------------------------------------------------

    top_spine u_spine (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .link_rst_n      (link_rst_n),
        .row_rst_n       (row_rst_n),
        .qb_send         (qb_send),
        .qb_word         (qb_word),
        .qb_valid_row    (qb_valid_row),
        .qb_data_row     (qb_data_row),
        .qb_credit       (qb_credit),
        .qb_credit_q     (qb_credit_q),
        .eq_send         (eq_send),
        .eq_slice        (eq_slice),
        .eq_word         (eq_word),
        .eq_valid_slice  (eq_valid_slice),
        .eq_data_row     (eq_data_row),
        .eq_ready        (eq_ready),
        .eq_ready_q      (eq_ready_q),
        .fx_send         (fx_send),
        .fx_currency     (fx_currency),
        .fx_rate         (fx_rate),
        .fx_valid_row    (fx_valid_row),
        .fx_currency_row (fx_currency_row),
        .fx_rate_row     (fx_rate_row),
        .cfg_issue       (cfg_issue),
        .cfg_write       (cfg_write),
        .cfg_broadcast   (cfg_broadcast),
        .cfg_slice       (cfg_slice),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_idle        (cfg_idle),
        .cfg_done        (cfg_done),
        .cfg_rdata_out   (cfg_rdata_out),
        .cfg_valid_slice (cfg_valid_slice),
        .cfg_write_row   (cfg_write_row),
        .cfg_addr_row    (cfg_addr_row),
        .cfg_wdata_row   (cfg_wdata_row),
        .cfg_ack         (cfg_ack),
        .cfg_rdata       (cfg_rdata),
        .bist_start      (bist_start),
        .bist_start_row  (bist_start_row)
    );

    // ------------------------------------------------------------------------
    // APB, TAP and BIST
    // ------------------------------------------------------------------------

    top_apb u_apb (
        .pclk          (pclk),
        .presetn       (presetn),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_paddr     (apb_paddr[15:2]),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .clk           (clk),
        .link_rst_n    (link_rst_n),
        .bist_block    (bist_block),
        .bist_done     (bist_done),
        .fx_write      (fx_write),
        .fx_index      (fx_index),
        .fx_wdata      (fx_wdata),
        .fx_rdata      (fx_rdata),
        .cfg_issue     (cfg_issue),
        .cfg_write     (cfg_write),
        .cfg_broadcast (cfg_broadcast),
        .cfg_slice     (cfg_slice),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_idle      (cfg_idle),
        .cfg_done      (cfg_done),
        .cfg_rdata     (cfg_rdata_out)
    );

    top_tap u_tap (
        .tck         (tck),
        .trst_n      (trst_n),
        .tms         (tms),
        .tdi         (tdi),
        .tdo         (tdo),
        .tdo_en      (tdo_en),
        .bist_status (bist_status_tck),
        .bist_start  (bist_start_tck)
    );

    top_bist u_bist (
        .clk          (clk),
        .link_rst_n   (link_rst_n),
        .tck          (tck),
        .trst_n       (trst_n),
        .test_mode    (test_mode),
        .start_tck    (bist_start_tck),
        .status_tck   (bist_status_tck),
        .slice_done   (slice_done),
        .slice_fail   (slice_fail),
        .credits_full (credits_full),
        .cfg_idle     (cfg_idle),
        .bist_start   (bist_start),
        .bist_block   (bist_block),
        .bist_done    (bist_done)
    );

    // ------------------------------------------------------------------------
    // Slices
    // ------------------------------------------------------------------------

    // Slices 0 to 3 form the left column and 4 to 7 the right one, and row r
    // holds slices r and r + 4.

    nav_slice u_slice0 (
        .clk         (clk),
        .rst_n       (row_rst_n[0]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (slice_scan[0]),
        .scan_out    (slice_scan[1]),
        .slice_id    (3'd0),
        .qb_valid    (qb_valid_row[0]),
        .qb_data     (qb_data_row[0]),
        .qb_credit   (qb_credit[0]),
        .eq_valid    (eq_valid_slice[0]),
        .eq_data     (eq_data_row[0]),
        .eq_ready    (eq_ready[0]),
        .fx_valid    (fx_valid_row[0]),
        .fx_currency (fx_currency_row[0]),
        .fx_rate     (fx_rate_row[0]),
        .cfg_valid   (cfg_valid_slice[0]),
        .cfg_write   (cfg_write_row[0]),
        .cfg_addr    (cfg_addr_row[0]),
        .cfg_wdata   (cfg_wdata_row[0]),
        .cfg_ack     (cfg_ack[0]),
        .cfg_rdata   (cfg_rdata[0]),
        .fl_valid    (fl_valid[0]),
        .fl_data     (fl_data[0]),
        .fl_ready    (fl_ready[0]),
        .bist_start  (bist_start_row[0]),
        .bist_done   (slice_done[0]),
        .bist_fail   (slice_fail[8:0])
    );

    nav_slice u_slice1 (
        .clk         (clk),
        .rst_n       (row_rst_n[1]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (slice_scan[1]),
        .scan_out    (slice_scan[2]),
        .slice_id    (3'd1),
        .qb_valid    (qb_valid_row[1]),
        .qb_data     (qb_data_row[1]),
        .qb_credit   (qb_credit[1]),
        .eq_valid    (eq_valid_slice[1]),
        .eq_data     (eq_data_row[1]),
        .eq_ready    (eq_ready[1]),
        .fx_valid    (fx_valid_row[1]),
        .fx_currency (fx_currency_row[1]),
        .fx_rate     (fx_rate_row[1]),
        .cfg_valid   (cfg_valid_slice[1]),
        .cfg_write   (cfg_write_row[1]),
        .cfg_addr    (cfg_addr_row[1]),
        .cfg_wdata   (cfg_wdata_row[1]),
        .cfg_ack     (cfg_ack[1]),
        .cfg_rdata   (cfg_rdata[1]),
        .fl_valid    (fl_valid[1]),
        .fl_data     (fl_data[1]),
        .fl_ready    (fl_ready[1]),
        .bist_start  (bist_start_row[1]),
        .bist_done   (slice_done[1]),
        .bist_fail   (slice_fail[17:9])
    );

    nav_slice u_slice2 (
        .clk         (clk),
        .rst_n       (row_rst_n[2]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (slice_scan[2]),
        .scan_out    (slice_scan[3]),
        .slice_id    (3'd2),
        .qb_valid    (qb_valid_row[2]),
        .qb_data     (qb_data_row[2]),
        .qb_credit   (qb_credit[2]),
        .eq_valid    (eq_valid_slice[2]),
        .eq_data     (eq_data_row[2]),
        .eq_ready    (eq_ready[2]),
        .fx_valid    (fx_valid_row[2]),
        .fx_currency (fx_currency_row[2]),
        .fx_rate     (fx_rate_row[2]),
        .cfg_valid   (cfg_valid_slice[2]),
        .cfg_write   (cfg_write_row[2]),
        .cfg_addr    (cfg_addr_row[2]),
        .cfg_wdata   (cfg_wdata_row[2]),
        .cfg_ack     (cfg_ack[2]),
        .cfg_rdata   (cfg_rdata[2]),
        .fl_valid    (fl_valid[2]),
        .fl_data     (fl_data[2]),
        .fl_ready    (fl_ready[2]),
        .bist_start  (bist_start_row[2]),
        .bist_done   (slice_done[2]),
        .bist_fail   (slice_fail[26:18])
    );

    nav_slice u_slice3 (
        .clk         (clk),
        .rst_n       (row_rst_n[3]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (slice_scan[3]),
        .scan_out    (slice_scan[4]),
        .slice_id    (3'd3),
        .qb_valid    (qb_valid_row[3]),
        .qb_data     (qb_data_row[3]),
        .qb_credit   (qb_credit[3]),
        .eq_valid    (eq_valid_slice[3]),
        .eq_data     (eq_data_row[3]),
        .eq_ready    (eq_ready[3]),
        .fx_valid    (fx_valid_row[3]),
        .fx_currency (fx_currency_row[3]),
        .fx_rate     (fx_rate_row[3]),
        .cfg_valid   (cfg_valid_slice[3]),
        .cfg_write   (cfg_write_row[3]),
        .cfg_addr    (cfg_addr_row[3]),
        .cfg_wdata   (cfg_wdata_row[3]),
        .cfg_ack     (cfg_ack[3]),
        .cfg_rdata   (cfg_rdata[3]),
        .fl_valid    (fl_valid[3]),
        .fl_data     (fl_data[3]),
        .fl_ready    (fl_ready[3]),
        .bist_start  (bist_start_row[3]),
        .bist_done   (slice_done[3]),
        .bist_fail   (slice_fail[35:27])
    );

    nav_slice u_slice4 (
        .clk         (clk),
        .rst_n       (row_rst_n[0]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (slice_scan[4]),
        .scan_out    (slice_scan[5]),
        .slice_id    (3'd4),
        .qb_valid    (qb_valid_row[0]),
        .qb_data     (qb_data_row[0]),
        .qb_credit   (qb_credit[4]),
        .eq_valid    (eq_valid_slice[4]),
        .eq_data     (eq_data_row[0]),
        .eq_ready    (eq_ready[4]),
        .fx_valid    (fx_valid_row[0]),
        .fx_currency (fx_currency_row[0]),
        .fx_rate     (fx_rate_row[0]),
        .cfg_valid   (cfg_valid_slice[4]),
        .cfg_write   (cfg_write_row[0]),
        .cfg_addr    (cfg_addr_row[0]),
        .cfg_wdata   (cfg_wdata_row[0]),
        .cfg_ack     (cfg_ack[4]),
        .cfg_rdata   (cfg_rdata[4]),
        .fl_valid    (fl_valid[4]),
        .fl_data     (fl_data[4]),
        .fl_ready    (fl_ready[4]),
        .bist_start  (bist_start_row[0]),
        .bist_done   (slice_done[4]),
        .bist_fail   (slice_fail[44:36])
    );

    nav_slice u_slice5 (
        .clk         (clk),
        .rst_n       (row_rst_n[1]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (slice_scan[5]),
        .scan_out    (slice_scan[6]),
        .slice_id    (3'd5),
        .qb_valid    (qb_valid_row[1]),
        .qb_data     (qb_data_row[1]),
        .qb_credit   (qb_credit[5]),
        .eq_valid    (eq_valid_slice[5]),
        .eq_data     (eq_data_row[1]),
        .eq_ready    (eq_ready[5]),
        .fx_valid    (fx_valid_row[1]),
        .fx_currency (fx_currency_row[1]),
        .fx_rate     (fx_rate_row[1]),
        .cfg_valid   (cfg_valid_slice[5]),
        .cfg_write   (cfg_write_row[1]),
        .cfg_addr    (cfg_addr_row[1]),
        .cfg_wdata   (cfg_wdata_row[1]),
        .cfg_ack     (cfg_ack[5]),
        .cfg_rdata   (cfg_rdata[5]),
        .fl_valid    (fl_valid[5]),
        .fl_data     (fl_data[5]),
        .fl_ready    (fl_ready[5]),
        .bist_start  (bist_start_row[1]),
        .bist_done   (slice_done[5]),
        .bist_fail   (slice_fail[53:45])
    );

    nav_slice u_slice6 (
        .clk         (clk),
        .rst_n       (row_rst_n[2]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (slice_scan[6]),
        .scan_out    (slice_scan[7]),
        .slice_id    (3'd6),
        .qb_valid    (qb_valid_row[2]),
        .qb_data     (qb_data_row[2]),
        .qb_credit   (qb_credit[6]),
        .eq_valid    (eq_valid_slice[6]),
        .eq_data     (eq_data_row[2]),
        .eq_ready    (eq_ready[6]),
        .fx_valid    (fx_valid_row[2]),
        .fx_currency (fx_currency_row[2]),
        .fx_rate     (fx_rate_row[2]),
        .cfg_valid   (cfg_valid_slice[6]),
        .cfg_write   (cfg_write_row[2]),
        .cfg_addr    (cfg_addr_row[2]),
        .cfg_wdata   (cfg_wdata_row[2]),
        .cfg_ack     (cfg_ack[6]),
        .cfg_rdata   (cfg_rdata[6]),
        .fl_valid    (fl_valid[6]),
        .fl_data     (fl_data[6]),
        .fl_ready    (fl_ready[6]),
        .bist_start  (bist_start_row[2]),
        .bist_done   (slice_done[6]),
        .bist_fail   (slice_fail[62:54])
    );

    nav_slice u_slice7 (
        .clk         (clk),
        .rst_n       (row_rst_n[3]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (slice_scan[7]),
        .scan_out    (slice_scan[8]),
        .slice_id    (3'd7),
        .qb_valid    (qb_valid_row[3]),
        .qb_data     (qb_data_row[3]),
        .qb_credit   (qb_credit[7]),
        .eq_valid    (eq_valid_slice[7]),
        .eq_data     (eq_data_row[3]),
        .eq_ready    (eq_ready[7]),
        .fx_valid    (fx_valid_row[3]),
        .fx_currency (fx_currency_row[3]),
        .fx_rate     (fx_rate_row[3]),
        .cfg_valid   (cfg_valid_slice[7]),
        .cfg_write   (cfg_write_row[3]),
        .cfg_addr    (cfg_addr_row[3]),
        .cfg_wdata   (cfg_wdata_row[3]),
        .cfg_ack     (cfg_ack[7]),
        .cfg_rdata   (cfg_rdata[7]),
        .fl_valid    (fl_valid[7]),
        .fl_data     (fl_data[7]),
        .fl_ready    (fl_ready[7]),
        .bist_start  (bist_start_row[3]),
        .bist_done   (slice_done[7]),
        .bist_fail   (slice_fail[71:63])
    );

endmodule
