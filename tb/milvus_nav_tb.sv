// ============================================================================
// milvus_nav_tb.sv
// Self-checking top-level testbench for milvus_nav
// ============================================================================

// ============================================================================
// Top
// ============================================================================

module milvus_nav_tb;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic         clk         = 1'b0;
  logic         rst_n       = 1'b1;
  logic         pclk        = 1'b0;
  logic         presetn     = 1'b1;
  logic         tck         = 1'b0;
  logic         trst_n      = 1'b1;
  logic         tms         = 1'b1;
  logic         tdi         = 1'b0;
  wire          tdo;
  wire          tdo_en;
  logic         qc_valid    = 1'b0;
  wire          qc_ready;
  logic [127:0] qc_data     = '0;
  logic         etf_valid   = 1'b0;
  wire          etf_ready;
  logic [63:0]  etf_data    = '0;
  wire          flag_valid;
  logic         flag_ready  = 1'b0;
  wire  [95:0]  flag_data;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [15:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         test_mode   = 1'b0;
  logic         scan_en     = 1'b0;
  logic [23:0]  scan_in     = '0;
  wire  [23:0]  scan_out;
  bit           tck_run     = 1'b1;

  real          clk_period  = 1.024;

  // ============================================================================
  // Stimulus, scoreboard and tests
  // ============================================================================

  class milvus_nav_tb_bench;

    // ========================================================================
    // Pins set by the tests, applied by the top
    // ========================================================================

    // Resets start released and fall at power-on, so that the
    // asynchronous reset flops see an edge.
    logic        want_rst_n       = 1'b1;
    logic        want_presetn     = 1'b1;
    logic        want_trst_n      = 1'b1;
    logic        want_tms         = 1'b1;
    logic        want_test_mode   = 1'b0;
    logic        want_tdi         = 1'b0;
    logic        want_apb_psel    = 1'b0;
    logic        want_apb_penable = 1'b0;
    logic        want_apb_pwrite  = 1'b0;
    logic [15:0] want_apb_paddr   = '0;
    logic [31:0] want_apb_pwdata  = '0;

    // ==========================================================================
    // Constants
    // ==========================================================================

    localparam logic [31:0] ID_VALUE      = 32'h4D4E_0100;
    localparam logic [31:0] IDCODE_VALUE  = 32'h1A4E_0A01;
    localparam logic [23:0] FX_ONE        = 24'h10_0000;
    localparam longint      T_END         = 64'h3FFF_FFFF_FFFF_FFFF;

    localparam logic [15:0] A_ID          = 16'h0000;
    localparam logic [15:0] A_SLICE_SEL   = 16'h0004;
    localparam logic [15:0] A_WDATA_HI    = 16'h0008;
    localparam logic [15:0] A_RDATA_HI    = 16'h000C;
    localparam logic [15:0] A_CORE_STATUS = 16'h0010;
    localparam logic [15:0] A_FX_RATE     = 16'h0040;
    localparam logic [15:0] A_SLICE       = 16'h4000;

    localparam int C_SUM_BID      = 'h300;
    localparam int C_SUM_ASK      = 'h340;
    localparam int C_QUOTE        = 'h380;
    localparam int C_PARAM        = 'h3C0;
    localparam int C_RETIRE_COUNT = 'h400;
    localparam int C_RETIRED_SEQ  = 'h401;
    localparam int C_FLAG_COUNT   = 'h402;
    localparam int C_SUM_CLEAR    = 'h403;
    localparam int C_STATUS       = 'h404;

    localparam int BROADCAST      = -1;

    // fund kinds
    localparam int K_SILENT = 0;
    localparam int K_CREATE = 1;
    localparam int K_REDEEM = 2;
    localparam int K_BOTH   = 3;
    localparam int K_RANDOM = 4;

    // TAP states
    localparam int S_TLR    = 0;
    localparam int S_RTI    = 1;
    localparam int S_SELDR  = 2;
    localparam int S_CAPDR  = 3;
    localparam int S_SHDR   = 4;
    localparam int S_EX1DR  = 5;
    localparam int S_PAUDR  = 6;
    localparam int S_EX2DR  = 7;
    localparam int S_UPDDR  = 8;
    localparam int S_SELIR  = 9;
    localparam int S_CAPIR  = 10;
    localparam int S_SHIR   = 11;
    localparam int S_EX1IR  = 12;
    localparam int S_PAUIR  = 13;
    localparam int S_EX2IR  = 14;
    localparam int S_UPDIR  = 15;

    localparam logic [3:0] IR_IDCODE       = 4'b0001;
    localparam logic [3:0] IR_MBIST_START  = 4'b1000;
    localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
    localparam logic [3:0] IR_BYPASS       = 4'b1111;

    // ==========================================================================
    // Run control
    // ==========================================================================

    string       test_name   = "workload";
    int unsigned seed        = 1;
    real         clk_period  = 1.024;
    real         watchdog_us = 60.0;
    int          errors      = 0;
    int          unchecked   = 0;
    longint      cyc         = 0;

    function void fail(string msg);
      if (errors >= 25)
        return;
      errors++;
      $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cyc, msg);
      if (errors >= 25) begin
        $display("BENCH FAIL (%0d errors, stopped)", errors);
        $finish;
      end
    endfunction

    function void note(string msg);
      $display("NOTE  at %0.3f ns: %s", $realtime, msg);
    endfunction

    function int urand(int n);
      return (n <= 1) ? 0 : int'($urandom % n);
    endfunction

    function logic [19:0] rand_delta(int bits);
      logic [19:0] v;
      v = 20'($urandom) & ((20'd1 << bits) - 20'd1);
      if ($urandom % 2 == 1)
        v = -v;
      return v;
    endfunction

    // ==========================================================================
    // Scoreboard state
    // ==========================================================================

    typedef struct packed {
      logic [31:0] seq;
      logic        known;
      logic [45:0] bid;
      logic [45:0] ask;
    } sum_rec_t;

    typedef struct packed {
      logic [63:0] value;
      longint      t_from;
      longint      t_to;
    } val_rec_t;

    typedef struct packed {
      logic        flag;
      logic        create;
      logic        redeem;
      logic [50:0] margin;
    } eval_t;

    // tables, slice * 256 + word and slice * 512 + pair
    logic [63:0] index_word   [2048];
    bit          index_known  [2048];
    logic [63:0] member_word  [4096];
    bit          member_known [4096];

    // per global fund
    sum_rec_t    sum_hist     [512][$];
    // Parameter words at 0..511, ETF quotes at 512..1023, FX rates at
    // 1024..1039. Verilator loses queue pushes into an array of queues whose
    // size is not a power of two, so the array has 2048 entries.
    val_rec_t    hist         [2048][$];
    logic [63:0] param_cur    [512];
    bit          param_known  [512];
    logic [63:0] quote_cur    [512];
    bit          quote_known  [512];
    logic [3:0]  cur_tab      [512];
    bit          cur_known    [512];
    int          fund_kind    [512];
    longint      last_upd_cyc [512];
    longint      last_etf_cyc [512];
    longint      last_ev_cyc  [512];

    // FX, the same in every slice
    logic [23:0] fx_cur       [16];

    // events and flags since the last checkpoint
    int          ev_count     [512][4];
    bit          uncounted    [512];
    int          fl_count     [512];
    logic [95:0] fl_last      [512];
    longint      fl_last_cyc  [512];
    logic [31:0] fl_last_seq  [512];
    bit          fl_seq_valid [512];

    // flags of each slice in arrival order
    bit          order_on     = 1'b0;
    logic [95:0] order_log    [8][$];

    // flags of others since each slice's and row's last flag
    bit          fair_on          = 1'b0;
    bit          fair_seen        [8];
    bit          fair_row_seen    [4];
    int          fair_slice       [8];
    int          fair_row         [4];
    int          fair_worst_slice = 0;
    int          fair_worst_row   = 0;

    // waits from an event to the fund's flag
    bit          wait_armed   [512];
    longint      wait_from    [512];
    longint      wait_seen    [512];

    // quote log
    longint      quote_cyc    [$];
    int unsigned seq_base     = 0;
    int unsigned next_seq     = 0;
    int unsigned last_seq     = 0;
    int unsigned epoch_seq    = 0;
    longint      epoch_cyc    = 0;
    longint      cp_cyc       = 0;

    // counters of each slice since its last clear
    int unsigned retire_model [8];
    int unsigned flags_model  [8];
    bit          bist_done_model = 1'b0;
    logic [71:0] bist_fail_model = '0;

    // link counters
    longint      qc_accepted  = 0;
    longint      etf_accepted = 0;
    longint      fl_accepted  = 0;

    function logic [31:0] retired_now();
      return (last_seq >= epoch_seq) ? last_seq : 32'd0;
    endfunction

    function int unsigned seq_cycle_index(logic [31:0] seq);
      return seq - seq_base;
    endfunction

    function void model_init();
      for (int i = 0; i < 2048; i++) begin
        index_word[i]  = '0;
        index_known[i] = 1'b0;
      end
      for (int i = 0; i < 4096; i++) begin
        member_word[i]  = '0;
        member_known[i] = 1'b0;
      end
      for (int g = 0; g < 512; g++) begin
        sum_rec_t r;
        r.seq = '0;
        r.known = 1'b0;
        r.bid = '0;
        r.ask = '0;
        sum_hist[g].delete();
        sum_hist[g].push_back(r);
        hist[g].delete();
        hist[512 + g].delete();
        param_cur[g]    = '0;
        param_known[g]  = 1'b0;
        quote_cur[g]    = '0;
        quote_known[g]  = 1'b0;
        cur_tab[g]      = '0;
        cur_known[g]    = 1'b0;
        fund_kind[g]    = K_SILENT;
        last_upd_cyc[g] = -1000000;
        last_ev_cyc[g]  = -1000000;
        last_etf_cyc[g] = -1000000;
        for (int k = 0; k < 4; k++)
          ev_count[g][k] = 0;
        uncounted[g]    = 1'b0;
        fl_count[g]     = 0;
        fl_last[g]      = '0;
        fl_last_cyc[g]  = 0;
        fl_last_seq[g]  = '0;
        fl_seq_valid[g] = 1'b0;
        wait_armed[g]   = 1'b0;
        wait_from[g]    = -1;
        wait_seen[g]    = -1;
      end
      for (int c = 0; c < 16; c++) begin
        val_rec_t v;
        v.value  = 64'(FX_ONE);
        v.t_from = 0;
        v.t_to   = T_END;
        hist[1024 + (c)].delete();
        hist[1024 + (c)].push_back(v);
        fx_cur[c] = FX_ONE;
      end
      for (int s = 0; s < 8; s++) begin
        retire_model[s] = 0;
        flags_model[s]  = 0;
      end
      quote_cyc.delete();
      seq_base  = {12'($urandom), 20'h00100};
      next_seq  = seq_base;
      last_seq  = seq_base - 1;
      epoch_seq = seq_base;
      epoch_cyc = 0;
      cp_cyc    = 0;
    endfunction

    // ==========================================================================
    // Arithmetic
    // ==========================================================================

    function logic [45:0] product(logic [25:0] shares, logic [19:0] delta);
      logic signed [46:0] a;
      logic signed [46:0] b;
      logic signed [46:0] p;
      a = {21'd0, shares};
      b = {{27{delta[19]}}, delta};
      p = a * b;
      return p[45:0];
    endfunction

    function eval_t evaluate(logic [45:0] bid_sum, logic [45:0] ask_sum, logic [23:0] rate,
                                       logic [63:0] param, logic [47:0] quote);
      logic signed [127:0] b;
      logic signed [127:0] a;
      logic signed [127:0] r;
      logic signed [127:0] bid_value;
      logic signed [127:0] ask_value;
      logic signed [127:0] cash;
      logic signed [127:0] units;
      logic signed [127:0] etf_bid;
      logic signed [127:0] etf_ask;
      logic signed [127:0] create_margin;
      logic signed [127:0] redeem_margin;
      logic signed [127:0] limit;
      eval_t e;
      b         = {{82{bid_sum[45]}}, bid_sum};
      a         = {{82{ask_sum[45]}}, ask_sum};
      r         = {104'd0, rate};
      bid_value = (b * r) >>> 20;
      ask_value = (a * r) >>> 20;
      cash      = {{96{param[31]}}, param[31:0]};
      units     = {108'd0, param[51:32]};
      etf_bid   = {104'd0, quote[23:0]};
      etf_ask   = {104'd0, quote[47:24]};
      etf_bid   = etf_bid * units;
      etf_ask   = etf_ask * units;
      limit     = {104'd0, param[63:56], 16'd0};
      create_margin = etf_bid - (ask_value + cash);
      redeem_margin = (bid_value + cash) - etf_ask;
      e.create  = create_margin > limit;
      e.redeem  = redeem_margin > limit;
      e.flag    = e.create | e.redeem;
      e.margin  = e.create ? create_margin[50:0] : redeem_margin[50:0];
      return e;
    endfunction

    function eval_t evaluate_now(int g);
      sum_rec_t r;
      r = sum_hist[g][$];
      return evaluate(r.bid, r.ask, fx_cur[param_cur[g][55:52]], param_cur[g], quote_cur[g][47:0]);
    endfunction

    function string flag_text(logic [95:0] f);
      return $sformatf("fund %0d.%0d create %0d redeem %0d cause %0d margin %0d seq 0x%08h",
                       f[8:6], f[5:0], f[9], f[10], f[12:11], f[63:13], f[95:64]);
    endfunction

    // ==========================================================================
    // Value histories
    // ==========================================================================

    // A new value is a candidate from the start of its write. The old one stays
    // a candidate for a few cycles after the write ends, to cover the spine.
    function void value_set(int h, logic [63:0] value, longint t_from);
      val_rec_t v;
      v.value  = value;
      v.t_from = t_from;
      v.t_to   = T_END;
      hist[h].push_back(v);
    endfunction

    function void value_settle(int h, longint t_to);
      val_rec_t v;
      int       n;
      n = hist[h].size();
      if (n >= 2) begin
        v = hist[h][n - 2];
        if (v.t_to == T_END) begin
          v.t_to = t_to;
          hist[h][n - 2] = v;
        end
      end
    endfunction

    function void value_drop_last(int h);
      if (hist[h].size() >= 2)
        void'(hist[h].pop_back());
    endfunction

    function void value_prune(int h, longint older);
      while (hist[h].size() > 1 && hist[h][0].t_to < older)
        void'(hist[h].pop_front());
    endfunction

    function void count_event(int g, int kind);
      ev_count[g][kind]++;
      last_ev_cyc[g] = cyc;
    endfunction

    function int events_of(int g);
      return ev_count[g][1] + ev_count[g][2] + ev_count[g][3];
    endfunction

    // ==========================================================================
    // Model of accepted words
    // ==========================================================================

    function logic [15:0] descriptor_of(int s, int instr);
      logic [63:0] w;
      w = index_word[s * 256 + (instr >> 2)];
      return w[16 * (instr % 4) +: 16];
    endfunction

    function int run_length(logic [15:0] d);
      if (d[15:10] != 0)
        return int'(d[15:10]);
      return (d[9:0] == 10'd1023) ? 0 : 64;
    endfunction

    function logic [31:0] entry_of(int s, int e);
      logic [63:0] w;
      w = member_word[s * 512 + (e >> 1)];
      return (e % 2 == 1) ? w[63:32] : w[31:0];
    endfunction

    function void model_quote(logic [127:0] w);
      logic [31:0] seq;
      int          instr;
      logic [19:0] db;
      logic [19:0] da;
      seq   = w[31:0];
      instr = int'(w[41:32]);
      db    = w[61:42];
      da    = w[81:62];
      if (seq != last_seq + 1)
        fail($sformatf("bench: quote sequence 0x%08h after 0x%08h", seq, last_seq));
      last_seq = seq;
      quote_cyc.push_back(cyc);
      for (int s = 0; s < 8; s++) begin
        logic [15:0] d;
        logic [63:0] seen;
        int          n;
        seen = '0;
        if (!index_known[s * 256 + (instr >> 2)])
          fail($sformatf("bench: instrument %0d has no index word in slice %0d", instr, s));
        d = descriptor_of(s, instr);
        n = run_length(d);
        for (int j = 0; j < n; j++) begin
          int          e;
          int          g;
          logic [31:0] entry;
          sum_rec_t    prev;
          sum_rec_t    after;
          e = (int'(d[9:0]) + j) % 1024;
          if (!member_known[s * 512 + (e >> 1)])
            fail($sformatf("bench: entry %0d of slice %0d is not loaded", e, s));
          entry = entry_of(s, e);
          if (seen[entry[5:0]])
            fail($sformatf("bench: fund %0d twice in the run of instrument %0d", entry[5:0], instr));
          seen[entry[5:0]] = 1'b1;
          g          = s * 64 + int'(entry[5:0]);
          prev       = sum_hist[g][$];
          after.seq   = seq;
          after.known = prev.known;
          after.bid   = prev.bid + product(entry[31:6], db);
          after.ask   = prev.ask + product(entry[31:6], da);
          sum_hist[g].push_back(after);
          count_event(g, 1);
          last_upd_cyc[g] = cyc;
          retire_model[s]++;
        end
      end
    endfunction

    function void model_etf(logic [63:0] w);
      int g;
      g = int'(w[56:48]);
      value_set(512 + g, {16'd0, w[47:0]}, cyc);
      value_settle(512 + g, cyc + 16);
      quote_cur[g]   = {16'd0, w[47:0]};
      quote_known[g] = 1'b1;
      count_event(g, 2);
      last_etf_cyc[g] = cyc;
      if (wait_armed[g] && wait_from[g] < 0)
        wait_from[g] = cyc;
    endfunction

    // ==========================================================================
    // Flag check
    // ==========================================================================

    function void check_flag(logic [95:0] f);
      int          g;
      int          s;
      logic [31:0] seq;
      logic [1:0]  cause;
      logic [31:0] key;
      longint      t_low;
      sum_rec_t    base;
      sum_rec_t    alt;
      bit          have_alt;
      bit          found;
      bit          unknown;
      int          i;
      g     = int'(f[8:0]);
      s     = int'(f[8:6]);
      seq   = f[95:64];
      cause = f[12:11];
      fl_accepted++;
      flags_model[s]++;

      if (cause == 2'd0)
        fail($sformatf("flag with cause 0: %s", flag_text(f)));
      if (!(f[9] | f[10]))
        fail($sformatf("flag with neither create nor redeem: %s", flag_text(f)));

      // sequence
      if (fl_seq_valid[g] && seq < fl_last_seq[g])
        fail($sformatf("sequence of fund %0d.%0d went back from 0x%08h: %s", s, g % 64, fl_last_seq[g], flag_text(f)));
      if (seq == 0) begin
        key   = epoch_seq - 1;
        t_low = epoch_cyc;
      end else if (seq >= epoch_seq && seq <= last_seq) begin
        key   = seq;
        t_low = quote_cyc[seq_cycle_index(seq)];
      end else begin
        fail($sformatf("sequence outside the quotes of this reset (0x%08h..0x%08h): %s", epoch_seq, last_seq, flag_text(f)));
        key   = last_seq;
        t_low = epoch_cyc;
      end
      if (t_low < cp_cyc)
        t_low = cp_cyc;

      // cause against the events since the last checkpoint
      if (!uncounted[g] && cause != 0 && ev_count[g][cause] == 0)
        fail($sformatf("cause %0d without such an event for the fund: %s", cause, flag_text(f)));

      // sums at the flag's sequence, and with the next quote's update
      while (sum_hist[g].size() > 1 && sum_hist[g][1].seq <= key)
        void'(sum_hist[g].pop_front());
      base     = sum_hist[g][0];
      have_alt = sum_hist[g].size() > 1 && sum_hist[g][1].seq == key + 1;
      alt      = have_alt ? sum_hist[g][1] : base;
      if (base.seq > key && key != epoch_seq - 1)
        fail($sformatf("no sum state for sequence 0x%08h: %s", key, flag_text(f)));

      found   = 1'b0;
      unknown = !base.known || (have_alt && !alt.known);
      for (int side = 0; side < 2 && !found; side++) begin
        sum_rec_t r;
        if (side == 1 && !have_alt)
          continue;
        r = (side == 0) ? base : alt;
        if (!r.known)
          continue;
        for (int p = 0; p < hist[g].size(); p++) begin
          val_rec_t pv;
          pv = hist[g][p];
          if (pv.t_from > cyc || pv.t_to < t_low)
            continue;
          for (int q = 0; q < hist[512 + g].size(); q++) begin
            val_rec_t qv;
            qv = hist[512 + g][q];
            if (qv.t_from > cyc || qv.t_to < t_low)
              continue;
            for (int x = 0; x < hist[1024 + int'(pv.value[55:52])].size(); x++) begin
              val_rec_t xv;
              eval_t    e;
              xv = hist[1024 + int'(pv.value[55:52])][x];
              if (xv.t_from > cyc || xv.t_to < t_low)
                continue;
              e = evaluate(r.bid, r.ask, xv.value[23:0], pv.value, qv.value[47:0]);
              if (e.flag && e.create == f[9] && e.redeem == f[10] && e.margin == f[63:13])
                found = 1'b1;
            end
          end
        end
      end
      if (!param_known[g] || !quote_known[g] || hist[g].size() == 0 || hist[512 + g].size() == 0)
        unknown = 1'b1;

      if (!found) begin
        if (unknown) begin
          unchecked++;
        end else begin
          eval_t e;
          e = evaluate(base.bid, base.ask, fx_cur[param_cur[g][55:52]], param_cur[g], quote_cur[g][47:0]);
          fail($sformatf("flag matches no state at its sequence: %s; model at that sequence: flag %0d create %0d redeem %0d margin %0d (bid %0d ask %0d%s)",
                         flag_text(f), e.flag, e.create, e.redeem, e.margin,
                         $signed(base.bid), $signed(base.ask), have_alt ? ", next update also tried" : ""));
          for (int p = 0; p < hist[g].size(); p++)
            note($sformatf("  parameter word 0x%016h for cycles %0d..%0d (window %0d..%0d)", hist[g][p].value, hist[g][p].t_from, hist[g][p].t_to, t_low, cyc));
        end
      end

      if (fair_on)
        fair_check(s);

      if (wait_armed[g] && wait_from[g] >= 0) begin
        wait_seen[g]  = cyc - wait_from[g];
        wait_armed[g] = 1'b0;
      end

      fl_count[g]++;
      fl_last[g]      = f;
      fl_last_cyc[g]  = cyc;
      fl_last_seq[g]  = seq;
      fl_seq_valid[g] = 1'b1;
      if (order_on)
        order_log[s].push_back(f);
    endfunction

    // ==========================================================================
    // Merge fairness
    // ==========================================================================

    // The four rows are served round robin and each row alternates between
    // its two slices. While every slice keeps flags waiting, at most 3 flags
    // of other rows pass between two flags of one row, and at most 7 flags of
    // other slices between two flags of one slice.
    localparam int FAIR_ROW_BOUND   = 3;
    localparam int FAIR_SLICE_BOUND = 7;

    function void fair_start();
      for (int k = 0; k < 8; k++) begin
        fair_seen[k]  = 1'b0;
        fair_slice[k] = 0;
      end
      for (int r = 0; r < 4; r++) begin
        fair_row_seen[r] = 1'b0;
        fair_row[r]      = 0;
      end
      fair_worst_slice = 0;
      fair_worst_row   = 0;
      fair_on          = 1'b1;
    endfunction

    function void fair_check(int s);
      int r;
      r = s % 4;
      if (fair_seen[s]) begin
        if (fair_slice[s] > fair_worst_slice)
          fair_worst_slice = fair_slice[s];
        if (fair_slice[s] > FAIR_SLICE_BOUND)
          fail($sformatf("slice %0d waited behind %0d flags of other slices (bound %0d)", s, fair_slice[s], FAIR_SLICE_BOUND));
      end
      if (fair_row_seen[r]) begin
        if (fair_row[r] > fair_worst_row)
          fair_worst_row = fair_row[r];
        if (fair_row[r] > FAIR_ROW_BOUND)
          fail($sformatf("row %0d waited behind %0d flags of other rows (bound %0d)", r, fair_row[r], FAIR_ROW_BOUND));
      end
      fair_seen[s]     = 1'b1;
      fair_row_seen[r] = 1'b1;
      for (int k = 0; k < 8; k++)
        fair_slice[k] = (k == s) ? 0 : fair_slice[k] + 1;
      for (int k = 0; k < 4; k++)
        fair_row[k] = (k == r) ? 0 : fair_row[k] + 1;
    endfunction

    // ==========================================================================
    // Checkpoint
    // ==========================================================================

    // Called with nothing in flight. Every fund with an event since the last
    // checkpoint was evaluated after its last one, so its last flag shows the
    // final state when that state is in arbitrage.
    function void checkpoint_check(string tag, bit must_flag);
      for (int g = 0; g < 512; g++) begin
        int    events;
        eval_t e;
        events = events_of(g);
        if (!uncounted[g]) begin
          if (fl_count[g] > events)
            fail($sformatf("%s: fund %0d.%0d sent %0d flags after %0d events", tag, g / 64, g % 64, fl_count[g], events));
          // A parameter write is no event, so the last evaluation may have
          // used any parameter word in force since the last event.
          if (must_flag && events > 0 && sum_hist[g][$].known && param_known[g] && quote_known[g]) begin
            int  flagging;
            int  quiet;
            bit  matched;
            flagging = 0;
            quiet    = 0;
            matched  = 1'b0;
            for (int p = 0; p < hist[g].size(); p++) begin
              val_rec_t pv;
              sum_rec_t r;
              pv = hist[g][p];
              if (pv.t_to < last_ev_cyc[g])
                continue;
              r = sum_hist[g][$];
              e = evaluate(r.bid, r.ask, fx_cur[pv.value[55:52]], pv.value, quote_cur[g][47:0]);
              if (e.flag)
                flagging++;
              else
                quiet++;
              if (e.flag && fl_last[g][10:9] == {e.redeem, e.create} && fl_last[g][63:13] == e.margin)
                matched = 1'b1;
            end
            e = evaluate_now(g);
            if (quiet == 0) begin
              if (fl_count[g] == 0)
                fail($sformatf("%s: fund %0d.%0d had %0d events and sent no flag; expected create %0d redeem %0d margin %0d",
                               tag, g / 64, g % 64, events, e.create, e.redeem, e.margin));
              else if (!matched)
                fail($sformatf("%s: last flag is not the final state: %s; expected create %0d redeem %0d margin %0d",
                               tag, flag_text(fl_last[g]), e.create, e.redeem, e.margin));
            end else if (flagging == 0 && fl_count[g] > events - 1) begin
              fail($sformatf("%s: fund %0d.%0d is not in arbitrage now but sent %0d flags after %0d events",
                             tag, g / 64, g % 64, fl_count[g], events));
            end
          end
        end
        for (int k = 0; k < 4; k++)
          ev_count[g][k] = 0;
        uncounted[g] = 1'b0;
        fl_count[g]  = 0;
        while (sum_hist[g].size() > 1)
          void'(sum_hist[g].pop_front());
        value_prune(g, cyc);
        value_prune(512 + g, cyc);
      end
      for (int c = 0; c < 16; c++)
        value_prune(1024 + c, cyc);
      cp_cyc = cyc;
    endfunction

    // ==========================================================================
    // Link drivers and monitor
    // ==========================================================================

    logic [127:0] qc_queue  [$];
    logic [63:0]  etf_queue [$];

    bit           link_on      = 1'b0;
    bit           qs_on        = 1'b0;
    int           qs_pct       = 100;
    int           qs_bits      = 10;
    int           qs_list      [$];
    bit           es_on        = 1'b0;
    int           es_pct       = 2;
    int           es_list      [$];
    int           fr_mode      = 0;
    int           fr_pct       = 100;
    int           quiet_cycles = 0;

    // reset observation
    bit           core_in_reset = 1'b0;
    longint       rst_fall_cyc  = 0;
    longint       rst_rise_cyc  = -1000;

    // quote link statistics
    longint       qc_low_run     = 0;
    longint       qc_low_longest = 0;

    // latency and wait measurements
    longint       lat_acc_cyc   = 0;
    bit           lat_armed     = 1'b0;
    int           lat_measured  = -1;

    // previous cycle of the flag link
    bit           fl_prev_valid = 1'b0;
    bit           fl_prev_ready = 1'b0;
    logic [95:0]  fl_prev_data  = '0;

    // values for the link inputs after this edge
    bit           drv_qc_valid  = 1'b0;
    logic [127:0] drv_qc_data   = '0;
    bit           drv_etf_valid = 1'b0;
    logic [63:0]  drv_etf_data  = '0;
    bit           drv_flag_ready = 1'b0;

    function logic [127:0] quote_word(logic [31:0] seq, int instr, logic [19:0] bid_delta, logic [19:0] ask_delta);
      logic [127:0] w;
      w          = {$urandom, $urandom, $urandom, $urandom};
      w[31:0]    = seq;
      w[41:32]   = 10'(instr);
      w[61:42]   = bid_delta;
      w[81:62]   = ask_delta;
      return w;
    endfunction

    function logic [31:0] push_quote(int instr, logic [19:0] bid_delta, logic [19:0] ask_delta);
      logic [31:0] seq;
      seq = next_seq;
      next_seq++;
      qc_queue.push_back(quote_word(seq, instr, bid_delta, ask_delta));
      return seq;
    endfunction

    // ETF quote for a fund of the given kind
    function logic [47:0] quote_for_kind(int kind);
      logic [23:0] bid;
      logic [23:0] ask;
      case (kind)
        K_CREATE: begin
          bid = 24'h40_0000 + 24'($urandom % 24'h40_0000);
          ask = bid + 24'($urandom % 1024);
        end
        K_REDEEM: begin
          bid = 24'($urandom % 16);
          ask = 24'($urandom % 16);
        end
        K_BOTH: begin
          bid = 24'h40_0000 + 24'($urandom % 24'h40_0000);
          ask = 24'($urandom % 16);
        end
        K_RANDOM: begin
          bid = 24'($urandom);
          ask = 24'($urandom);
        end
        default: begin
          bid = 24'($urandom % 16);
          ask = 24'h80_0000 + 24'($urandom % 24'h7F_0000);
        end
      endcase
      return {ask, bid};
    endfunction

    function void push_etf(int g, logic [47:0] quote);
      logic [63:0] w;
      w        = {$urandom, $urandom};
      w[47:0]  = quote;
      w[56:48] = 9'(g);
      etf_queue.push_back(w);
    endfunction

    function void flush_links();
      qc_queue.delete();
      etf_queue.delete();
      next_seq = last_seq + 1;
    endfunction

    // called at every rising edge of clk, before the design's registers update
    function void clock_edge();
      bit qc_fire;
      bit etf_fire;
      bit fl_fire;
      cyc = cyc + 1;
      qc_fire  = qc_valid && qc_ready;
      etf_fire = etf_valid && etf_ready;
      fl_fire  = flag_valid && flag_ready;

      if (link_on) begin
        if (lat_armed && flag_valid && lat_measured < 0)
          lat_measured = int'(cyc - lat_acc_cyc - 1);
        if (fl_fire)
          check_flag(flag_data);
        if (qc_fire) begin
          model_quote(qc_data);
          qc_accepted++;
        end
        if (etf_fire) begin
          model_etf(etf_data);
          etf_accepted++;
        end

        // no port moves a word while its logic is in reset
        if (core_in_reset && cyc - rst_fall_cyc > 40) begin
          if (qc_ready || etf_ready || flag_valid)
            fail($sformatf("in reset: qc_ready %0d etf_ready %0d flag_valid %0d", qc_ready, etf_ready, flag_valid));
        end

        // an offered flag stays until it is taken
        if (!core_in_reset && cyc - rst_fall_cyc > 40 && fl_prev_valid && !fl_prev_ready) begin
          if (!flag_valid)
            fail("flag_valid fell before the flag was taken");
          else if (flag_data != fl_prev_data)
            fail($sformatf("flag changed while waiting: %s became %s", flag_text(fl_prev_data), flag_text(flag_data)));
        end

        if (qc_valid && !qc_ready) begin
          qc_low_run++;
          if (qc_low_run > qc_low_longest)
            qc_low_longest = qc_low_run;
        end else begin
          qc_low_run = 0;
        end
      end
      fl_prev_valid = flag_valid;
      fl_prev_ready = flag_ready;
      fl_prev_data  = flag_data;

      if (qc_fire)
        void'(qc_queue.pop_front());
      if (etf_fire)
        void'(etf_queue.pop_front());

      // streams
      if (qs_on && qc_queue.size() == 0 && qs_list.size() > 0 && urand(100) < qs_pct)
        void'(push_quote(qs_list[urand(qs_list.size())], rand_delta(qs_bits), rand_delta(qs_bits)));
      if (es_on && etf_queue.size() == 0 && es_list.size() > 0 && urand(1000) < es_pct * 10) begin
        int g;
        g = es_list[urand(es_list.size())];
        push_etf(g, quote_for_kind(fund_kind[g]));
      end

      drv_qc_valid  = (qc_queue.size() != 0);
      drv_qc_data   = (qc_queue.size() != 0) ? qc_queue[0] : drv_qc_data;
      drv_etf_valid = (etf_queue.size() != 0);
      drv_etf_data  = (etf_queue.size() != 0) ? etf_queue[0] : drv_etf_data;
      case (fr_mode)
        0:       drv_flag_ready = link_on;
        1:       drv_flag_ready = 1'b0;
        default: drv_flag_ready = link_on && (urand(100) < fr_pct);
      endcase

      if (!flag_valid && !qc_valid && !etf_valid && qc_queue.size() == 0 && etf_queue.size() == 0)
        quiet_cycles++;
      else
        quiet_cycles = 0;
    endfunction

    task wait_cycles(int n);
      repeat (n) @(posedge clk);
    endtask

    task wait_quiet(int n);
      longint start;
      start = cyc;
      quiet_cycles = 0;
      while (quiet_cycles < n) begin
        @(posedge clk);
        if (cyc - start > 40000) begin
          fail("links did not go quiet");
          return;
        end
      end
    endtask

    task wait_quote_taken(logic [31:0] seq);
      longint start;
      start = cyc;
      while (last_seq < seq) begin
        @(posedge clk);
        if (cyc - start > 20000) begin
          fail($sformatf("quote 0x%08h was never taken", seq));
          return;
        end
      end
    endtask

    task wait_etf_drained();
      longint start;
      start = cyc;
      while (etf_queue.size() != 0) begin
        @(posedge clk);
        if (cyc - start > 20000) begin
          fail("ETF quotes were never taken");
          return;
        end
      end
    endtask

    task checkpoint(string tag);
      wait_quiet(128);
      checkpoint_check(tag, 1'b1);
    endtask

    // ==========================================================================
    // APB master
    // ==========================================================================

    longint      apb_start_cyc  = 0;
    longint      apb_end_cyc    = 0;
    longint      slice_read_cyc = 0;
    int          sel_cache      = -100;
    logic [31:0] wdata_hi_cache = '0;
    bit          wdata_hi_valid = 1'b0;

    // Signals change 1 ns after a rising edge of pclk. A transfer that is
    // asked for in the same instant as the last one ended goes from that
    // access phase straight to its setup phase, with no idle cycle.
    real apb_free_at = -1.0;

    task apb_idle();
      #1.0;
      want_apb_psel    = 1'b0;
      want_apb_penable = 1'b0;
    endtask

    task apb_xfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err, output bit aborted);
      int n;
      bit back_to_back;
      rdata   = '0;
      err     = 1'b0;
      aborted = 1'b0;
      back_to_back = ($realtime == apb_free_at);
      apb_free_at  = -1.0;
      if (!back_to_back)
        @(posedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
        return;
      end
      apb_start_cyc = cyc;
      if (!back_to_back)
        #1.0;
      want_apb_psel    = 1'b1;
      want_apb_penable = 1'b0;
      want_apb_pwrite  = write;
      want_apb_paddr   = addr;
      want_apb_pwdata  = write ? wdata : 32'($urandom);
      @(posedge pclk);
      if (!presetn) begin
        apb_idle();
        aborted = 1'b1;
        return;
      end
      #1.0;
      want_apb_penable = 1'b1;
      n = 0;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          apb_idle();
          aborted = 1'b1;
          return;
        end
        if (apb_pready)
          break;
        n++;
        if (n > 3000) begin
          fail($sformatf("APB %s of 0x%04h never completed", write ? "write" : "read", addr));
          apb_idle();
          aborted = 1'b1;
          return;
        end
      end
      rdata = apb_prdata;
      err   = apb_pslverr;
      apb_end_cyc = cyc;
      apb_idle();
      apb_free_at = $realtime;
    endtask

    // The reset runs count pclk edges from a transfer that starts on an idle
    // bus, so they call this first.
    function void apb_break();
      apb_free_at = -1.0;
    endfunction

    task apb_write(input logic [15:0] addr, input logic [31:0] data, output bit err);
      logic [31:0] unused;
      bit          aborted;
      apb_xfer(1'b1, addr, data, unused, err, aborted);
      if (aborted)
        err = 1'b1;
    endtask

    task apb_read(input logic [15:0] addr, output logic [31:0] data, output bit err);
      bit aborted;
      apb_xfer(1'b0, addr, '0, data, err, aborted);
      if (aborted)
        err = 1'b1;
    endtask

    task apb_write_ok(input logic [15:0] addr, input logic [31:0] data);
      bit err;
      apb_write(addr, data, err);
      if (err)
        fail($sformatf("APB write of 0x%04h answered pslverr", addr));
    endtask

    task apb_read_ok(input logic [15:0] addr, output logic [31:0] data);
      bit err;
      apb_read(addr, data, err);
      if (err)
        fail($sformatf("APB read of 0x%04h answered pslverr", addr));
    endtask

    task apb_read_check(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask, input string what);
      logic [31:0] data;
      apb_read_ok(addr, data);
      if ((data & mask) != (expected & mask))
        fail($sformatf("%s: read 0x%08h, expected 0x%08h (mask 0x%08h)", what, data, expected, mask));
    endtask

    function void apb_forget();
      sel_cache      = -100;
      wdata_hi_valid = 1'b0;
    endfunction

    // ==========================================================================
    // Slice configuration
    // ==========================================================================

    task select_slice(int slice);
      if (sel_cache != slice) begin
        apb_write_ok(A_SLICE_SEL, (slice == BROADCAST) ? 32'h100 : 32'(slice));
        sel_cache = slice;
      end
    endtask

    task set_wdata_hi(logic [31:0] value);
      if (!wdata_hi_valid || wdata_hi_cache != value) begin
        apb_write_ok(A_WDATA_HI, value);
        wdata_hi_cache = value;
        wdata_hi_valid = 1'b1;
      end
    endtask

    function void cfg_begin(int slice, int addr, logic [63:0] data);
      for (int s = 0; s < 8; s++) begin
        int g;
        if (slice != BROADCAST && slice != s)
          continue;
        g = s * 64 + addr % 64;
        if (addr >= C_QUOTE && addr < C_QUOTE + 64) begin
          value_set(512 + g, {16'd0, data[47:0]}, cyc);
          quote_cur[g]   = data;
          quote_known[g] = 1'b1;
        end else if (addr >= C_PARAM && addr < C_PARAM + 64) begin
          value_set(g, data, cyc);
          param_cur[g]   = data;
          param_known[g] = 1'b1;
          cur_tab[g]     = data[55:52];
          cur_known[g]   = 1'b1;
        end
      end
    endfunction

    function void cfg_end(int slice, int addr, logic [63:0] data);
      for (int s = 0; s < 8; s++) begin
        int       g;
        sum_rec_t r;
        if (slice != BROADCAST && slice != s)
          continue;
        g = s * 64 + addr % 64;
        if (addr < 'h100) begin
          index_word[s * 256 + addr]  = data;
          index_known[s * 256 + addr] = 1'b1;
        end else if (addr < C_SUM_BID) begin
          member_word[s * 512 + addr - 'h100]  = data;
          member_known[s * 512 + addr - 'h100] = 1'b1;
        end else if (addr < C_QUOTE) begin
          r       = sum_hist[g][$];
          r.seq   = last_seq;
          if (addr < C_SUM_ASK)
            r.bid = data[45:0];
          else
            r.ask = data[45:0];
          sum_hist[g].push_back(r);
        end else if (addr < C_PARAM + 64) begin
          if (addr >= C_PARAM)
            value_settle(g, cyc + 16);
          else
            value_settle(512 + g, cyc + 16);
        end else if (addr == C_RETIRE_COUNT) begin
          retire_model[s] = 0;
        end else if (addr == C_FLAG_COUNT) begin
          flags_model[s] = 0;
        end else if (addr == C_SUM_CLEAR) begin
          for (int f = 0; f < 64; f++) begin
            r.seq   = last_seq;
            r.known = 1'b1;
            r.bid   = '0;
            r.ask   = '0;
            sum_hist[s * 64 + f].push_back(r);
          end
        end
      end
    endfunction

    // Sum writes and SUM_CLEAR are modelled as taking effect at once, so they
    // are used this way only with no quote in flight.
    task slice_write(int slice, int addr, logic [63:0] data);
      bit err;
      select_slice(slice);
      set_wdata_hi(data[63:32]);
      cfg_begin(slice, addr, data);
      apb_write(A_SLICE + 16'(4 * addr), data[31:0], err);
      if (err)
        fail($sformatf("slice write of 0x%03h answered pslverr", addr));
      cfg_end(slice, addr, data);
    endtask

    task slice_read(int slice, int addr, output logic [63:0] data);
      logic [31:0] low;
      logic [31:0] high;
      select_slice(slice);
      apb_read_ok(A_SLICE + 16'(4 * addr), low);
      slice_read_cyc = apb_start_cyc;
      apb_read_ok(A_RDATA_HI, high);
      data = {high, low};
    endtask

    function logic [63:0] expected_read(int s, int addr, output bit known);
      int       g;
      sum_rec_t r;
      g     = s * 64 + addr % 64;
      known = 1'b1;
      if (addr < 'h100) begin
        known = index_known[s * 256 + addr];
        return index_word[s * 256 + addr];
      end else if (addr < C_SUM_BID) begin
        known = member_known[s * 512 + addr - 'h100];
        return member_word[s * 512 + addr - 'h100];
      end else if (addr < C_SUM_ASK) begin
        r = sum_hist[g][$];
        known = r.known;
        return {{18{r.bid[45]}}, r.bid};
      end else if (addr < C_QUOTE) begin
        r = sum_hist[g][$];
        known = r.known;
        return {{18{r.ask[45]}}, r.ask};
      end else if (addr < C_PARAM) begin
        known = quote_known[g];
        return quote_cur[g];
      end else if (addr < C_PARAM + 64) begin
        known = param_known[g];
        return param_cur[g];
      end else if (addr == C_RETIRE_COUNT) begin
        return {32'd0, retire_model[s]};
      end else if (addr == C_RETIRED_SEQ) begin
        return {32'd0, (last_seq >= epoch_seq) ? last_seq : 32'd0};
      end else if (addr == C_FLAG_COUNT) begin
        return {32'd0, flags_model[s]};
      end else if (addr == C_STATUS) begin
        known = 1'b0;
        return '0;
      end
      return '0;
    endfunction

    // read at quiescence and compare with the model
    task slice_check(int s, int addr, string what);
      logic [63:0] data;
      logic [63:0] expected;
      bit          known;
      slice_read(s, addr, data);
      expected = expected_read(s, addr, known);
      if (known && data != expected)
        fail($sformatf("%s: slice %0d word 0x%03h read 0x%016h, expected 0x%016h", what, s, addr, data, expected));
    endtask

    task status_check(int s, string what);
      logic [63:0] data;
      slice_read(s, C_STATUS, data);
      if (data[16] !== 1'b1 || data[17] !== 1'b1)
        fail($sformatf("%s: slice %0d STATUS 0x%08h, quote FIFO and dirty set should be empty", what, s, data[31:0]));
      if (data[0] !== bist_done_model)
        fail($sformatf("%s: slice %0d STATUS bist_done %0d, expected %0d", what, s, data[0], bist_done_model));
      if (data[0] && data[9:1] != bist_fail_model[9 * s +: 9])
        fail($sformatf("%s: slice %0d STATUS bist_fail 0x%03h, expected 0x%03h", what, s, data[9:1], bist_fail_model[9 * s +: 9]));
    endtask

    task counters_check(string what);
      for (int s = 0; s < 8; s++) begin
        slice_check(s, C_RETIRE_COUNT, what);
        slice_check(s, C_FLAG_COUNT, what);
        slice_check(s, C_RETIRED_SEQ, what);
        status_check(s, what);
      end
    endtask

    // FX writes count an event for every fund of the currency
    function void fx_begin(int c, logic [23:0] rate);
      value_set(1024 + c, 64'(rate), cyc);
      fx_cur[c] = rate;
      for (int g = 0; g < 512; g++) begin
        if (!cur_known[g])
          uncounted[g] = 1'b1;
        else if (cur_tab[g] == 4'(c))
          count_event(g, 3);
      end
    endfunction

    function void fx_undo(int c, logic [23:0] old_rate);
      value_drop_last(1024 + c);
      fx_cur[c] = old_rate;
      for (int g = 0; g < 512; g++)
        if (cur_known[g] && cur_tab[g] == 4'(c))
          ev_count[g][3]--;
    endfunction

    task fx_write(int c, logic [23:0] rate);
      bit err;
      fx_begin(c, rate);
      apb_write(A_FX_RATE + 16'(4 * c), {8'd0, rate}, err);
      if (err)
        fail($sformatf("FX_RATE[%0d] write answered pslverr", c));
      value_settle(1024 + c, cyc + 40);
    endtask

    function logic [23:0] random_rate();
      return 24'h08_0000 + 24'($urandom % 24'h18_0000);
    endfunction

    // ==========================================================================
    // TAP driver and monitor
    // ==========================================================================

    int  tap_state     = S_TLR;
    int  tap_neg_state = -1;
    bit  tap_checks    = 1'b0;
    real last_negedge  = -1.0;
    real last_trst_off = -1.0;

    function int tap_next(int st, bit m);
      case (st)
        S_TLR:   return m ? S_TLR   : S_RTI;
        S_RTI:   return m ? S_SELDR : S_RTI;
        S_SELDR: return m ? S_SELIR : S_CAPDR;
        S_CAPDR: return m ? S_EX1DR : S_SHDR;
        S_SHDR:  return m ? S_EX1DR : S_SHDR;
        S_EX1DR: return m ? S_UPDDR : S_PAUDR;
        S_PAUDR: return m ? S_EX2DR : S_PAUDR;
        S_EX2DR: return m ? S_UPDDR : S_SHDR;
        S_UPDDR: return m ? S_SELDR : S_RTI;
        S_SELIR: return m ? S_TLR   : S_CAPIR;
        S_CAPIR: return m ? S_EX1IR : S_SHIR;
        S_SHIR:  return m ? S_EX1IR : S_SHIR;
        S_EX1IR: return m ? S_UPDIR : S_PAUIR;
        S_PAUIR: return m ? S_EX2IR : S_PAUIR;
        S_EX2IR: return m ? S_UPDIR : S_SHIR;
        default: return m ? S_SELDR : S_RTI;
      endcase
    endfunction

    // tdo and tdo_en are set at a falling edge, from the state at that edge
    function void tap_edge();
      bit shifting;
      if (!trst_n) begin
        tap_state     = S_TLR;
        tap_neg_state = -1;
      end else begin
        shifting = (tap_neg_state == S_SHDR) || (tap_neg_state == S_SHIR);
        if (tap_checks && tap_neg_state >= 0 && !shifting && tdo !== 1'b0)
          fail($sformatf("tdo is %b outside Shift-DR and Shift-IR (state %0d)", tdo, tap_neg_state));
        if (tap_checks && tdo_en !== shifting)
          fail($sformatf("tdo_en is %b %s, expected %b", tdo_en,
                         (tap_neg_state < 0) ? "after trst_n" : $sformatf("after a falling edge of tck in state %0d", tap_neg_state), shifting));
        tap_state = tap_next(tap_state, tms);
      end
    endfunction

    function void tap_fall();
      last_negedge = $realtime;
      if (trst_n)
        tap_neg_state = tap_state;
    endfunction

    function void trst_fall();
      last_trst_off = $realtime;
    endfunction

    function void tdo_change();
      if (tap_checks && trst_n && $realtime != last_trst_off && !(tck == 1'b0 && $realtime == last_negedge))
        fail($sformatf("tdo changed to %b away from a falling edge of tck", tdo));
    endfunction

    function void tdo_en_change();
      if (!trst_n && tdo_en !== 1'b0)
        fail($sformatf("tdo_en changed to %b while trst_n is low", tdo_en));
      else if (tap_checks && trst_n && $realtime != last_trst_off && !(tck == 1'b0 && $realtime == last_negedge))
        fail($sformatf("tdo_en changed to %b away from a falling edge of tck", tdo_en));
    endfunction

    // trst_n clears tdo_en at once, with or without tck
    function void trst_low_check();
      if (!trst_n && tdo_en !== 1'b0)
        fail($sformatf("tdo_en is %b 1 ns into trst_n", tdo_en));
    endfunction

    task tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
      @(negedge tck);
      #1.0;
      want_tms = tms_value;
      want_tdi = tdi_value;
      @(posedge tck);
      tdo_value = tdo;
    endtask

    task tap_go(bit tms_value);
      bit unused;
      tap_step(tms_value, 1'b0, unused);
    endtask

    task tap_reset_idle();
      repeat (5)
        tap_go(1'b1);
      tap_go(1'b0);
    endtask

    // from Run-Test/Idle back to Run-Test/Idle
    task tap_ir(input logic [3:0] ir, output logic [3:0] captured);
      bit b;
      tap_go(1'b1);
      tap_go(1'b1);
      tap_go(1'b0);
      tap_go(1'b0);
      for (int i = 0; i < 4; i++) begin
        tap_step(i == 3, ir[i], b);
        captured[i] = b;
      end
      tap_go(1'b1);
      tap_go(1'b0);
    endtask

    task tap_dr(input int n, input logic [79:0] data_in, output logic [79:0] data_out);
      bit b;
      data_out = '0;
      tap_go(1'b1);
      tap_go(1'b0);
      tap_go(1'b0);
      for (int i = 0; i < n; i++) begin
        tap_step(i == n - 1, data_in[i], b);
        data_out[i] = b;
      end
      tap_go(1'b1);
      tap_go(1'b0);
    endtask

    task tap_set_ir(logic [3:0] ir);
      logic [3:0] captured;
      tap_ir(ir, captured);
      if (captured != 4'b0001)
        fail($sformatf("Capture-IR shifted out %b, expected 0001", captured));
    endtask

    // from Test-Logic-Reset: IDCODE must be the instruction
    task tap_idcode_check(string what);
      logic [79:0] out;
      tap_go(1'b0);
      tap_dr(32, {48'd0, 32'($urandom)}, out);
      if (out[31:0] != IDCODE_VALUE)
        fail($sformatf("%s: IDCODE shifted out 0x%08h, expected 0x%08h", what, out[31:0], IDCODE_VALUE));
    endtask

    task tap_mbist_status(output logic [72:0] status);
      logic [79:0] out;
      tap_set_ir(IR_MBIST_STATUS);
      tap_dr(73, {7'd0, 73'($urandom)}, out);
      status = out[72:0];
    endtask

    // ==========================================================================
    // Bring-up and resets
    // ==========================================================================


    task wait_link_ready();
      longint start;
      start = cyc;
      while (!(qc_ready && etf_ready)) begin
        @(posedge clk);
        if (cyc - start > 2000) begin
          fail("qc_ready and etf_ready did not rise after reset");
          return;
        end
      end
    endtask

    function void core_release_model();
      sum_rec_t r;
      for (int g = 0; g < 512; g++) begin
        if (fl_count[g] > events_of(g) && !uncounted[g])
          fail($sformatf("before reset: fund %0d.%0d sent %0d flags after %0d events", g / 64, g % 64, fl_count[g], events_of(g)));
        for (int k = 0; k < 4; k++)
          ev_count[g][k] = 0;
        fl_count[g]     = 0;
        uncounted[g]    = 1'b0;
        fl_seq_valid[g] = 1'b0;
        if (last_upd_cyc[g] > rst_fall_cyc - 400) begin
          r       = sum_hist[g][$];
          r.seq   = last_seq;
          r.known = 1'b0;
          sum_hist[g].push_back(r);
        end
        if (last_etf_cyc[g] > rst_fall_cyc - 400)
          quote_known[g] = 1'b0;
        cur_tab[g]   = '0;
        cur_known[g] = 1'b1;
      end
      for (int c = 0; c < 16; c++) begin
        val_rec_t v;
        v = hist[1024 + (c)][hist[1024 + (c)].size() - 1];
        v.t_to = cyc - 1;
        hist[1024 + (c)][hist[1024 + (c)].size() - 1] = v;
        value_set(1024 + c, 64'(FX_ONE), cyc);
        fx_cur[c] = FX_ONE;
      end
      for (int s = 0; s < 8; s++) begin
        retire_model[s] = 0;
        flags_model[s]  = 0;
      end
      bist_done_model = 1'b0;
      epoch_seq = last_seq + 1;
      epoch_cyc = cyc;
      cp_cyc    = cyc;
    endfunction

    task power_on(bit tck_stopped);
      tck_run = !tck_stopped;
      want_rst_n   = 1'b0;
      want_presetn = 1'b0;
      want_trst_n  = 1'b0;
      wait_cycles(100);
      #0.41;
      want_presetn = 1'b1;
      #3.3;
      want_trst_n = 1'b1;
      wait_cycles(5);
      #0.13;
      want_rst_n = 1'b1;
      rst_rise_cyc = cyc;
      core_release_model();
      link_on    = 1'b1;
      tap_checks = 1'b1;
      wait_link_ready();
    endtask

    // rst_n alone, asynchronous at both ends
    task core_reset_assert();
      want_rst_n         = 1'b0;
      core_in_reset = 1'b1;
      rst_fall_cyc  = cyc;
      qs_on         = 1'b0;
      es_on         = 1'b0;
    endtask

    task core_reset_release();
      want_rst_n         = 1'b1;
      core_in_reset = 1'b0;
      rst_rise_cyc  = cyc;
      core_release_model();
    endtask

    // ==========================================================================
    // Tables and funds
    // ==========================================================================

    localparam logic [15:0] EMPTY_RUN = 16'h03FF;

    logic [31:0] kind_high [5][16];
    logic [31:0] plan      [1024];

    function logic [15:0] run(int start, int length);
      return {6'(length), 10'(start)};
    endfunction

    function logic [31:0] entry(int fund, int shares);
      return {26'(shares), 6'(fund)};
    endfunction

    function void kinds_init();
      for (int c = 0; c < 16; c++) begin
        kind_high[K_SILENT][c] = {8'($urandom), 4'(c), 20'h8_0000 + 20'($urandom % 20'h7_FFFF)};
        kind_high[K_CREATE][c] = {8'($urandom), 4'(c), 20'd2048 + 20'($urandom % 2048)};
        kind_high[K_REDEEM][c] = {8'($urandom), 4'(c), 20'($urandom % 20'hF_FFFF) + 20'd1};
        kind_high[K_BOTH][c]   = {8'($urandom), 4'(c), 20'd2048 + 20'($urandom % 2048)};
        kind_high[K_RANDOM][c] = {8'($urandom), 4'(c), 20'($urandom)};
      end
    endfunction

    function logic [63:0] param_for_kind(int kind, int currency);
      logic [31:0] cash;
      logic [31:0] high;
      high = kind_high[kind][currency];
      case (kind)
        K_CREATE: cash = 32'($signed(20'($urandom)));
        K_REDEEM: cash = 32'h7FFF_FFFF - 32'($urandom % 32'h10_0000);
        K_BOTH:   cash = 32'h4000_0000 + 32'($urandom % 32'h10_0000);
        K_RANDOM: begin
          cash = $urandom;
          high = {8'($urandom), 4'(currency), 20'($urandom)};
        end
        default:  cash = 32'h7FFF_FFFF - 32'($urandom % 32'h1_0000);
      endcase
      return {high, cash};
    endfunction

    task config_fund(int slice, int fund, int kind, int currency);
      slice_write(slice, C_PARAM + fund, param_for_kind(kind, currency));
      for (int s = 0; s < 8; s++)
        if (slice == BROADCAST || slice == s)
          fund_kind[s * 64 + fund] = kind;
    endtask

    // ETF quotes of the given funds in every slice, through the port
    task load_quotes(int funds[$]);
      for (int s = 0; s < 8; s++)
        foreach (funds[i])
          push_etf(s * 64 + funds[i], quote_for_kind(fund_kind[s * 64 + funds[i]]));
      wait_etf_drained();
    endtask

    task load_pairs(int slice, int first_pair, int count);
      for (int m = first_pair; m < first_pair + count; m++)
        slice_write(slice, 'h100 + m, {plan[2 * m + 1], plan[2 * m]});
    endtask

    task set_descriptor(int slice, int instr, logic [15:0] d);
      logic [63:0] w;
      int          s;
      s = (slice == BROADCAST) ? 0 : slice;
      w = index_known[s * 256 + instr / 4] ? index_word[s * 256 + instr / 4] : {4{EMPTY_RUN}};
      w[16 * (instr % 4) +: 16] = d;
      slice_write(slice, instr / 4, w);
    endtask

    task sum_clear(int slice);
      slice_write(slice, C_SUM_CLEAR, 64'($urandom));
    endtask

    // Instruments 0..n-1 each hold one even and one odd fund in one aligned
    // row, in the first or the second pair of the row.
    task load_paired(int n);
      for (int i = 0; i < n; i++) begin
        int half;
        int even_first;
        half       = i % 2;
        even_first = urand(2);
        plan[4 * i + 2 * half]     = entry(even_first ? 2 * i : 2 * i + 1, 1 + urand(1024));
        plan[4 * i + 2 * half + 1] = entry(even_first ? 2 * i + 1 : 2 * i, 1 + urand(1024));
        slice_write(BROADCAST, 'h100 + 2 * i + half, {plan[4 * i + 2 * half + 1], plan[4 * i + 2 * half]});
      end
      for (int w = 0; w < (n + 3) / 4; w++) begin
        logic [63:0] word;
        for (int k = 0; k < 4; k++) begin
          int i;
          i = 4 * w + k;
          word[16 * k +: 16] = (i < n) ? run(4 * i + 2 * (i % 2), 2) : EMPTY_RUN;
        end
        slice_write(BROADCAST, w, word);
      end
    endtask

    // ==========================================================================
    // Common set-ups
    // ==========================================================================

    int all_funds [$];

    // Funds of one kind and currency share the high word of their parameter
    // words, so they are written together and WDATA_HI changes once a group.
    task config_all(int kind_of_fund[64], int currency_of_fund[64]);
      for (int k = K_SILENT; k <= K_RANDOM; k++)
        for (int c = 0; c < 16; c++)
          for (int f = 0; f < 64; f++)
            if (kind_of_fund[f] == k && currency_of_fund[f] == c)
              config_fund(BROADCAST, f, k, c);
    endtask

    // 32 paired instruments over all 64 funds of every slice
    task setup_full(int kind_of_fund[64], int currency_of_fund[64]);
      load_paired(32);
      sum_clear(BROADCAST);
      config_all(kind_of_fund, currency_of_fund);
      load_quotes(all_funds);
      checkpoint("load");
    endtask

    // a fund of every slice must send exactly one flag with this cause and sequence
    function void expect_one(int g, int cause, logic [31:0] seq, string what);
      if (fl_count[g] != 1)
        fail($sformatf("%s: fund %0d.%0d sent %0d flags, expected one", what, g / 64, g % 64, fl_count[g]));
      else if (fl_last[g][12:11] != 2'(cause) || fl_last[g][95:64] != seq)
        fail($sformatf("%s: %s, expected cause %0d sequence 0x%08h", what, flag_text(fl_last[g]), cause, seq));
    endfunction

    function void expect_none(int g, string what);
      if (fl_count[g] != 0)
        fail($sformatf("%s: fund %0d.%0d sent %0d flags, expected none", what, g / 64, g % 64, fl_count[g]));
    endfunction

    // ==========================================================================
    // Test: workload
    // ==========================================================================

    task test_workload();
      int     kinds [64];
      int     currencies [64];
      longint peak_cyc0;
      longint peak_cyc1;
      longint acc0;
      real    t0;
      real    t1;
      real    updates;
      int     fx_writes;
      watchdog_us = 80.0;
      power_on(1'b0);
      for (int f = 0; f < 64; f++) begin
        currencies[f] = f % 4;
        case (f % 16)
          0:       kinds[f] = K_CREATE;
          5:       kinds[f] = K_REDEEM;
          10:      kinds[f] = K_BOTH;
          default: kinds[f] = K_SILENT;
        endcase
      end
      setup_full(kinds, currencies);
      slice_write(BROADCAST, C_RETIRE_COUNT, '0);
      slice_write(BROADCAST, C_FLAG_COUNT, '0);
      wait_quiet(16);

      // peak phase
      qs_list.delete();
      for (int i = 0; i < 32; i++)
        qs_list.push_back(i);
      qs_bits = 11;
      qs_pct  = 100;
      es_list = all_funds;
      for (int i = 0; i < es_list.size(); i++)
        es_list[i] = urand(512);
      es_pct  = 1;
      fx_writes = 0;
      @(posedge clk);
      t0        = $realtime;
      peak_cyc0 = cyc;
      acc0      = qc_accepted;
      qs_on = 1'b1;
      es_on = 1'b1;
      while (cyc - peak_cyc0 < 8000) begin
        fx_write(urand(4), random_rate());
        fx_writes++;
      end
      qs_on = 1'b0;
      es_on = 1'b0;
      while (qc_queue.size() != 0)
        @(posedge clk);
      t1        = $realtime;
      peak_cyc1 = cyc;
      checkpoint("peak");

      // figures
      updates = 0.0;
      for (int s = 0; s < 8; s++) begin
        logic [63:0] data;
        slice_read(s, C_RETIRE_COUNT, data);
        if (data[31:0] != retire_model[s])
          fail($sformatf("slice %0d RETIRE_COUNT %0d, expected %0d", s, data[31:0], retire_model[s]));
        updates += real'(data[31:0]);
      end
      updates = updates / 8.0;
      $display("FIGURE updates_per_kcycle %0.1f", updates * 1000.0 / real'(peak_cyc1 - peak_cyc0));
      $display("FIGURE quotes_per_kcycle %0.1f", real'(qc_accepted - acc0) * 1000.0 / real'(peak_cyc1 - peak_cyc0));
      $display("FIGURE peak_start_ns %0d", longint'(t0));
      $display("FIGURE peak_end_ns %0d", longint'(t1));
      note($sformatf("peak: %0d cycles, %0d quotes, %0d FX writes, %0d flags in all",
                     peak_cyc1 - peak_cyc0, qc_accepted - acc0, fx_writes, fl_accepted));
      if (real'(qc_accepted - acc0) * 1000.0 / real'(peak_cyc1 - peak_cyc0) < 950.0)
        fail("quote rate of the peak phase is under 950 per 1,000 cycles");
      if (updates * 1000.0 / real'(peak_cyc1 - peak_cyc0) < 1900.0)
        fail("update rate of the peak phase is under 1,900 per 1,000 cycles");
      counters_check("workload end");
    endtask

    // ==========================================================================
    // Test: latency
    // ==========================================================================

    task measure_quote(int instr, output logic [31:0] seq, output int latency);
      wait_quiet(64);
      lat_measured = -1;
      lat_armed    = 1'b0;
      seq = push_quote(instr, rand_delta(13), rand_delta(13));
      while (last_seq < seq)
        @(posedge clk);
      lat_acc_cyc = quote_cyc[seq_cycle_index(seq)];
      lat_armed   = 1'b1;
      wait_quiet(128);
      lat_armed = 1'b0;
      latency   = lat_measured;
    endtask

    task test_latency();
      logic [31:0] seq;
      int          latency;
      int          worst;
      int          funds [$];
      watchdog_us = 40.0;
      power_on(1'b0);
      sum_clear(BROADCAST);
      plan[20] = entry(2, 1 + urand(1 << 14));
      plan[21] = entry(3, 1 + urand(1 << 14));
      plan[22] = entry(6, 1 + urand(1 << 14));
      plan[23] = entry(9, 1 + urand(1 << 14));
      load_pairs(BROADCAST, 10, 2);
      slice_write(BROADCAST, 10, {run(22, 2), EMPTY_RUN, run(21, 1), EMPTY_RUN});
      config_fund(BROADCAST, 2, K_CREATE, 1);
      config_fund(BROADCAST, 3, K_REDEEM, 1);
      config_fund(BROADCAST, 5, K_BOTH, 1);
      config_fund(BROADCAST, 6, K_BOTH, 2);
      config_fund(BROADCAST, 9, K_CREATE, 2);
      funds = '{2, 3, 5, 6, 9};
      load_quotes(funds);
      checkpoint("load");

      // one member in one slice, each slice in turn
      worst = 0;
      for (int s = 0; s < 8; s++) begin
        set_descriptor(s, 40, run(20, 1));
        measure_quote(40, seq, latency);
        note($sformatf("slice %0d: flag %0d cycles after the quote", s, latency));
        if (latency != 18)
          fail($sformatf("slice %0d: flag_valid rose %0d cycles after the quote was taken, expected 18", s, latency));
        if (latency > worst)
          worst = latency;
        for (int k = 0; k < 8; k++) begin
          if (k == s)
            expect_one(k * 64 + 2, 1, seq, "single member");
          else
            expect_none(k * 64 + 2, "single member elsewhere");
        end
        checkpoint_check("single member", 1'b1);
        set_descriptor(s, 40, EMPTY_RUN);
      end
      $display("FIGURE flag_latency_cycles %0d", worst);

      // one member in every slice
      measure_quote(41, seq, latency);
      for (int s = 0; s < 8; s++)
        expect_one(s * 64 + 3, 1, seq, "member in every slice");
      checkpoint_check("member in every slice", 1'b1);

      // no member anywhere, then an ETF quote carries its sequence
      measure_quote(42, seq, latency);
      if (latency >= 0)
        fail("a quote with no member raised a flag");
      push_etf(3 * 64 + 5, quote_for_kind(K_BOTH));
      wait_quiet(128);
      expect_one(3 * 64 + 5, 2, seq, "ETF quote after an empty run");
      checkpoint_check("empty run", 1'b1);

      // Two members in opposite banks of one row, both clean. The bank taken
      // straight into the compare unit alternates from one quote to the next.
      for (int s = 0; s < 8; s++)
        order_log[s].delete();
      order_on = 1'b1;
      for (int k = 0; k < 4; k++) begin
        if (k == 2) begin
          pair_back_to_back();
          continue;
        end
        measure_quote(43, seq, latency);
        if (latency != 18)
          fail($sformatf("pair in one row: first flag after %0d cycles, expected 18", latency));
        for (int s = 0; s < 8; s++) begin
          expect_one(s * 64 + 6, 1, seq, "pair in one row");
          expect_one(s * 64 + 9, 1, seq, "pair in one row");
          if (order_log[s].size() == 2)
            tie_check(s, order_log[s][0], k > 0, "pair in one row");
          order_log[s].delete();
        end
        checkpoint_check("pair in one row", 1'b1);
      end

      // Four members in one row go out as two pairs in consecutive cycles.
      // The first pair is written back while the second is still in the
      // lanes, so the retired sequence is still the last quote's.
      set_descriptor(BROADCAST, 44, run(20, 4));
      measure_quote(44, seq, latency);
      if (latency != 18)
        fail($sformatf("four members in one row: first flag after %0d cycles, expected 18", latency));
      for (int s = 0; s < 8; s++) begin
        int funds_of_row [4];
        funds_of_row = '{2, 3, 6, 9};
        foreach (funds_of_row[i])
          if (fl_count[s * 64 + funds_of_row[i]] != 1)
            fail($sformatf("four members in one row: fund %0d.%0d sent %0d flags, expected one",
                           s, funds_of_row[i], fl_count[s * 64 + funds_of_row[i]]));
        if (order_log[s].size() == 4) begin
          logic [95:0] first;
          first = order_log[s][0];
          if (first[5:0] != 6'd2 && first[5:0] != 6'd3)
            fail($sformatf("four members in one row: first flag of slice %0d is not of the first pair: %s", s, flag_text(first)));
          foreach (order_log[s][i]) begin
            logic [31:0] want;
            want = (i == 0) ? seq - 1 : seq;
            if (order_log[s][i][12:11] != 2'd1 || order_log[s][i][95:64] != want)
              fail($sformatf("four members in one row: flag %0d of slice %0d is %s, expected cause 1 sequence 0x%08h",
                             i, s, flag_text(order_log[s][i]), want));
          end
          tie_check(s, first, 1'b1, "first pair of four members");
          tie_check(s, order_log[s][1], 1'b1, "second pair of four members");
        end
        order_log[s].delete();
      end
      order_on = 1'b0;
      checkpoint_check("four members in one row", 1'b1);
      counters_check("latency end");
    endtask

    // bank of each slice's last take on a tie
    int tie_bank [8];

    function void tie_check(int s, logic [95:0] taken, bit known, string what);
      if (known && int'(taken[0]) == tie_bank[s])
        fail($sformatf("%s: slice %0d took bank %0d on two ties in a row: %s", what, s, tie_bank[s], flag_text(taken)));
      tie_bank[s] = int'(taken[0]);
    endfunction

    // The pair twice back to back. The second pair is written back one edge
    // after the first, when the fund not taken from the first is dirty, so
    // that fund goes straight in and the other waits for the drain.
    task pair_back_to_back();
      logic [31:0] seq_first;
      logic [31:0] seq_second;
      wait_quiet(64);
      seq_first  = push_quote(43, rand_delta(13), rand_delta(13));
      seq_second = push_quote(43, rand_delta(13), rand_delta(13));
      wait_quote_taken(seq_second);
      wait_quiet(128);
      for (int s = 0; s < 8; s++) begin
        logic [95:0] flags [$];
        flags = order_log[s];
        if (flags.size() != 3) begin
          fail($sformatf("pair back to back: slice %0d sent %0d flags, expected three", s, flags.size()));
        end else begin
          tie_check(s, flags[0], 1'b1, "pair back to back");
          if (flags[1][8:0] == flags[0][8:0] || flags[2][8:0] != flags[0][8:0])
            fail($sformatf("pair back to back: slice %0d sent %s, then %s, then %s; the dirty fund must go first at the second write-back",
                           s, flag_text(flags[0]), flag_text(flags[1]), flag_text(flags[2])));
          if (flags[0][95:64] != seq_first || flags[1][95:64] != seq_second || flags[2][95:64] != seq_second)
            fail($sformatf("pair back to back: slice %0d sequences 0x%08h, 0x%08h, 0x%08h, expected 0x%08h, 0x%08h, 0x%08h",
                           s, flags[0][95:64], flags[1][95:64], flags[2][95:64], seq_first, seq_second, seq_second));
          foreach (flags[i])
            if (flags[i][12:11] != 2'd1)
              fail($sformatf("pair back to back: %s, expected cause 1", flag_text(flags[i])));
        end
        order_log[s].delete();
      end
      checkpoint_check("pair back to back", 1'b1);
    endtask

    // ==========================================================================
    // Test: backpressure
    // ==========================================================================

    task test_backpressure();
      int     kinds [64];
      int     currencies [64];
      int     total;
      longint stall0;
      longint acc0;
      longint accepted;
      watchdog_us = 60.0;
      power_on(1'b0);
      for (int f = 0; f < 64; f++) begin
        kinds[f]      = (f % 3 == 0) ? K_CREATE : (f % 3 == 1) ? K_REDEEM : K_BOTH;
        currencies[f] = (f < 32) ? 1 : 2;
      end
      setup_full(kinds, currencies);

      // FX sweep with flag_ready low
      fr_mode = 1;
      fair_start();
      fx_write(1, random_rate());
      wait_cycles(400);
      if (!flag_valid)
        fail("no flag waiting after an FX sweep with flag_ready low");
      fr_mode = 0;
      wait_quiet(128);
      total = 0;
      for (int g = 0; g < 512; g++) begin
        if (g % 64 < 32)
          expect_one(g, 3, retired_now(), "FX sweep under back-pressure");
        else
          expect_none(g, "FX sweep under back-pressure");
        total += fl_count[g];
      end
      note($sformatf("FX sweep under back-pressure: %0d flags, at most %0d flags of other slices and %0d of other rows between two of one",
                     total, fair_worst_slice, fair_worst_row));
      checkpoint_check("FX sweep under back-pressure", 1'b1);
      fair_on = 1'b0;

      // two sweeps with flag_ready toggling
      fr_mode = 2;
      fr_pct  = 30;
      fair_start();
      fx_write(2, random_rate());
      fx_write(1, random_rate());
      fx_write(2, random_rate());
      wait_cycles(300);
      fr_mode = 0;
      checkpoint("FX sweeps with flag_ready toggling");
      fair_on = 1'b0;
      note($sformatf("FX sweeps with flag_ready toggling: at most %0d flags of other slices and %0d of other rows between two of one",
                     fair_worst_slice, fair_worst_row));

      // peak load with a long flag stall
      qs_list.delete();
      for (int i = 0; i < 32; i++)
        qs_list.push_back(i);
      qs_bits = 11;
      qs_pct  = 100;
      qs_on   = 1'b1;
      wait_cycles(400);
      fr_mode = 1;
      wait_cycles(20);
      stall0 = cyc;
      acc0   = qc_accepted;
      qc_low_longest = 0;
      wait_cycles(600);
      accepted = qc_accepted - acc0;
      note($sformatf("600-cycle flag stall at peak: %0d quotes taken, qc_ready low for at most %0d cycles in a row",
                     accepted, qc_low_longest));
      if (accepted < 570)
        fail($sformatf("flag stall held up the quote link: %0d quotes in 600 cycles", accepted));
      if (qc_low_longest > 16)
        fail($sformatf("flag stall held qc_ready low for %0d cycles in a row", qc_low_longest));
      fr_mode = 0;
      wait_cycles(400);
      qs_on = 1'b0;
      checkpoint("peak with a flag stall");
      counters_check("backpressure end");
    endtask

    // ==========================================================================
    // Set-up of the reset runs
    // ==========================================================================

    // Busy funds 0..15 take the quote stream. Quiet funds 40 and 41 see no
    // traffic, so their sums stay known across a core reset, and instrument
    // 100 holds fund 40 alone.
    int busy_funds  [$];
    int quiet_funds [$];

    task setup_small();
      busy_funds.delete();
      for (int f = 0; f < 16; f++)
        busy_funds.push_back(f);
      quiet_funds = '{40, 41};
      load_paired(8);
      plan[500] = entry(40, 1 + urand(1 << 14));
      plan[501] = entry(44, 1 + urand(1 << 14));
      load_pairs(BROADCAST, 250, 1);
      set_descriptor(BROADCAST, 100, run(500, 1));
      sum_clear(BROADCAST);
      for (int k = 0; k < 3; k++)
        foreach (busy_funds[i])
          if (i % 3 == k)
            config_fund(BROADCAST, busy_funds[i], (k == 0) ? K_CREATE : (k == 1) ? K_REDEEM : K_BOTH, 1);
      config_fund(BROADCAST, 40, K_CREATE, 3);
      config_fund(BROADCAST, 41, K_REDEEM, 3);
      load_quotes(busy_funds);
      load_quotes(quiet_funds);
      checkpoint("load");
    endtask

    // Parameter words survive a core reset, but the currency table does not,
    // so they are written again only where an FX sweep follows.
    task recover_small(bit params);
      sum_clear(BROADCAST);
      if (params) begin
        for (int k = 0; k < 3; k++)
          foreach (busy_funds[i])
            if (i % 3 == k)
              config_fund(BROADCAST, busy_funds[i], fund_kind[busy_funds[i]], 1);
        config_fund(BROADCAST, 40, K_CREATE, 3);
        config_fund(BROADCAST, 41, K_REDEEM, 3);
      end
      load_quotes(busy_funds);
      load_quotes(quiet_funds);
      checkpoint("recover");
    endtask

    task busy_traffic(int flag_pct);
      qs_list = '{0, 1, 2, 3, 4, 5, 6, 7};
      qs_bits = 11;
      qs_pct  = 100;
      es_list.delete();
      for (int s = 0; s < 8; s++)
        foreach (busy_funds[i])
          es_list.push_back(s * 64 + busy_funds[i]);
      es_pct  = 5;
      fr_mode = (flag_pct >= 100) ? 0 : 2;
      fr_pct  = flag_pct;
      qs_on   = 1'b1;
      es_on   = 1'b1;
    endtask

    task stop_traffic();
      qs_on   = 1'b0;
      es_on   = 1'b0;
      fr_mode = 0;
    endtask

    // quiet funds after a reset: one flag each for the quote and ETF quote
    // offered from the first cycle after it
    task quiet_flags_check(logic [31:0] seq, string what);
      wait_quote_taken(seq);
      wait_etf_drained();
      wait_quiet(128);
      for (int s = 0; s < 8; s++) begin
        int g;
        expect_one(s * 64 + 40, 1, seq, what);
        g = s * 64 + 41;
        if (fl_count[g] != 1)
          fail($sformatf("%s: fund %0d.41 sent %0d flags, expected one", what, s, fl_count[g]));
        else if (fl_last[g][12:11] != 2'd2 || (fl_last[g][95:64] != 0 && fl_last[g][95:64] != seq))
          fail($sformatf("%s: %s, expected cause 2 and sequence 0 or 0x%08h", what, flag_text(fl_last[g]), seq));
      end
    endtask

    function logic [31:0] push_quiet_words();
      logic [31:0] seq;
      flush_links();
      seq = push_quote(100, rand_delta(13), rand_delta(13));
      for (int s = 0; s < 8; s++)
        push_etf(s * 64 + 41, quote_for_kind(K_REDEEM));
      return seq;
    endfunction

    // ==========================================================================
    // Test: reset_core
    // ==========================================================================

    task test_reset_core();
      watchdog_us = 80.0;
      power_on(1'b0);
      setup_small();
      for (int it = 0; it < 4; it++) begin
        logic [23:0] rate_in_flight;
        logic [23:0] rate_after;
        logic [31:0] data;
        logic [31:0] quiet_seq;
        bit          err_in_flight;
        bit          err_after;
        bit          apb_done;
        longint      end_in_flight;
        longint      flags_before;
        real         length;
        real         t_assert;
        rate_in_flight = random_rate();
        rate_after     = random_rate();
        length         = (it == 3) ? 300.0 : 64.0;
        apb_done       = 1'b0;
        busy_traffic((it == 0) ? 85 : 100);
        wait_cycles(300 + urand(64));
        // extra core reads put the request toggle in either state at the reset
        repeat (it)
          core_status_check(2'b00, "CORE_STATUS before a core reset");
        flags_before = fl_accepted;
        apb_break();
        fork
          begin
            fx_begin(3, rate_in_flight);
            apb_write(A_FX_RATE + 16'd12, {8'd0, rate_in_flight}, err_in_flight);
            end_in_flight = cyc;
            apb_done = 1'b1;
          end
          begin
            repeat (1 + it) @(posedge pclk);
            #(0.1 + real'(urand(90)) / 10.0);
            t_assert = $realtime;
            core_reset_assert();
            #(45.0 * clk_period);
            quiet_seq = push_quiet_words();
            if (it == 3) begin
              bit err;
              while (!apb_done)
                @(posedge pclk);
              apb_read(A_SLICE + 16'(4 * C_RETIRED_SEQ), data, err);
              if (!err)
                fail("slice read with the core in reset did not answer pslverr");
              apb_read(A_ID, data, err);
              if (err || data != ID_VALUE)
                fail($sformatf("ID read with the core in reset: 0x%08h, pslverr %0d", data, err));
            end
            #(length * clk_period - ($realtime - t_assert));
            core_reset_release();
          end
        join
        note($sformatf("core reset %0d: %0.0f cycles, %0d flags taken around it, FX write in flight answered pslverr %0d",
                       it, length, fl_accepted - flags_before, err_in_flight));

        // an APB access in the first pclk cycle after the reset ends
        fx_begin(5, rate_after);
        apb_write(A_FX_RATE + 16'd20, {8'd0, rate_after}, err_after);
        if (err_after)
          fx_undo(5, FX_ONE);
        else
          value_settle(1024 + 5, cyc + 40);
        if (!err_in_flight && end_in_flight > rst_rise_cyc) begin
          note("the FX write in flight completed after the reset");
          fx_begin(3, rate_in_flight);
        end
        wait_link_ready();
        quiet_flags_check(quiet_seq, "after core reset");

        // no write refused in reset may happen afterwards
        apb_read_check(A_FX_RATE + 16'd12, {8'd0, fx_cur[3]}, 32'h00FF_FFFF, "FX_RATE[3] after a core reset");
        apb_read_check(A_FX_RATE + 16'd20, {8'd0, fx_cur[5]}, 32'h00FF_FFFF, "FX_RATE[5] written after a core reset");
        checkpoint_check("after core reset", 1'b1);
        recover_small(it == 0);
      end

      // In test mode the reset pins act directly. scan_en stays low.
      begin
        logic [31:0] data;
        bit          err;
        want_test_mode = 1'b1;
        wait_cycles(8);
        core_status_check(2'b00, "CORE_STATUS in test mode");
        apb_read_check(A_FX_RATE + 16'd20, {8'd0, fx_cur[5]}, 32'h00FF_FFFF, "FX_RATE[5] in test mode");
        core_reset_assert();
        wait_cycles(64);
        apb_read(A_FX_RATE + 16'd20, data, err);
        if (!err)
          fail("core read with rst_n low in test mode did not answer pslverr");
        apb_read_check(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID with rst_n low in test mode");
        core_reset_release();
        wait_link_ready();
        apb_read_check(A_FX_RATE + 16'd20, {8'd0, FX_ONE}, 32'h00FF_FFFF, "FX_RATE[5] after a core reset in test mode");
        want_test_mode = 1'b0;
        wait_cycles(8);
      end
      counters_check("reset_core end");
    endtask

    // ==========================================================================
    // Test: reset_apb
    // ==========================================================================

    task test_reset_apb();
      logic [23:0] rate7;
      int          fx_funds [$];
      watchdog_us = 80.0;
      power_on(1'b0);
      setup_small();
      fx_funds = '{48, 49, 50, 51};
      config_fund(BROADCAST, 44, K_SILENT, 8);
      config_fund(BROADCAST, 48, K_CREATE, 6);
      config_fund(BROADCAST, 49, K_REDEEM, 6);
      config_fund(BROADCAST, 50, K_BOTH, 6);
      config_fund(BROADCAST, 51, K_CREATE, 6);
      load_quotes(fx_funds);
      rate7 = random_rate();
      fx_write(7, rate7);
      checkpoint("load");

      for (int k = 0; k < 9; k++) begin
        int          kind;
        int          s;
        logic [31:0] data;
        logic [63:0] old_param;
        logic [63:0] new_param;
        logic [23:0] old_rate;
        logic [23:0] new_rate;
        bit          err;
        bit          aborted;
        kind      = k % 3;
        s         = (k * 3) % 8;
        old_rate  = fx_cur[6];
        new_rate  = random_rate();
        old_param = param_cur[s * 64 + 44];
        new_param = param_for_kind(K_SILENT, 8);
        select_slice(s);
        set_wdata_hi(new_param[63:32]);
        busy_traffic(100);
        wait_cycles(100 + urand(64));
        repeat ((k / 3) % 2)
          core_status_check(2'b00, "CORE_STATUS before presetn");
        apb_break();
        fork
          begin
            case (kind)
              0: apb_xfer(1'b0, A_SLICE + 16'(4 * (C_SUM_BID + 40)), '0, data, err, aborted);
              1: begin
                fx_begin(6, new_rate);
                apb_xfer(1'b1, A_FX_RATE + 16'd24, {8'd0, new_rate}, data, err, aborted);
              end
              default: begin
                cfg_begin(s, C_PARAM + 44, new_param);
                apb_xfer(1'b1, A_SLICE + 16'(4 * (C_PARAM + 44)), new_param[31:0], data, err, aborted);
              end
            endcase
          end
          begin
            repeat (k) @(posedge pclk);
            #(0.5 + real'(urand(80)) / 10.0);
            want_presetn = 1'b0;
            #40.0;
            want_presetn = 1'b1;
          end
        join
        apb_forget();

        // first access after presetn, then reads that must return their own data
        apb_read_check(A_FX_RATE + 16'd28, {8'd0, rate7}, 32'h00FF_FFFF, "first read after presetn");
        apb_read_check(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after presetn");
        slice_check(s, C_PARAM + 40, "param read after presetn");
        slice_check(s, C_SUM_BID + 40, "sum read after presetn");
        slice_check((s + 1) % 8, C_QUOTE + 40, "quote read after presetn");
        apb_read_check(A_SLICE_SEL, 32'((s + 1) % 8), 32'h0000_0107, "SLICE_SEL after presetn");

        // the interrupted write happened once or not at all
        if (kind == 1) begin
          apb_read_ok(A_FX_RATE + 16'd24, data);
          if (data[23:0] == new_rate) begin
            value_settle(1024 + 6, cyc + 40);
          end else if (data[23:0] == old_rate) begin
            fx_undo(6, old_rate);
          end else begin
            fail($sformatf("FX_RATE[6] after presetn: 0x%06h, neither 0x%06h nor 0x%06h", data[23:0], old_rate, new_rate));
          end
        end else if (kind == 2) begin
          logic [63:0] seen;
          slice_read(s, C_PARAM + 44, seen);
          if (seen == new_param) begin
            value_settle(s * 64 + 44, cyc + 16);
          end else if (seen == old_param) begin
            value_drop_last(s * 64 + 44);
            param_cur[s * 64 + 44] = old_param;
            cur_tab[s * 64 + 44]   = old_param[55:52];
          end else begin
            fail($sformatf("parameter word after presetn: 0x%016h, neither old 0x%016h nor new 0x%016h", seen, old_param, new_param));
          end
        end
        stop_traffic();
        checkpoint("after presetn");
      end
      counters_check("reset_apb end");
    endtask

    // ==========================================================================
    // Test: reset_tap
    // ==========================================================================

    task core_status_check(logic [1:0] expected, string what);
      apb_read_check(A_CORE_STATUS, {30'd0, expected}, 32'h0000_0003, what);
    endtask

    task test_reset_tap();
      bit b;
      watchdog_us = 60.0;
      power_on(1'b1);
      wait_cycles(30);
      tck_run = 1'b1;
      tap_idcode_check("after trst_n with TCK stopped");
      core_status_check(2'b00, "CORE_STATUS after power-on");
      setup_small();
      busy_traffic(100);

      // trst_n with TCK stopped, in Shift-DR of BYPASS
      tap_set_ir(IR_BYPASS);
      tap_go(1'b1);
      tap_go(1'b0);
      tap_go(1'b0);
      repeat (3)
        tap_step(1'b0, 1'b1, b);
      tck_run = 1'b0;
      #35.0;
      want_tms = 1'b1;
      want_trst_n = 1'b0;
      #30.0;
      want_trst_n = 1'b1;
      #7.0;
      tck_run = 1'b1;
      tap_idcode_check("trst_n with TCK stopped in Shift-DR");
      core_status_check(2'b00, "CORE_STATUS after trst_n");

      // one TCK cycle of trst_n in Shift-IR, TCK running
      tap_go(1'b1);
      tap_go(1'b1);
      tap_go(1'b0);
      tap_go(1'b0);
      tap_step(1'b0, 1'b1, b);
      tap_step(1'b0, 1'b0, b);
      @(negedge tck);
      #3.0;
      want_tms = 1'b1;
      want_trst_n = 1'b0;
      #20.0;
      want_trst_n = 1'b1;
      tap_idcode_check("trst_n of one TCK cycle in Shift-IR");

      // start register written 0 and then reset: no BIST
      tap_set_ir(IR_MBIST_START);
      begin
        logic [79:0] out;
        tap_dr(1, '0, out);
      end
      tck_run = 1'b0;
      #35.0;
      want_trst_n = 1'b0;
      #15.0;
      want_trst_n = 1'b1;
      tck_run = 1'b1;
      tap_idcode_check("trst_n after MBIST_START 0");
      wait_cycles(200);
      core_status_check(2'b00, "CORE_STATUS after the TAP resets");
      stop_traffic();
      checkpoint("after TAP resets");
      counters_check("reset_tap end");
    endtask

    // ==========================================================================
    // Test: reset_all
    // ==========================================================================

    task test_reset_all();
      watchdog_us = 100.0;
      power_on(1'b0);
      tap_reset_idle();
      setup_small();
      fx_write(7, random_rate());
      for (int k = 0; k < 8; k++) begin
        logic [31:0] quiet_seq;
        logic [31:0] data;
        bit          err;
        bit          aborted;
        real         t_assert;
        busy_traffic(50 + urand(51));
        wait_cycles(150 + urand(100));

        // TAP left in Shift-DR
        tap_set_ir((k % 2 == 0) ? IR_BYPASS : IR_MBIST_STATUS);
        tap_go(1'b1);
        tap_go(1'b0);
        tap_go(1'b0);

        select_slice(k);
        repeat (k % 2)
          core_status_check(2'b00, "CORE_STATUS before all resets");
        apb_break();
        fork
          begin
            if (k % 2 == 0) begin
              logic [23:0] rate;
              rate = random_rate();
              fx_begin(3, rate);
              apb_xfer(1'b1, A_FX_RATE + 16'd12, {8'd0, rate}, data, err, aborted);
            end else begin
              apb_xfer(1'b0, A_SLICE + 16'(4 * (C_SUM_ASK + 40)), '0, data, err, aborted);
            end
          end
          begin
            repeat (k) @(posedge pclk);
            #(0.2 + real'(urand(95)) / 10.0);
            t_assert = $realtime;
            core_reset_assert();
            want_presetn = 1'b0;
            want_trst_n  = 1'b0;
            want_tms     = 1'b1;
            fork
              begin
                #20.0;
                want_trst_n = 1'b1;
                tap_idcode_check("IDCODE after all resets");
              end
              begin
                #40.0;
                want_presetn = 1'b1;
                apb_forget();
                apb_read_check(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after all resets");
              end
              begin
                #(45.0 * clk_period);
                quiet_seq = push_quiet_words();
                #(64.0 * clk_period - ($realtime - t_assert));
                core_reset_release();
              end
            join
          end
        join

        wait_link_ready();
        quiet_flags_check(quiet_seq, "after all resets");
        apb_read_check(A_FX_RATE + 16'd12, {8'd0, FX_ONE}, 32'h00FF_FFFF, "FX_RATE[3] after all resets");
        apb_read_check(A_FX_RATE + 16'd28, {8'd0, FX_ONE}, 32'h00FF_FFFF, "FX_RATE[7] after all resets");
        core_status_check(2'b00, "CORE_STATUS after all resets");
        slice_check(k, C_SUM_BID + 40, "sum of a quiet fund after all resets");
        checkpoint_check("after all resets", 1'b1);
        recover_small(1'b0);
      end
      counters_check("reset_all end");
    endtask

    // ==========================================================================
    // Sums under traffic
    // ==========================================================================

    function logic [31:0] seq_at(longint at_cyc);
      for (int i = quote_cyc.size() - 1; i >= 0; i--)
        if (quote_cyc[i] <= at_cyc)
          return seq_base + i;
      return seq_base - 1;
    endfunction

    // Is the value one that the sum held between two points of the quote stream?
    function bit sum_seen(int g, bit ask, logic [31:0] lo, logic [31:0] hi, logic [45:0] value);
      sum_rec_t r;
      for (int i = 0; i < sum_hist[g].size(); i++) begin
        r = sum_hist[g][i];
        if (r.seq > hi)
          break;
        if (r.seq <= lo && i + 1 < sum_hist[g].size() && sum_hist[g][i + 1].seq <= lo)
          continue;
        if ((ask ? r.ask : r.bid) == value)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // A write of (bid, ask) landed after the quote at some cut in [lo, hi]:
    // the sums now hold it plus every update after the cut.
    function bit cut_matches(int g, logic [31:0] lo, logic [31:0] hi, bit use_bid, bit use_ask,
                                       logic [45:0] wrote_bid, logic [45:0] wrote_ask,
                                       logic [45:0] seen_bid, logic [45:0] seen_ask);
      sum_rec_t last;
      sum_rec_t r;
      last = sum_hist[g][$];
      for (int i = 0; i < sum_hist[g].size(); i++) begin
        r = sum_hist[g][i];
        if (r.seq > hi)
          break;
        if (r.seq <= lo && i + 1 < sum_hist[g].size() && sum_hist[g][i + 1].seq <= lo)
          continue;
        if ((!use_bid || wrote_bid + last.bid - r.bid == seen_bid) &&
            (!use_ask || wrote_ask + last.ask - r.ask == seen_ask))
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function void sum_resolve(int g, logic [45:0] bid, logic [45:0] ask);
      sum_rec_t r;
      r.seq   = last_seq;
      r.known = 1'b1;
      r.bid   = bid;
      r.ask   = ask;
      sum_hist[g].push_back(r);
    endfunction

    task raw_slice_write(int slice, int addr, logic [63:0] data, output logic [31:0] lo, output logic [31:0] hi);
      bit err;
      select_slice(slice);
      set_wdata_hi(data[63:32]);
      apb_write(A_SLICE + 16'(4 * addr), data[31:0], err);
      if (err)
        fail($sformatf("slice write of 0x%03h answered pslverr", addr));
      lo = seq_at(apb_start_cyc - 64);
      hi = last_seq;
    endtask

    // ==========================================================================
    // Test: config
    // ==========================================================================

    task test_config();
      logic [31:0] data;
      logic [63:0] wide;
      logic [31:0] lo;
      logic [31:0] hi;
      bit          err;
      int          funds [$];
      logic [15:0] unmapped [6];
      int          unused_words [3];
      unmapped     = '{16'h0014, 16'h003C, 16'h0080, 16'h3FFC, 16'h6000, 16'hFFFC};
      unused_words = '{'h405, 'h5A5, 'h7FF};
      watchdog_us = 100.0;
      power_on(1'b0);

      // top registers
      apb_read_check(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
      apb_read_check(A_ID + 16'd2, ID_VALUE, 32'hFFFF_FFFF, "ID with paddr[1:0] set");
      apb_read_check(A_CORE_STATUS, 32'd0, 32'h0000_0003, "CORE_STATUS after reset");
      apb_write_ok(A_SLICE_SEL, 32'h105);
      apb_read_check(A_SLICE_SEL, 32'h105, 32'h0000_0107, "SLICE_SEL");
      apb_write_ok(A_SLICE_SEL, 32'h3);
      apb_read_check(A_SLICE_SEL, 32'h3, 32'h0000_0107, "SLICE_SEL");
      sel_cache = 3;
      data = $urandom;
      apb_write_ok(A_WDATA_HI, data);
      apb_read_check(A_WDATA_HI, data, 32'hFFFF_FFFF, "WDATA_HI");
      wdata_hi_cache = data;
      wdata_hi_valid = 1'b1;
      for (int c = 0; c < 16; c++)
        apb_read_check(A_FX_RATE + 16'(4 * c), {8'd0, FX_ONE}, 32'h00FF_FFFF, "FX_RATE after reset");
      foreach (unmapped[i]) begin
        logic [15:0] addr;
        addr = unmapped[i];
        apb_read(addr, data, err);
        if (!err || data != 0)
          fail($sformatf("read of unmapped 0x%04h: data 0x%08h pslverr %0d", addr, data, err));
        apb_write(addr, $urandom, err);
        if (!err)
          fail($sformatf("write of unmapped 0x%04h did not answer pslverr", addr));
      end
      apb_read_check(A_SLICE_SEL, 32'h3, 32'h0000_0107, "SLICE_SEL after unmapped writes");

      // tables: silent funds 0..15, flagging funds 16..23, wrap funds 30 and 31
      load_paired(12);
      plan[48] = entry(30, 1);
      plan[49] = entry(31, 1);
      load_pairs(BROADCAST, 24, 1);
      set_descriptor(BROADCAST, 12, run(48, 2));
      sum_clear(BROADCAST);
      for (int f = 0; f < 16; f++)
        config_fund(BROADCAST, f, K_SILENT, 0);
      for (int f = 16; f < 24; f += 2)
        config_fund(BROADCAST, f, K_CREATE, 2);
      for (int f = 17; f < 24; f += 2)
        config_fund(BROADCAST, f, K_REDEEM, 2);
      config_fund(BROADCAST, 30, K_CREATE, 2);
      config_fund(BROADCAST, 31, K_REDEEM, 2);
      for (int f = 0; f < 24; f++)
        funds.push_back(f);
      funds.push_back(30);
      funds.push_back(31);
      load_quotes(funds);
      checkpoint("load");

      // FX table
      for (int c = 8; c < 16; c++)
        fx_write(c, random_rate());
      fx_write(2, random_rate());
      for (int c = 0; c < 16; c++)
        apb_read_check(A_FX_RATE + 16'(4 * c), {8'd0, fx_cur[c]}, 32'h00FF_FFFF, "FX_RATE");
      checkpoint("FX writes");

      // each slice its own words
      for (int s = 0; s < 8; s++) begin
        config_fund(s, 60, K_SILENT, 9);
        slice_write(s, 200, {$urandom, $urandom});
        slice_write(s, 'h100 + 450, {$urandom, $urandom});
        slice_write(s, C_QUOTE + 61, {16'($urandom), quote_for_kind(K_RANDOM)});
      end
      for (int s = 0; s < 8; s++) begin
        slice_check(s, C_PARAM + 60, "parameter word");
        slice_check(s, 200, "index word");
        slice_check(s, 'h100 + 450, "membership word");
        slice_check(s, C_QUOTE + 61, "quote word written by configuration");
        slice_check(s, C_QUOTE + 20, "quote word written by the ETF link");
      end

      // quote word bits 63:48
      apb_write_ok(A_SLICE_SEL, 32'h0);
      sel_cache = 0;
      apb_write_ok(A_WDATA_HI, 32'hFFFF_E22E);
      wdata_hi_cache = 32'hFFFF_E22E;
      wdata_hi_valid = 1'b1;
      cfg_begin(0, C_QUOTE + 55, 64'hFFFF_E22E_6854_36A0);
      apb_write_ok(A_SLICE + 16'(4 * (C_QUOTE + 55)), 32'h6854_36A0);
      cfg_end(0, C_QUOTE + 55, 64'hFFFF_E22E_6854_36A0);
      apb_read_check(A_SLICE + 16'(4 * (C_QUOTE + 55)), 32'h6854_36A0, 32'hFFFF_FFFF, "quote word 0.55 [31:0]");
      apb_read_check(A_RDATA_HI, 32'hFFFF_E22E, 32'hFFFF_FFFF, "quote word 0.55 [63:32] in RDATA_HI");
      slice_write(0, C_QUOTE + 14, {16'hA5C3, quote_for_kind(K_SILENT)});
      slice_check(0, C_QUOTE + 14, "quote word 0.14 written by configuration");
      push_etf(14, quote_for_kind(K_SILENT));
      wait_etf_drained();
      wait_cycles(8);
      slice_check(0, C_QUOTE + 14, "quote word 0.14 after an ETF quote");

      // An ETF quote for the fund in every cycle puts a write of the word at
      // every edge, so the read takes the same-edge forward path.
      slice_write(0, C_QUOTE + 14, {16'h5A3C, quote_for_kind(K_SILENT)});
      begin
        logic [47:0] streamed [$];
        logic [31:0] low;
        logic [31:0] high;
        int          left;
        bit          found;
        for (int i = 0; i < 300; i++) begin
          streamed.push_back(quote_for_kind(K_SILENT));
          push_etf(14, streamed[i]);
        end
        wait_cycles(10);
        apb_read_ok(A_SLICE + 16'(4 * (C_QUOTE + 14)), low);
        left = etf_queue.size();
        apb_read_ok(A_RDATA_HI, high);
        if (left == 0)
          fail("bench: the ETF stream ended before the quote word was read");
        found = 1'b0;
        foreach (streamed[i])
          if ({high, low} == {16'd0, streamed[i]})
            found = 1'b1;
        if (!found)
          fail($sformatf("quote word 0.14 read during an ETF stream to the fund: 0x%08h_%08h is no streamed quote with [63:48] = 0", high, low));
        wait_etf_drained();
      end
      wait_cycles(8);
      slice_check(0, C_QUOTE + 14, "quote word 0.14 after an ETF stream");

      // Quote-word writes meet a stream of ETF quotes into the same slice.
      // The stream goes to the silent funds, so the configuration value
      // must stand once it ends. The write reaches the slice about 30 cycles
      // into the stream, and 64 words keep it there with room to spare.
      set_wdata_hi($urandom | 32'h8000_0000);
      for (int s = 0; s < 8; s++) begin
        logic [63:0] word;
        word = {wdata_hi_cache, $urandom};
        select_slice(s);
        for (int i = 0; i < 64; i++)
          push_etf(s * 64 + urand(16), quote_for_kind(K_SILENT));
        wait_cycles(2);
        slice_write(s, C_QUOTE + 62, word);
        wait_etf_drained();
        slice_check(s, C_QUOTE + 62, "quote word written during an ETF stream");
      end

      slice_write(3, C_SUM_BID + 63, {18'h2_AAAA, 46'h2000_0001_2345});
      slice_write(3, C_SUM_ASK + 63, {18'h1_5555, 46'h1234_5678_9ABC});
      slice_check(3, C_SUM_BID + 63, "negative bid sum");
      slice_check(3, C_SUM_ASK + 63, "positive ask sum");

      // counters
      for (int i = 0; i < 3; i++)
        void'(push_quote(i, rand_delta(11), rand_delta(11)));
      checkpoint("three quotes");
      counters_check("counters");
      slice_write(BROADCAST, C_RETIRE_COUNT, 64'($urandom));
      slice_write(2, C_FLAG_COUNT, 64'($urandom));
      slice_write(5, C_RETIRED_SEQ, 64'($urandom));
      slice_check(5, C_RETIRED_SEQ, "RETIRED_SEQ after a write");
      foreach (unused_words[i]) begin
        int addr;
        addr = unused_words[i];
        slice_write(6, addr, {$urandom, $urandom});
        slice_read(6, addr, wide);
        if (wide != 0)
          fail($sformatf("unmapped slice word 0x%03h read 0x%016h", addr, wide));
      end
      counters_check("counters after clears");

      // sums read and written while their funds are updated
      qs_list = '{0, 1, 2, 3, 4, 5, 6, 7};
      qs_bits = 11;
      qs_pct  = 100;
      qs_on   = 1'b1;
      wait_cycles(200);
      for (int i = 0; i < 8; i++) begin
        int g;
        bit ask;
        g   = 2 * 64 + i % 4;
        ask = i % 2;
        slice_read(2, (ask ? C_SUM_ASK : C_SUM_BID) + i % 4, wide);
        lo = seq_at(slice_read_cyc - 64);
        hi = last_seq;
        if (wide[63:46] != {18{wide[45]}})
          fail($sformatf("sum read 0x%016h is not sign-extended", wide));
        if (!sum_seen(g, ask, lo, hi, wide[45:0]))
          fail($sformatf("%s sum of fund 2.%0d read under traffic 0x%012h is no value it held", ask ? "ask" : "bid", i % 4, wide[45:0]));
      end
      begin
        logic [45:0] bid_value;
        logic [45:0] ask_value;
        logic [31:0] lo_ask;
        logic [31:0] hi_ask;
        bid_value = 46'($signed(24'($urandom)));
        ask_value = 46'($signed(24'($urandom)));
        raw_slice_write(1, C_SUM_BID + 4, {18'($urandom), bid_value}, lo, hi);
        raw_slice_write(6, C_SUM_ASK + 7, {18'($urandom), ask_value}, lo_ask, hi_ask);
        qs_on = 1'b0;
        wait_quiet(64);
        slice_read(1, C_SUM_BID + 4, wide);
        if (!cut_matches(1 * 64 + 4, lo, hi, 1'b1, 1'b0, bid_value, '0, wide[45:0], '0))
          fail($sformatf("bid sum of fund 1.4 written under traffic reads 0x%012h", wide[45:0]));
        sum_resolve(1 * 64 + 4, wide[45:0], sum_hist[1 * 64 + 4][$].ask);
        slice_read(6, C_SUM_ASK + 7, wide);
        if (!cut_matches(6 * 64 + 7, lo_ask, hi_ask, 1'b0, 1'b1, '0, ask_value, '0, wide[45:0]))
          fail($sformatf("ask sum of fund 6.7 written under traffic reads 0x%012h", wide[45:0]));
        sum_resolve(6 * 64 + 7, sum_hist[6 * 64 + 7][$].bid, wide[45:0]);
      end
      checkpoint("sum writes under traffic");

      // SUM_CLEAR while the same funds are updated
      qs_on = 1'b1;
      wait_cycles(150);
      raw_slice_write(BROADCAST, C_SUM_CLEAR, 64'($urandom), lo, hi);
      wait_cycles(40);
      qs_on = 1'b0;
      wait_quiet(64);
      for (int i = 0; i < 16; i++) begin
        int          s;
        int          g;
        logic [63:0] bid;
        logic [63:0] ask;
        s = (i < 8) ? 5 : 0;
        g = s * 64 + i;
        slice_read(s, C_SUM_BID + i, bid);
        slice_read(s, C_SUM_ASK + i, ask);
        if (!cut_matches(g, lo, hi, 1'b1, 1'b1, '0, '0, bid[45:0], ask[45:0]))
          fail($sformatf("fund %0d.%0d after SUM_CLEAR under traffic: bid 0x%012h ask 0x%012h fit no cut", s, i, bid[45:0], ask[45:0]));
        sum_resolve(g, bid[45:0], ask[45:0]);
      end
      for (int g = 0; g < 512; g++) begin
        if (g % 64 < 16 && !((g / 64 == 5 && g % 64 < 8) || (g / 64 == 0 && g % 64 >= 8))) begin
          sum_rec_t r;
          r       = sum_hist[g][$];
          r.known = 1'b0;
          sum_hist[g].push_back(r);
        end else if (g % 64 >= 16) begin
          sum_resolve(g, '0, '0);
        end
      end
      checkpoint("SUM_CLEAR under traffic");
      sum_clear(BROADCAST);

      // parameter and table writes while flagging funds are updated
      qs_list = '{8, 9, 10, 11};
      qs_on   = 1'b1;
      wait_cycles(100);
      config_fund(BROADCAST, 16, K_CREATE, 2);
      config_fund(BROADCAST, 19, K_REDEEM, 2);
      slice_write(BROADCAST, 100, {4{EMPTY_RUN}});
      slice_write(3, 'h100 + 400, {$urandom, $urandom});
      config_fund(5, 17, K_REDEEM, 2);
      wait_cycles(100);
      qs_on = 1'b0;
      checkpoint("parameter writes under traffic");
      slice_check(0, 100, "index word written under traffic");
      slice_check(3, 'h100 + 400, "membership word written under traffic");
      slice_check(5, C_PARAM + 17, "parameter word written under traffic");

      // sums wrap at 46 bits
      slice_write(BROADCAST, C_SUM_ASK + 30, {18'd0, 46'h1FFF_FFFF_FFFB});
      slice_write(BROADCAST, C_SUM_BID + 31, {18'd0, 46'h2000_0000_0003});
      void'(push_quote(12, -20'sd50, 20'sd100));
      checkpoint("sum wrap");
      for (int s = 0; s < 8; s++) begin
        if (!sum_hist[s * 64 + 30][$].ask[45])
          fail($sformatf("bench: ask sum of fund %0d.30 did not wrap in the model: 0x%012h", s, sum_hist[s * 64 + 30][$].ask));
      end
      counters_check("config end");
    endtask

    // ==========================================================================
    // Test: ordering
    // ==========================================================================

    function bit waits_open();
      for (int g = 0; g < 512; g++)
        if (wait_armed[g])
          return 1'b1;
      return 1'b0;
    endfunction

    // The slices clear the steal counter with the core reset, so a drain read
    // of a saturated bank comes at one phase of the 32-cycle frame after the
    // rst_n release (held read at edge 42, flag sampled at edge 52). Merge
    // arbitration would move the flag, so only one slice may flag at a time.
    localparam int STEAL_PHASE = 20;

    function void steal_phase_check(int g);
      longint phase;
      if (wait_seen[g] < 0) begin
        fail($sformatf("fund %0d.%0d sent no flag, so the steal phase was not measured", g / 64, g % 64));
        return;
      end
      phase = (fl_last_cyc[g] - rst_rise_cyc) % 32;
      note($sformatf("fund %0d.%0d flagged %0d cycles after the rst_n release (phase %0d of 32)", g / 64, g % 64, fl_last_cyc[g] - rst_rise_cyc, phase));
      if (phase != STEAL_PHASE)
        fail($sformatf("fund %0d.%0d flagged at phase %0d of the steal frame after reset, expected %0d", g / 64, g % 64, phase, STEAL_PHASE));
    endfunction

    task test_ordering();
      int kinds [64];
      int currencies [64];
      watchdog_us = 60.0;
      power_on(1'b0);
      for (int f = 0; f < 64; f++) begin
        kinds[f]      = (f == 0) ? K_SILENT : (f % 3 == 0) ? K_CREATE : (f % 3 == 1) ? K_REDEEM : K_BOTH;
        currencies[f] = (f == 0) ? 0 : (f == 2) ? 5 : 1;
      end
      for (int e = 80; e < 100; e++)
        plan[e] = entry(e % 64, 1 + urand(1024));
      plan[80] = entry(2, 1 + urand(1024));
      plan[81] = entry(3, 1 + urand(1024));
      plan[84] = entry(3, 1 + urand(1024));
      plan[88] = entry(0, 1 + urand(1024));
      for (int e = 90; e < 98; e++)
        plan[e] = entry(e - 86, 1 + urand(1024));
      load_pairs(BROADCAST, 40, 10);
      slice_write(BROADCAST, 5, {run(90, 8), run(88, 1), run(84, 1), run(80, 2)});
      sum_clear(BROADCAST);
      config_all(kinds, currencies);
      load_quotes(all_funds);
      checkpoint("load");

      // back-to-back quotes and ETF quotes on one fund while the drain is busy
      fr_mode = 2;
      for (int it = 0; it < 16; it++) begin
        int s;
        s = urand(8);
        fr_pct = 40 + urand(61);
        fx_write(1, random_rate());
        void'(push_quote(20, rand_delta(11), rand_delta(11)));
        void'(push_quote(21, rand_delta(11), rand_delta(11)));
        push_etf(s * 64 + 3, quote_for_kind(fund_kind[s * 64 + 3]));
        void'(push_quote(21, rand_delta(11), rand_delta(11)));
        push_etf(s * 64 + 3, quote_for_kind(fund_kind[s * 64 + 3]));
        void'(push_quote(20, rand_delta(11), rand_delta(11)));
        void'(push_quote(23, rand_delta(11), rand_delta(11)));
        push_etf(s * 64 + 2, quote_for_kind(fund_kind[s * 64 + 2]));
        void'(push_quote(21, rand_delta(11), rand_delta(11)));
        wait_cycles(urand(80));
      end
      fr_mode = 0;
      checkpoint("back-to-back updates of one fund");

      // a dirty fund waits at most about 2,048 cycles while its own bank is saturated
      qs_list = '{22};
      qs_bits = 11;
      qs_pct  = 100;
      qs_on   = 1'b1;
      wait_cycles(300);
      for (int round = 0; round < 2; round++) begin
        longint start;
        for (int s = 0; s < 8; s++) begin
          if (round == 0 && s != 5)
            continue;
          wait_armed[s * 64 + 2] = 1'b1;
          wait_from[s * 64 + 2]  = -1;
          wait_seen[s * 64 + 2]  = -1;
          push_etf(s * 64 + 2, quote_for_kind(fund_kind[s * 64 + 2]));
        end
        start = cyc;
        while (cyc - start < 2400 && waits_open())
          @(posedge clk);
        for (int s = 0; s < 8; s++) begin
          if (round == 0 && s != 5)
            continue;
          note($sformatf("fund %0d.2 flagged %0d cycles after its ETF quote with bank 0 saturated", s, wait_seen[s * 64 + 2]));
          if (wait_seen[s * 64 + 2] < 0 || wait_seen[s * 64 + 2] > 2100)
            fail($sformatf("fund %0d.2 waited %0d cycles for evaluation with its bank saturated (bound 2,100)", s, wait_seen[s * 64 + 2]));
          if (round == 0)
            steal_phase_check(s * 64 + 2);
          wait_armed[s * 64 + 2] = 1'b0;
        end
      end

      // every fund of bank 0 dirty at once
      begin
        longint start;
        longint worst;
        for (int g = 0; g < 512; g++) begin
          wait_armed[g] = (g % 2 == 0) && (g % 64 != 0) && (g % 64 != 2);
          wait_from[g]  = cyc;
          wait_seen[g]  = -1;
        end
        fx_write(1, random_rate());
        start = cyc;
        while (cyc - start < 2400 && waits_open())
          @(posedge clk);
        worst = 0;
        for (int g = 0; g < 512; g++) begin
          if ((g % 2 == 0) && (g % 64 != 0) && (g % 64 != 2)) begin
            if (wait_seen[g] < 0 || wait_seen[g] > 2200)
              fail($sformatf("fund %0d.%0d waited %0d cycles after an FX sweep with bank 0 saturated (bound 2,200)", g / 64, g % 64, wait_seen[g]));
            if (wait_seen[g] > worst)
              worst = wait_seen[g];
            wait_armed[g] = 1'b0;
          end
        end
        note($sformatf("FX sweep with bank 0 saturated: last even fund flagged after %0d cycles", worst));
      end
      qs_on = 1'b0;
      checkpoint("wait bound");
      counters_check("ordering end");
    endtask

    // ==========================================================================
    // Test: runs
    // ==========================================================================

    int perm [64];

    function void make_perm();
      for (int i = 0; i < 64; i++)
        perm[i] = i;
      for (int i = 63; i > 0; i--) begin
        int j;
        int t;
        j       = urand(i + 1);
        t       = perm[i];
        perm[i] = perm[j];
        perm[j] = t;
      end
    endfunction

    // every fund that the quote touched sent exactly one flag
    function void expect_touched(logic [31:0] seq, string what);
      for (int g = 0; g < 512; g++) begin
        if (ev_count[g][1] > 0) begin
          if (fl_count[g] != 1)
            fail($sformatf("%s: fund %0d.%0d sent %0d flags, expected one", what, g / 64, g % 64, fl_count[g]));
          else if (fl_last[g][12:11] != 2'd1 || !(fl_last[g][95:64] == seq || fl_last[g][95:64] == seq - 1 || fl_last[g][95:64] == 0))
            fail($sformatf("%s: %s, expected cause 1 and sequence 0x%08h", what, flag_text(fl_last[g]), seq));
        end else begin
          expect_none(g, what);
        end
      end
    endfunction

    task test_runs();
      logic [15:0] descs [16];
      int          order [$];
      int          kinds [64];
      int          currencies [64];
      watchdog_us = 80.0;
      power_on(1'b0);
      make_perm();
      for (int e = 0; e < 1024; e++)
        plan[e] = entry(perm[e % 64], 1 + urand(1 << 14));
      load_pairs(BROADCAST, 0, 48);
      load_pairs(BROADCAST, 496, 16);

      // slice 5 holds the first eight entries in another order
      for (int e = 0; e < 8; e++)
        plan[e] = entry(perm[(e + 3) % 8], 1 + urand(1 << 14));
      load_pairs(5, 0, 4);

      descs = '{run(5, 1), run(6, 3), run(8, 2), run(10, 63), run(20, 0), EMPTY_RUN, run(1020, 10), run(1022, 0),
                run(1023, 63), run(992, 4), run(1, 5), run(0, 0), run(1023, 1), run(40, 17), run(32, 0), run(90, 6)};
      for (int w = 0; w < 4; w++)
        slice_write(BROADCAST, w, {descs[4 * w + 3], descs[4 * w + 2], descs[4 * w + 1], descs[4 * w]});
      set_descriptor(2, 0, run(11, 7));
      set_descriptor(6, 5, run(50, 2));
      set_descriptor(1, 11, EMPTY_RUN);
      set_descriptor(3, 14, run(1000, 0));

      sum_clear(BROADCAST);
      for (int f = 0; f < 64; f++) begin
        kinds[f]      = (f % 3 == 0) ? K_CREATE : (f % 3 == 1) ? K_REDEEM : K_BOTH;
        currencies[f] = 0;
      end
      config_all(kinds, currencies);
      load_quotes(all_funds);
      checkpoint("load");

      // one quote at a time
      for (int i = 0; i < 16; i++)
        order.push_back(i);
      order.shuffle();
      foreach (order[k]) begin
        logic [31:0] seq;
        seq = push_quote(order[k], rand_delta(11), rand_delta(11));
        wait_quote_taken(seq);
        wait_quiet(128);
        expect_touched(seq, $sformatf("instrument %0d", order[k]));
        checkpoint_check($sformatf("instrument %0d", order[k]), 1'b1);
        if (order[k] == 5)
          slice_check(0, C_RETIRED_SEQ, "RETIRED_SEQ after an empty run");
      end

      // back to back, so that the quote FIFO fills behind long runs
      for (int i = 0; i < 40; i++)
        void'(push_quote(urand(16), rand_delta(11), rand_delta(11)));
      checkpoint("runs back to back");
      counters_check("runs end");

      // A core reset keeps the parameter words but clears the currency
      // table, so an FX change of currency 0 sweeps every fund and one of
      // currency 2 sweeps none.
      wait_cycles(400);
      core_reset_assert();
      wait_cycles(64);
      core_reset_release();
      wait_link_ready();

      // The APB side sees the core leave reset some pclk cycles after the
      // links do, and an earlier FX write would answer pslverr.
      wait_cycles(100);
      fx_write(0, random_rate());
      wait_quiet(128);
      for (int g = 0; g < 512; g++)
        if (sum_hist[g][$].known && param_known[g] && quote_known[g])
          expect_one(g, 3, retired_now(), "FX sweep of currency 0 after a core reset");
      checkpoint_check("FX sweep of currency 0 after a core reset", 1'b1);
      fx_write(2, random_rate());
      wait_quiet(128);
      for (int g = 0; g < 512; g++)
        expect_none(g, "FX sweep of currency 2 after a core reset");
      checkpoint_check("FX sweep of currency 2 after a core reset", 1'b1);
    endtask

    // ==========================================================================
    // Test: bist
    // ==========================================================================

    task test_bist();
      logic [79:0] out;
      logic [72:0] status;
      logic [31:0] data;
      logic [31:0] seq;
      logic [79:0] pattern;
      bit          running_seen;
      longint      start;
      int          funds [$];
      logic [3:0]  codes [4];
      watchdog_us = 60.0;
`ifdef BENCH_BIST_FAULT
      bist_fail_model[9 * 5 + 2] = 1'b1;
      note("slice 5 u_member1 read data bit 37 stuck at 1");
`endif
      power_on(1'b0);

      // instructions other than BIST
      tap_reset_idle();
      tap_idcode_check("IDCODE after Test-Logic-Reset");
      tap_set_ir(IR_IDCODE);
      tap_dr(32, '0, out);
      if (out[31:0] != IDCODE_VALUE)
        fail($sformatf("IDCODE instruction shifted out 0x%08h", out[31:0]));
      pattern = {$urandom, $urandom, $urandom};
      codes = '{IR_BYPASS, 4'b0101, 4'b0000, 4'b1110};
      foreach (codes[i]) begin
        logic [3:0] code;
        code = codes[i];
        tap_set_ir(code);
        tap_dr(24, pattern, out);
        if (out[0] !== 1'b0 || out[23:1] != pattern[22:0])
          fail($sformatf("instruction %b does not act as BYPASS: shifted out 0x%06h for 0x%06h", code, out[23:0], pattern[23:0]));
      end
      tap_mbist_status(status);
      if (status[0] !== 1'b0)
        fail("MBIST_STATUS shows done before any BIST run");
      core_status_check(2'b00, "CORE_STATUS before BIST");

      // March C- on all 72 macros
      tap_set_ir(IR_MBIST_START);
      tap_dr(1, 80'd1, out);

      // The run is timed from the falling edge of tck in Update-DR, where
      // the start register rises, half a tck period before tap_dr returns.
      start = cyc - longint'($ceil(($realtime - last_negedge) / clk_period));
      running_seen = 1'b0;
      data = '0;
      while (data[0] != 1'b1) begin
        apb_read_ok(A_CORE_STATUS, data);
        if (data[1])
          running_seen = 1'b1;
        if (cyc - start > 30000) begin
          fail("BIST did not finish in 30,000 cycles");
          break;
        end
      end
      note($sformatf("BIST done after about %0d cycles", cyc - start));

      // run length
      if (cyc - start < 2560)
        fail($sformatf("CORE_STATUS shows BIST done %0d cycles after the start register rose, fewer than the 2,560 of 10 operations at 256 addresses",
                       cyc - start));
      else if (cyc - start > 2800)
        fail($sformatf("the first CORE_STATUS read that shows BIST done ends %0d cycles after the start register rose, later than 2,800",
                       cyc - start));
      if (!running_seen)
        fail("CORE_STATUS never showed BIST running");
      if (data[1])
        fail("CORE_STATUS shows BIST running and done together");
      tap_mbist_status(status);
      if (status[0] !== 1'b1)
        fail("MBIST_STATUS does not show done");
      for (int s = 0; s < 8; s++)
        for (int k = 0; k < 9; k++)
          if (status[1 + 9 * s + k] !== bist_fail_model[9 * s + k])
            fail($sformatf("BIST fail bit of slice %0d macro %0d is %b, expected %b", s, k, status[1 + 9 * s + k], bist_fail_model[9 * s + k]));
      bist_done_model = 1'b1;
      for (int s = 0; s < 8; s++) begin
        logic [63:0] wide;
        slice_read(s, C_STATUS, wide);
        if (wide[0] !== 1'b1 || wide[9:1] != bist_fail_model[9 * s +: 9])
          fail($sformatf("slice %0d STATUS after BIST: 0x%08h", s, wide[31:0]));
      end

      // trst_n clears the start register, and no new run may begin
      tck_run = 1'b0;
      #35.0;
      want_tms = 1'b1;
      want_trst_n = 1'b0;
      #25.0;
      want_trst_n = 1'b1;
      #5.0;
      tck_run = 1'b1;
      tap_idcode_check("IDCODE after trst_n");
      for (int i = 0; i < 4; i++) begin
        wait_cycles(150);
        core_status_check(2'b01, "CORE_STATUS after trst_n following BIST");
      end
      tap_mbist_status(status);
      if (status[0] !== 1'b1 || status[72:1] != bist_fail_model)
        fail("MBIST_STATUS changed after trst_n");

      // BIST overwrote every table: reload and run one quote
      for (int i = 0; i < 2048; i++)
        index_known[i] = 1'b0;
      for (int i = 0; i < 4096; i++)
        member_known[i] = 1'b0;
      plan[0] = entry(4, 1 + urand(1 << 14));
      plan[1] = entry(7, 1 + urand(1 << 14));
      load_pairs(BROADCAST, 0, 1);
      slice_write(BROADCAST, 0, {EMPTY_RUN, EMPTY_RUN, EMPTY_RUN, run(0, 2)});
      sum_clear(BROADCAST);
      config_fund(BROADCAST, 4, K_CREATE, 0);
      config_fund(BROADCAST, 7, K_REDEEM, 0);
      funds = '{4, 7};
      load_quotes(funds);
      checkpoint("reload after BIST");
      seq = push_quote(0, rand_delta(13), rand_delta(13));
      wait_quote_taken(seq);
      wait_quiet(128);
      for (int s = 0; s < 8; s++) begin
        expect_one(s * 64 + 4, 1, seq, "quote after BIST");
        expect_one(s * 64 + 7, 1, seq, "quote after BIST");
      end
      checkpoint_check("quote after BIST", 1'b1);
      counters_check("bist end");

      // Core reset with done high. The top clears done 5 to 7 clk edges
      // after rst_n falls, and the TAP's synchronized done stays 1 for two
      // more rising edges of tck. rst_n falls 26 ns before the capture edge
      // (the third rising edge of tck from here), so the capture lands in the
      // middle of that 40 ns window.
      tap_set_ir(IR_MBIST_STATUS);
      @(posedge tck);
      fork
        tap_dr(73, {7'd0, 73'($urandom)}, out);
        begin
          #34.0;
          core_reset_assert();
        end
      join
      status = out[72:0];
      if (status[0] !== 1'b1)
        fail("bench: the MBIST_STATUS capture after rst_n missed the window of the synchronized done");
      else if (status[72:1] != bist_fail_model)
        fail($sformatf("MBIST_STATUS captured with done high after rst_n shows fail bits 0x%018h, the run's are 0x%018h",
                       status[72:1], bist_fail_model));
      core_reset_release();
      wait_link_ready();
      wait_cycles(100);
      tap_mbist_status(status);
      if (status[0] !== 1'b0 || status[72:1] != 0)
        fail($sformatf("MBIST_STATUS after a core reset: done %b, fail bits 0x%018h", status[0], status[72:1]));
      core_status_check(2'b00, "CORE_STATUS after a core reset following BIST");
    endtask

    // ==========================================================================
    // Test: random
    // ==========================================================================

    task test_random();
      int         kinds [64];
      int         currencies [64];
      int         instruments;
      int         words [6];
      logic [7:0] masks [6];
      logic [7:0] base;
      watchdog_us = 100.0;
      power_on(1'b0);
      make_perm();
      for (int e = 0; e < 128; e++)
        plan[e] = entry(perm[e % 64], (urand(4) == 0) ? 1 + int'($urandom % (1 << 26)) : 1 + urand(1 << 12));
      load_pairs(BROADCAST, 0, 64);

      // Index words spread over the map. Each word address bit is 0 in
      // some of them and 1 in others.
      masks = '{8'h00, 8'hFF, 8'h0F, 8'hF0, 8'h33, 8'hCC};
      base  = 8'($urandom);
      foreach (words[k])
        words[k] = int'(base ^ masks[k]);
      instruments = 24;
      for (int w = 0; w < instruments / 4; w++) begin
        logic [63:0] word;
        for (int k = 0; k < 4; k++) begin
          int i;
          int length;
          i = 4 * w + k;
          length = 1 + urand(8);
          if (i == 5)
            word[16 * k +: 16] = EMPTY_RUN;
          else if (i % 9 == 2)
            word[16 * k +: 16] = run(urand(65), 0);
          else
            word[16 * k +: 16] = run(urand(128 - length), length);
        end
        slice_write(BROADCAST, words[w], word);
      end
      slice_write(4, words[1], {run(100, 3), run(60, 0), EMPTY_RUN, run(7, 9)});

      // every currency in every slice
      for (int f = 0; f < 64; f++) begin
        int r;
        r = urand(20);
        kinds[f]      = (r < 8) ? K_RANDOM : (r < 11) ? K_CREATE : (r < 14) ? K_REDEEM : (r < 17) ? K_BOTH : K_SILENT;
        currencies[f] = perm[f] % 16;
      end
      sum_clear(BROADCAST);
      for (int f = 0; f < 64; f++)
        config_fund(BROADCAST, f, kinds[f], currencies[f]);
      load_quotes(all_funds);
      checkpoint("load");

      qs_list.delete();
      for (int i = 0; i < instruments; i++)
        qs_list.push_back(4 * words[i / 4] + i % 4);
      es_list.delete();
      for (int i = 0; i < 64; i++)
        es_list.push_back(urand(512));
      for (int phase = 0; phase < 3; phase++) begin
        longint start;
        qs_bits = (phase % 2 == 0) ? 19 : 12;
        qs_pct  = 40 + urand(61);
        es_pct  = 3;
        fr_mode = 2;
        fr_pct  = 40 + urand(61);
        qs_on   = 1'b1;
        es_on   = 1'b1;
        start   = cyc;
        while (cyc - start < 2000) begin
          case (urand(4))
            0: fx_write(urand(16), 24'($urandom));
            1: begin
              int f;
              f = urand(64);
              config_fund(BROADCAST, f, fund_kind[f], int'(param_cur[f][55:52]));
            end
            2: begin
              logic [63:0] wide;
              int          s;
              int          f;
              bit          ask;
              s   = urand(8);
              f   = urand(64);
              ask = urand(2);
              slice_read(s, (ask ? C_SUM_ASK : C_SUM_BID) + f, wide);
              if (!sum_seen(s * 64 + f, ask, seq_at(slice_read_cyc - 400), last_seq, wide[45:0]))
                fail($sformatf("%s sum of fund %0d.%0d read under traffic 0x%012h is no value it held",
                               ask ? "ask" : "bid", s, f, wide[45:0]));
            end
            default: wait_cycles(urand(100));
          endcase
        end
        stop_traffic();
        checkpoint($sformatf("random phase %0d", phase));
      end
      counters_check("random end");
    endtask

    // ==========================================================================
    // Main
    // ==========================================================================

    // ==========================================================================
    // Main
    // ==========================================================================

    task main();
      void'($value$plusargs("test=%s", test_name));
      if ($value$plusargs("seed=%d", seed))
        void'($urandom(seed));
      model_init();
      kinds_init();
      all_funds.delete();
      for (int f = 0; f < 64; f++)
        all_funds.push_back(f);
      for (int e = 0; e < 1024; e++)
        plan[e] = '0;
      if (!$value$plusargs("period_ns=%f", clk_period))
        clk_period = 1.024;
      $display("test %s, clk period %0.3f ns", test_name, clk_period);
      case (test_name)
        "workload":     test_workload();
        "latency":      test_latency();
        "backpressure": test_backpressure();
        "reset_core":   test_reset_core();
        "reset_apb":    test_reset_apb();
        "reset_tap":    test_reset_tap();
        "reset_all":    test_reset_all();
        "config":       test_config();
        "ordering":     test_ordering();
        "runs":         test_runs();
        "bist":         test_bist();
        "random":       test_random();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase
      if (unchecked > 0)
        note($sformatf("%0d flags of funds in an unknown state were not checked", unchecked));
      $display("FIGURE cycles %0d", cyc);
      note($sformatf("%0d quotes, %0d ETF quotes, %0d flags", qc_accepted, etf_accepted, fl_accepted));
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    endtask

  endclass

  milvus_nav_tb_bench bench;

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

  // --------------------------------------------------------------------------
  // Clocks, with phases that never line up
  // --------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.024;
    #0.317;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #2.71;
    forever #5.0 pclk = ~pclk;
  end

  // TCK stops low, so a stop never makes an edge of its own
  initial begin
    #6.13;
    forever begin
      #10.0;
      if (tck_run || tck)
        tck = ~tck;
    end
  end

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    bench = new();
    bench.main();
  end

  initial begin
    #1.0;
    #(bench.watchdog_us * 1000.0);
    $display("ERROR watchdog expired after %0.1f us", bench.watchdog_us);
    $display("BENCH FAIL");
    $finish;
  end

  // Pins that the tests set are copied here rather than written by the
  // class, because Verilator does not re-evaluate all logic after a write to
  // a module variable from class code. The 100 ps grid never meets a clock edge.
  initial begin
    forever begin
      #0.1;
      if (bench != null) begin
        rst_n       = bench.want_rst_n;
        test_mode   = bench.want_test_mode;
        presetn     = bench.want_presetn;
        trst_n      = bench.want_trst_n;
        tms         = bench.want_tms;
        tdi         = bench.want_tdi;
        apb_psel    = bench.want_apb_psel;
        apb_penable = bench.want_apb_penable;
        apb_pwrite  = bench.want_apb_pwrite;
        apb_paddr   = bench.want_apb_paddr;
        apb_pwdata  = bench.want_apb_pwdata;
      end
    end
  end

  // links sampled at the rising edge, driven after it
  always @(posedge clk) begin
    if (bench != null) begin
      bench.clock_edge();
      qc_valid   <= bench.drv_qc_valid;
      qc_data    <= bench.drv_qc_data;
      etf_valid  <= bench.drv_etf_valid;
      etf_data   <= bench.drv_etf_data;
      flag_ready <= bench.drv_flag_ready;
    end
  end

  always @(posedge tck or negedge trst_n)
    if (bench != null)
      bench.tap_edge();

  always @(negedge tck)
    if (bench != null)
      bench.tap_fall();

  always @(negedge trst_n)
    if (bench != null)
      bench.trst_fall();

  always @(tdo)
    if (bench != null)
      bench.tdo_change();

  always @(tdo_en)
    if (bench != null)
      bench.tdo_en_change();

  always @(negedge trst_n) begin
    #1.0;
    if (bench != null)
      bench.trst_low_check();
  end

`ifdef BENCH_BIST_FAULT
  initial
    force dut.u_slice5.u_member1.u_macro.rd_out[37] = 1'b1;
`endif

endmodule
