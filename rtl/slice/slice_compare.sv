// ============================================================================
// slice_compare.sv
// FX and ETF products, cash and arbitrage tests
// ============================================================================

module slice_compare (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,
    // fund taken at this edge
    input  logic             take_valid,
    input  logic [1:0]       take_src,
    input  logic [5:0]       take_fund,
    input  logic [1:0]       take_cause,
    // currencies of the funds each source can deliver
    input  logic [1:0][3:0]  read_currency,
    input  logic [1:0]       wb_param,
    input  logic [3:0]       drain_currency,
    input  logic             wb_take,
    input  logic             drain_issue,
    // retired sequence before and after this edge
    input  logic [31:0]      seq_now,
    input  logic [31:0]      seq_next,
    // bank sums
    input  logic [1:0][45:0] fwd_bid,
    input  logic [1:0][45:0] fwd_ask,
    input  logic [1:0][45:0] read_bid,
    input  logic [1:0][45:0] read_ask,
    // FX change
    input  logic             fx_write,
    input  logic [3:0]       fx_currency,
    input  logic [23:0]      fx_rate,
    // ETF quote write
    input  logic             etf_write,
    input  logic [5:0]       etf_fund,
    input  logic [23:0]      etf_bid,
    input  logic [23:0]      etf_ask,
    // configuration access to quote and parameter words
    input  logic             port_grant,
    input  logic [5:0]       cfg_fund,
    input  logic [63:0]      cfg_wdata,
    input  logic             quote_write_req,
    output logic             quote_write_done,
    input  logic             param_write,
    output logic [63:0]      quote_word,
    output logic [63:0]      param_word,
    // quote macro
    output logic             quote_ren,
    output logic [5:0]       quote_raddr,
    output logic             quote_wen,
    output logic [5:0]       quote_waddr,
    output logic [63:0]      quote_wdata,
    input  logic [63:0]      quote_rdata,
    // parameter macro
    output logic             param_ren,
    output logic [5:0]       param_raddr,
    output logic             param_wen,
    output logic [5:0]       param_waddr,
    output logic [63:0]      param_wdata,
    input  logic [63:0]      param_rdata,
    // flag credits
    input  logic             credit_return,
    output logic             credit_one,
    output logic             credit_two,
    // flag
    output logic             flag_valid,
    output logic [5:0]       flag_fund,
    output logic             flag_create,
    output logic             flag_redeem,
    output logic [1:0]       flag_cause,
    output logic [50:0]      flag_margin,
    output logic [31:0]      flag_seq
);

    localparam logic [23:0] RATE_ONE = 24'h100000;
    localparam int          CREDITS  = 12;

    // three rows to two, the carries one place up
    function automatic logic [1:0][57:0] compress(
        input logic [57:0] first,
        input logic [57:0] second,
        input logic [57:0] third
    );
        compress[0] = first ^ second ^ third;
        compress[1] = ((first & second) | (first & third) | (second & third)) << 1;
    endfunction

    // FX copy and rate lookups
    logic [15:0][23:0] fx_copy;
    logic [3:0][3:0]   look_currency;
    logic [3:0][23:0]  look_rate;
    logic [1:0][3:0]   wb_currency;
    logic [1:0][23:0]  wb_rate;
    logic [1:0][23:0]  wb_rate_now;
    logic [23:0]       take_rate;

    // take stage
    logic        c0_valid;
    logic [1:0]  c0_src;
    logic [5:0]  c0_fund;
    logic [1:0]  c0_cause;
    logic [31:0] c0_seq;
    logic [23:0] c0_rate;
    logic [45:0] drain_bid;
    logic [45:0] drain_ask;
    logic        quote_hit;
    logic [63:0] quote_fwd;
    logic        param_hit;

    logic        quote_cfg_now;
    logic [45:0] sum_bid;
    logic [45:0] sum_ask;
    logic [23:0] etf_bid_now;
    logic [23:0] etf_ask_now;
    logic [31:0] cash;
    logic [19:0] unit_size;
    logic [7:0]  threshold;

    // product stage one
    logic        c1_valid;
    logic [5:0]  c1_fund;
    logic [1:0]  c1_cause;
    logic [31:0] c1_seq;
    logic [31:0] c1_cash;
    logic [7:0]  c1_threshold;
    logic [23:0] c1_etf_bid;
    logic [23:0] c1_etf_ask;
    logic [19:0] c1_unit_size;
    logic [1:0][45:0]           fx_operand;
    logic [1:0][1:0][1:0][57:0] fx_rows;
    // sum row [0] and carry row [1]
    logic [1:0][57:0]           bid_fx_low;
    logic [1:0][57:0]           bid_fx_high;
    logic [1:0][57:0]           ask_fx_low;
    logic [1:0][57:0]           ask_fx_high;

    // product stage two
    logic        c2_valid;
    logic [5:0]  c2_fund;
    logic [1:0]  c2_cause;
    logic [31:0] c2_seq;
    logic [31:0] c2_cash;
    logic [7:0]  c2_threshold;
    logic [49:0] bid_value;
    logic [49:0] ask_value;
    logic [33:0] bid_cu_low;
    logic [33:0] bid_cu_high;
    logic [33:0] ask_cu_low;
    logic [33:0] ask_cu_high;
    // verilator lint_off UNUSEDSIGNAL
    logic [69:0] bid_fx_total;
    logic [69:0] ask_fx_total;
    // verilator lint_on UNUSEDSIGNAL

    // cash stage
    logic        c3_valid;
    logic [5:0]  c3_fund;
    logic [1:0]  c3_cause;
    logic [31:0] c3_seq;
    logic [50:0] bid_cash;
    logic [50:0] ask_cash;
    logic [43:0] etf_bid_cu;
    logic [43:0] etf_ask_cu;
    logic [43:0] c3_etf_bid_cu;
    logic [43:0] c3_etf_ask_cu;
    logic [45:0] create_bound;
    logic [45:0] redeem_bound;
    logic [23:0] limit;

    // test stage
    logic [50:0] create_margin;
    logic [50:0] redeem_margin;
    logic        create;
    logic        redeem;
    logic        no_flag;

    // credits
    logic [3:0]  credits;
    logic [1:0]  credit_used;
    logic [1:0]  credit_back;

    // FX copy, one clock gate a currency
    for (genvar c = 0; c < 16; c++) begin : g_fx
        logic        load;
        logic        fx_clk;
        logic [23:0] rate;

        assign load = (fx_write && (fx_currency == 4'(c))) || !rst_n;

        cell_clock_gate u_gate (
            .clk         (clk),
            .enable      (load),
            .test_enable (test_enable),
            .gated_clk   (fx_clk)
        );

        always_ff @(posedge fx_clk) begin
            if (!rst_n) begin
                rate <= RATE_ONE;
            end else begin
                rate <= fx_rate;
            end
        end

        assign fx_copy[c] = rate;
    end

    // rate lookups: bank 0 and bank 1 reads, drain, parameter write
    assign look_currency[0] = read_currency[0];
    assign look_currency[1] = read_currency[1];
    assign look_currency[2] = drain_currency;
    assign look_currency[3] = cfg_wdata[55:52];

    for (genvar k = 0; k < 4; k++) begin : g_look
        assign look_rate[k] = (fx_write && (fx_currency == look_currency[k])) ? fx_rate : fx_copy[look_currency[k]];
    end

    // A write-back's rate is found when its bank samples the read address.
    // FX and parameter writes at the take edge are forwarded here.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wb_currency <= '0;
            wb_rate     <= '0;
        end else begin
            wb_currency <= read_currency;
            wb_rate     <= look_rate[1:0];
        end
    end

    for (genvar b = 0; b < 2; b++) begin : g_wb_rate
        logic fx_hit;

        assign fx_hit         = fx_write && (fx_currency == wb_currency[b]);
        assign wb_rate_now[b] = wb_param[b] ? look_rate[3] : (fx_hit ? fx_rate : wb_rate[b]);
    end

    assign take_rate = take_src[1] ? look_rate[2] : wb_rate_now[take_src[0]];

    // quote and parameter macros, ETF quotes before configuration writes
    assign quote_cfg_now    = quote_write_req && !etf_write;
    assign quote_write_done = quote_cfg_now;
    assign quote_wen        = etf_write || quote_cfg_now;
    assign quote_waddr      = etf_write ? etf_fund : cfg_fund;
    assign quote_wdata      = etf_write ? {16'd0, etf_ask, etf_bid} : cfg_wdata;
    assign quote_ren        = take_valid || port_grant;
    assign quote_raddr      = port_grant ? cfg_fund : take_fund;

    assign param_wen   = param_write;
    assign param_waddr = cfg_fund;
    assign param_wdata = cfg_wdata;
    assign param_ren   = quote_ren;
    assign param_raddr = quote_raddr;

    // take stage
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            c0_valid  <= 1'b0;
            c0_src    <= '0;
            c0_fund   <= '0;
            c0_cause  <= '0;
            c0_seq    <= '0;
            c0_rate   <= '0;
            drain_bid <= '0;
            drain_ask <= '0;
            quote_hit <= 1'b0;
            quote_fwd <= '0;
            param_hit <= 1'b0;
        end else begin
            c0_valid  <= take_valid;
            c0_src    <= take_src;
            c0_fund   <= take_fund;
            c0_cause  <= take_cause;
            c0_seq    <= take_src[1] ? seq_now : seq_next;
            c0_rate   <= take_rate;
            drain_bid <= read_bid[take_src[0]];
            drain_ask <= read_ask[take_src[0]];
            quote_hit <= quote_wen && (quote_waddr == quote_raddr);
            quote_fwd <= quote_wdata;
            param_hit <= param_wen && (param_waddr == param_raddr);
        end
    end

    assign quote_word = quote_hit ? quote_fwd : quote_rdata;
    assign param_word = param_hit ? cfg_wdata : param_rdata;

    // write-backs come from the forward registers
    assign sum_bid     = c0_src[1] ? drain_bid : fwd_bid[c0_src[0]];
    assign sum_ask     = c0_src[1] ? drain_ask : fwd_ask[c0_src[0]];
    assign etf_bid_now = quote_word[23:0];
    assign etf_ask_now = quote_word[47:24];
    assign cash        = param_word[31:0];
    assign unit_size   = param_word[51:32];
    assign threshold   = param_word[63:56];

    // FX products in carry-save form
    //
    // Each half of the rate (12 bits) multiplies the sum in its own tree,
    // which stops at a sum row and a carry row, so that the carry propagation
    // falls in stage two. Row sign bits are inverted and a constant added
    // instead of extending them. The low tree's constant brings its rows to
    // the product plus 2^57, which is never negative and stays below 2^58, so
    // no carry leaves bit 57 and the rows need no sign extension later. The
    // high tree's constant takes the same amount off again (2^45 at its
    // weight). The ETF operands come late from the macros, so their products
    // wait for stage two.
    assign fx_operand[0] = sum_bid;
    assign fx_operand[1] = sum_ask;

    for (genvar side = 0; side < 2; side++) begin : g_fx_side
        for (genvar half = 0; half < 2; half++) begin : g_fx_half
            logic [57:0]       bias;
            logic [11:0][57:0] row;
            logic [7:0][57:0]  level_one;
            logic [5:0][57:0]  level_two;
            logic [3:0][57:0]  level_three;
            logic [2:0][57:0]  level_four;

            assign bias = (half == 0) ? 58'h1 << 45 : 58'h1 << 57;

            // partial products, one a rate bit
            for (genvar j = 0; j < 12; j++) begin : g_row
                logic        take;
                logic [45:0] bits;

                assign take   = c0_rate[12 * half + j];
                assign bits   = {~(fx_operand[side][45] && take), fx_operand[side][44:0] & {45{take}}};
                assign row[j] = 58'(bits) << j;
            end

            // Wallace tree, twelve rows and the constant to two
            assign level_one[1:0]   = compress(row[0], row[1], row[2]);
            assign level_one[3:2]   = compress(row[3], row[4], row[5]);
            assign level_one[5:4]   = compress(row[6], row[7], row[8]);
            assign level_one[7:6]   = compress(row[9], row[10], row[11]);

            assign level_two[1:0]   = compress(level_one[0], level_one[1], level_one[2]);
            assign level_two[3:2]   = compress(level_one[3], level_one[4], level_one[5]);
            assign level_two[5:4]   = compress(level_one[6], level_one[7], bias);

            assign level_three[1:0] = compress(level_two[0], level_two[1], level_two[2]);
            assign level_three[3:2] = compress(level_two[3], level_two[4], level_two[5]);

            assign level_four[1:0]  = compress(level_three[0], level_three[1], level_three[2]);
            assign level_four[2]    = level_three[3];

            assign fx_rows[side][half] = compress(level_four[0], level_four[1], level_four[2]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            c1_valid     <= 1'b0;
            c1_fund      <= '0;
            c1_cause     <= '0;
            c1_seq       <= '0;
            c1_cash      <= '0;
            c1_threshold <= '0;
            c1_etf_bid   <= '0;
            c1_etf_ask   <= '0;
            c1_unit_size <= '0;
            bid_fx_low   <= '0;
            bid_fx_high  <= '0;
            ask_fx_low   <= '0;
            ask_fx_high  <= '0;
        end else begin
            c1_valid     <= c0_valid;
            c1_fund      <= c0_fund;
            c1_cause     <= c0_cause;
            c1_seq       <= c0_seq;
            c1_cash      <= cash;
            c1_threshold <= threshold;
            c1_etf_bid   <= etf_bid_now;
            c1_etf_ask   <= etf_ask_now;
            c1_unit_size <= unit_size;
            bid_fx_low   <= fx_rows[0][0];
            bid_fx_high  <= fx_rows[0][1];
            ask_fx_low   <= fx_rows[1][0];
            ask_fx_high  <= fx_rows[1][1];
        end
    end

    // both halves summed, floor division by 2^20 keeps the top 50 bits
    assign bid_fx_total = {bid_fx_high[1], 12'd0} + {bid_fx_high[0], 12'd0} + {12'd0, bid_fx_low[1]} + {12'd0, bid_fx_low[0]};
    assign ask_fx_total = {ask_fx_high[1], 12'd0} + {ask_fx_high[0], 12'd0} + {12'd0, ask_fx_low[1]} + {12'd0, ask_fx_low[0]};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            c2_valid     <= 1'b0;
            c2_fund      <= '0;
            c2_cause     <= '0;
            c2_seq       <= '0;
            c2_cash      <= '0;
            c2_threshold <= '0;
            bid_value    <= '0;
            ask_value    <= '0;
            bid_cu_low   <= '0;
            bid_cu_high  <= '0;
            ask_cu_low   <= '0;
            ask_cu_high  <= '0;
        end else begin
            c2_valid     <= c1_valid;
            c2_fund      <= c1_fund;
            c2_cause     <= c1_cause;
            c2_seq       <= c1_seq;
            c2_cash      <= c1_cash;
            c2_threshold <= c1_threshold;
            bid_value    <= bid_fx_total[69:20];
            ask_value    <= ask_fx_total[69:20];
            bid_cu_low   <= c1_etf_bid * c1_unit_size[9:0];
            bid_cu_high  <= c1_etf_bid * c1_unit_size[19:10];
            ask_cu_low   <= c1_etf_ask * c1_unit_size[9:0];
            ask_cu_high  <= c1_etf_ask * c1_unit_size[19:10];
        end
    end

    // cash on both sides, limits folded into the ETF values, where
    // -limit - 1 is ~limit
    assign limit      = {c2_threshold, 16'd0};
    assign etf_bid_cu = {10'd0, bid_cu_low} + {bid_cu_high, 10'd0};
    assign etf_ask_cu = {10'd0, ask_cu_low} + {ask_cu_high, 10'd0};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            c3_valid      <= 1'b0;
            c3_fund       <= '0;
            c3_cause      <= '0;
            c3_seq        <= '0;
            bid_cash      <= '0;
            ask_cash      <= '0;
            c3_etf_bid_cu <= '0;
            c3_etf_ask_cu <= '0;
            create_bound  <= '0;
            redeem_bound  <= '0;
        end else begin
            c3_valid      <= c2_valid;
            c3_fund       <= c2_fund;
            c3_cause      <= c2_cause;
            c3_seq        <= c2_seq;
            bid_cash      <= {bid_value[49], bid_value} + {{19{c2_cash[31]}}, c2_cash};
            ask_cash      <= {ask_value[49], ask_value} + {{19{c2_cash[31]}}, c2_cash};
            c3_etf_bid_cu <= etf_bid_cu;
            c3_etf_ask_cu <= etf_ask_cu;
            create_bound  <= {2'd0, etf_bid_cu} + ~{22'd0, limit};
            redeem_bound  <= {2'd0, etf_ask_cu} + {22'd0, c2_threshold, 16'd1};
        end
    end

    // margin > limit is margin - limit - 1 >= 0, a sent margin fits 51 bits
    assign create_margin = {7'd0, c3_etf_bid_cu} - ask_cash;
    assign redeem_margin = bid_cash - {7'd0, c3_etf_ask_cu};
    assign create        = $signed({{5{create_bound[45]}}, create_bound}) >= $signed(ask_cash);
    assign redeem        = $signed(bid_cash) >= $signed({{5{redeem_bound[45]}}, redeem_bound});
    assign no_flag       = c3_valid && !create && !redeem;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flag_valid  <= 1'b0;
            flag_fund   <= '0;
            flag_create <= 1'b0;
            flag_redeem <= 1'b0;
            flag_cause  <= '0;
            flag_margin <= '0;
            flag_seq    <= '0;
        end else begin
            flag_valid  <= c3_valid && (create || redeem);
            flag_fund   <= c3_fund;
            flag_create <= create;
            flag_redeem <= redeem;
            flag_cause  <= c3_cause;
            flag_margin <= create ? create_margin : redeem_margin;
            flag_seq    <= c3_seq;
        end
    end

    // one credit for each evaluation in flight or flag queued
    assign credit_used = {1'b0, wb_take} + {1'b0, drain_issue};
    assign credit_back = {1'b0, no_flag} + {1'b0, credit_return};
    assign credit_one  = (credits != 4'd0);
    assign credit_two  = (credits > 4'd1);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credits <= 4'(CREDITS);
        end else begin
            credits <= credits - {2'd0, credit_used} + {2'd0, credit_back};
        end
    end

endmodule
