// ============================================================================
// slice_csr.sv
// Configuration decode, counters and retired sequence
// ============================================================================

module slice_csr (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,
    // held request
    input  logic             req_valid,
    input  logic             req_write,
    input  logic [10:0]      req_addr,
    output logic             cfg_ack,
    output logic [63:0]      cfg_rdata,
    // index and membership words
    output logic             lk_req,
    output logic             lk_member,
    output logic             lk_macro,
    output logic [7:0]       lk_word,
    input  logic             lk_access,
    input  logic [63:0]      index_rdata,
    input  logic [63:0]      member0_rdata,
    input  logic [63:0]      member1_rdata,
    // sum entries through dispatch
    output logic             dp_req,
    output logic [1:0]       dp_kind,
    output logic [4:0]       dp_word,
    output logic [1:0]       dp_banks,
    output logic             dp_side,
    input  logic             dp_issued,
    input  logic [1:0]       bank_cfg_done,
    input  logic [1:0][45:0] bank_read_bid,
    input  logic [1:0][45:0] bank_read_ask,
    // quote and parameter words
    output logic [5:0]       word_fund,
    output logic             port_req,
    input  logic             port_grant,
    output logic             quote_write_req,
    input  logic             quote_write_done,
    output logic             param_write,
    input  logic [63:0]      quote_word,
    input  logic [63:0]      param_word,
    // counters and retired sequence
    input  logic             retire_valid,
    input  logic [31:0]      retire_seq,
    input  logic [1:0]       updates_retired,
    input  logic             flag_sent,
    output logic [31:0]      seq_now,
    output logic [31:0]      seq_next,
    // status
    input  logic             bist_done,
    input  logic [8:0]       bist_fail,
    input  logic             quotes_empty,
    input  logic             dirty_empty
);

    localparam logic [1:0] KIND_CLEAR = 2'd1;
    localparam logic [1:0] KIND_WRITE = 2'd2;
    localparam logic [1:0] KIND_READ  = 2'd3;

    localparam logic [3:0] S_IDLE        = 4'd0;
    localparam logic [3:0] S_LOOKUP      = 4'd1;
    localparam logic [3:0] S_LOOKUP_DATA = 4'd2;
    localparam logic [3:0] S_SUM         = 4'd3;
    localparam logic [3:0] S_SUM_WAIT    = 4'd4;
    localparam logic [3:0] S_CLEAR       = 4'd5;
    localparam logic [3:0] S_PORT        = 4'd6;
    localparam logic [3:0] S_PORT_DATA   = 4'd7;
    localparam logic [3:0] S_QUOTE_WRITE = 4'd8;
    localparam logic [3:0] S_PARAM_WRITE = 4'd9;

    logic [3:0]  state;
    logic [3:0]  state_next;
    logic [4:0]  clear_word;
    logic [31:0] retire_count;
    logic [31:0] flag_count;
    logic [31:0] retired_seq;

    logic        in_index;
    logic        lookup_index;
    logic        in_member;
    logic        in_sum;
    logic        in_quote;
    logic        in_param;
    logic        in_register;
    logic        sum_bank;
    logic        clear_retire;
    logic        clear_flags;
    logic        ack_now;
    logic [63:0] rdata_now;
    logic [63:0] register_data;
    logic [63:0] lookup_data;
    logic [45:0] sum_data;
    logic        rdata_clk;

    // address decode
    assign in_index    = (req_addr[10:8] == 3'b000);
    assign in_member   = (req_addr[10:8] == 3'b001) || (req_addr[10:8] == 3'b010);
    assign in_sum      = (req_addr[10:7] == 4'b0110);
    assign in_quote    = (req_addr[10:6] == 5'b01110);
    assign in_param    = (req_addr[10:6] == 5'b01111);
    assign in_register = req_addr[10];
    assign sum_bank    = req_addr[0];

    // index word, or membership word m = addr - 0x100 in macro m[0], word m[8:1]
    assign lk_req   = (state == S_LOOKUP);
    assign lk_macro = req_addr[0];

    // The lookup word and the read select are registered while the request
    // waits in S_IDLE, because the decode, the lookup unit's arbitration and
    // the ingress enables did not fit one cycle. The request is held until its
    // acknowledge, so the copies stand for as long as the lookup states last.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lk_member    <= 1'b0;
            lk_word      <= '0;
            lookup_index <= 1'b0;
        end else if (state == S_IDLE) begin
            lk_member    <= !in_index;
            lk_word      <= in_index ? req_addr[7:0] : {req_addr[9], req_addr[7:1]};
            lookup_index <= in_index;
        end
    end

    // sum entries
    assign dp_req   = (state == S_SUM) || (state == S_CLEAR);
    assign dp_kind  = (state == S_CLEAR) ? KIND_CLEAR : (req_write ? KIND_WRITE : KIND_READ);
    assign dp_word  = (state == S_CLEAR) ? clear_word : req_addr[5:1];
    assign dp_banks = (state == S_CLEAR) ? 2'b11 : {sum_bank, !sum_bank};
    assign dp_side  = req_addr[6];

    // quote and parameter words
    assign word_fund       = req_addr[5:0];
    assign port_req        = (state == S_PORT);
    assign quote_write_req = (state == S_QUOTE_WRITE);
    assign param_write     = (state == S_PARAM_WRITE);

    // registers
    assign clear_retire = req_valid && req_write && (req_addr == 11'h400);
    assign clear_flags  = req_valid && req_write && (req_addr == 11'h402);

    always_comb begin
        register_data = '0;
        case (req_addr)
            11'h400: register_data = {32'd0, retire_count};
            11'h401: register_data = {32'd0, retired_seq};
            11'h402: register_data = {32'd0, flag_count};
            11'h404: register_data = {46'd0, dirty_empty, quotes_empty, 6'd0, bist_fail, bist_done};
            default: register_data = '0;
        endcase
    end

    assign lookup_data = lookup_index ? index_rdata : (req_addr[0] ? member1_rdata : member0_rdata);
    assign sum_data    = req_addr[6] ? bank_read_ask[sum_bank] : bank_read_bid[sum_bank];

    // request sequence
    always_comb begin
        state_next = state;
        ack_now    = 1'b0;
        rdata_now  = '0;
        case (state)
            S_IDLE: begin
                if (req_valid) begin
                    if (in_index || in_member) begin
                        state_next = S_LOOKUP;
                    end else if (in_sum) begin
                        state_next = S_SUM;
                    end else if ((in_quote || in_param) && !req_write) begin
                        state_next = S_PORT;
                    end else if (in_quote) begin
                        state_next = S_QUOTE_WRITE;
                    end else if (in_param) begin
                        state_next = S_PARAM_WRITE;
                    end else if (in_register && req_write && (req_addr == 11'h403)) begin
                        state_next = S_CLEAR;
                    end else begin
                        ack_now   = 1'b1;
                        rdata_now = req_write ? 64'd0 : register_data;
                    end
                end
            end
            S_LOOKUP: begin
                if (lk_access) begin
                    state_next = S_LOOKUP_DATA;
                end
            end
            S_LOOKUP_DATA: begin
                state_next = S_IDLE;
                ack_now    = 1'b1;
                rdata_now  = req_write ? 64'd0 : lookup_data;
            end
            S_SUM: begin
                if (dp_issued) begin
                    state_next = S_SUM_WAIT;
                end
            end
            S_SUM_WAIT: begin
                if (bank_cfg_done != 2'b00) begin
                    state_next = S_IDLE;
                    ack_now    = 1'b1;
                    rdata_now  = req_write ? 64'd0 : {{18{sum_data[45]}}, sum_data};
                end
            end
            S_CLEAR: begin
                if (dp_issued && (clear_word == 5'd31)) begin
                    state_next = S_IDLE;
                    ack_now    = 1'b1;
                end
            end
            S_PORT: begin
                if (port_grant) begin
                    state_next = S_PORT_DATA;
                end
            end
            S_PORT_DATA: begin
                state_next = S_IDLE;
                ack_now    = 1'b1;
                rdata_now  = in_param ? param_word : quote_word;
            end
            S_QUOTE_WRITE: begin
                if (quote_write_done) begin
                    state_next = S_IDLE;
                    ack_now    = 1'b1;
                end
            end
            S_PARAM_WRITE: begin
                state_next = S_IDLE;
                ack_now    = 1'b1;
            end
            default: begin
                state_next = S_IDLE;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state      <= S_IDLE;
            clear_word <= '0;
            cfg_ack    <= 1'b0;
        end else begin
            state   <= state_next;
            cfg_ack <= ack_now;
            if ((state == S_CLEAR) && dp_issued) begin
                clear_word <= clear_word + 5'd1;
            end
        end
    end

    cell_clock_gate u_rdata_gate (
        .clk         (clk),
        .enable      (ack_now || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        if (!rst_n) begin
            cfg_rdata <= '0;
        end else begin
            cfg_rdata <= rdata_now;
        end
    end

    // counters, a clearing write wins over a count
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            retire_count <= '0;
            flag_count   <= '0;
            retired_seq  <= '0;
        end else begin
            if (clear_retire) begin
                retire_count <= '0;
            end else begin
                retire_count <= retire_count + {31'd0, updates_retired[0]} + {31'd0, updates_retired[1]};
            end
            if (clear_flags) begin
                flag_count <= '0;
            end else if (flag_sent) begin
                flag_count <= flag_count + 32'd1;
            end
            if (retire_valid) begin
                retired_seq <= retire_seq;
            end
        end
    end

    assign seq_now  = retired_seq;
    assign seq_next = retire_valid ? retire_seq : retired_seq;

endmodule
