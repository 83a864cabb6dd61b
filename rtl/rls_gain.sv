// RLS gain and weights

module rls_gain #(
    parameter int NUM_TERMS = 16
) (
    input  logic                     clk,
    input  logic                     rst,
    input  logic                     test_en,

    input  logic [12:0]              px_start_copy,
    input  logic                     downdate,
    input  logic signed [9:0]        exponent,
    input  logic [16*NUM_TERMS-1:0]  regressor,
    input  logic signed [15:0]       desired_i,
    input  logic signed [15:0]       desired_q,

    input  logic                     acc0_valid,
    input  logic [48:0]              acc0,
    input  logic [2:0]               acc0_sign,
    input  logic                     acc1_valid,
    input  logic [48:0]              acc1,
    input  logic [2:0]               acc1_sign,
    output logic                     u_start,
    output logic signed [5:0]        u_shift_clone0,
    output logic signed [5:0]        u_shift_clone1,
    input  logic                     u0_valid,
    input  logic [31:0]              u0,
    input  logic                     u1_valid,
    input  logic [31:0]              u1,
    output logic                     write_start,
    output logic [31:0]              gain_clone0,
    output logic [31:0]              gain_clone1,

    output logic                     pivot_start,
    output logic                     pivot_skip,
    output logic [40:0]              pivot,
    input  logic                     estimate_valid,
    input  logic [5:0]               estimate_valid_copy,
    input  logic [31:0]              estimate,
    input  logic [5:0]               pivot_lead,
    input  logic                     multiply,
    input  logic [31:0]              multiply_a,
    input  logic [31:0]              multiply_b,
    output logic [63:0]              product,

    output logic                     weights_done,
    output logic [4:0]               kern_rd_index,
    input  logic [23:0]              kern_rd_i,
    input  logic [23:0]              kern_rd_q,
    output logic                     kern_wr_en,
    output logic [4:0]               kern_wr_index,
    output logic [23:0]              kern_wr_i,
    output logic [23:0]              kern_wr_q
);

    localparam int N = NUM_TERMS;
    localparam int HALF = (N + 1) / 2;

    // Lead of a 49-bit accumulator, given its low 48 bits and three copies of its sign
    function automatic logic signed [6:0] lead49(input logic [47:0] value, input logic [2:0] sign);
        logic [47:0] differs;
        lead49 = -7'sd1;
        differs[15:0] = value[15:0] ^ {16{sign[0]}};
        differs[31:16] = value[31:16] ^ {16{sign[1]}};
        differs[47:32] = value[47:32] ^ {16{sign[2]}};
        for (int k = 0; k < 48; k++) begin
            if (differs[k]) begin
                lead49 = 7'(k);
            end
        end
    endfunction

    // Read terms from a 16-entry copy, so that an index past N reads zero
    function automatic logic signed [15:0] term(input logic [16*NUM_TERMS-1:0] terms, input logic [3:0] index);
        logic [255:0] padded;
        padded = 256'(terms);
        term = $signed(padded[16*index +: 16]);
    endfunction

    function automatic logic [3:0] term_slice(input logic [16*NUM_TERMS-1:0] terms, input logic [3:0] index, input int slice);
        logic [255:0] padded;
        padded = 256'(terms);
        term_slice = padded[16*index + 4*slice +: 4];
    endfunction

    // Local reset copies
    logic rst_clone0;
    logic rst_clone1;
    logic rst_clone2;

    always_ff @(posedge clk) begin
        rst_clone0 <= rst;
        rst_clone1 <= rst;
        rst_clone2 <= rst;
    end

    // Downdate flag of the half-step, one copy per group of selects
    logic downdate_clone0;
    logic downdate_clone1;
    logic downdate_clone2;
    logic downdate_clone3;
    logic downdate_clone4;
    logic downdate_clone5;
    logic downdate_clone6;
    logic downdate_clone7;

    always_ff @(posedge clk) begin
        if (px_start_copy[12]) begin
            downdate_clone0 <= downdate;
            downdate_clone1 <= downdate;
            downdate_clone2 <= downdate;
            downdate_clone3 <= downdate;
            downdate_clone4 <= downdate;
            downdate_clone5 <= downdate;
            downdate_clone6 <= downdate;
            downdate_clone7 <= downdate;
        end
    end

    // Baugh-Wooley 17x9 block in carry-save form: every row is non-negative, so
    // the block is sum + carry - BLOCK_BIAS exactly, and the carry out of bit 25
    // is always zero
    localparam logic [33:0] BLOCK_BIAS = 34'd33488640;
    localparam logic [33:0] WIDE_BIAS = BLOCK_BIAS * 34'd257;

    function automatic logic [51:0] compress(input logic [25:0] x, input logic [25:0] y, input logic [25:0] z);
        logic [24:0] majority;
        majority = (x[24:0] & y[24:0]) | (x[24:0] & z[24:0]) | (y[24:0] & z[24:0]);
        compress = {x ^ y ^ z, majority, 1'b0};
    endfunction

    // Each row takes its low byte from one copy of b and its upper nine bits from another
    function automatic logic [51:0] block_rows(input logic [16:0] a, input logic [8:0] b_low, input logic [8:0] b_high);
        logic [25:0] row [9];
        logic [51:0] level1 [3];
        logic [51:0] level2 [2];
        logic [51:0] level3;
        for (int j = 0; j < 8; j++) begin
            row[j] = 26'({~(a[16] & b_high[j]), a[15:8] & {8{b_high[j]}}, a[7:0] & {8{b_low[j]}}}) << j;
        end
        row[8] = 26'({a[16] & b_high[8], ~(a[15:8] & {8{b_high[8]}}), ~(a[7:0] & {8{b_low[8]}})}) << 8;
        for (int k = 0; k < 3; k++) begin
            level1[k] = compress(row[3*k], row[3*k+1], row[3*k+2]);
        end
        level2[0] = compress(level1[0][51:26], level1[0][25:0], level1[1][51:26]);
        level2[1] = compress(level1[1][25:0], level1[2][51:26], level1[2][25:0]);
        level3 = compress(level2[0][51:26], level2[0][25:0], level2[1][51:26]);
        block_rows = compress(level3[51:26], level3[25:0], level2[1][25:0]);
    endfunction

    // A 17x17 block as two 17x9 blocks a byte apart, which sum to less than 2^34
    function automatic logic [67:0] compress34(input logic [33:0] x, input logic [33:0] y, input logic [33:0] z);
        logic [32:0] majority;
        majority = (x[32:0] & y[32:0]) | (x[32:0] & z[32:0]) | (y[32:0] & z[32:0]);
        compress34 = {x ^ y ^ z, majority, 1'b0};
    endfunction

    // Each half takes its own copy of a
    function automatic logic [67:0] wide_rows(input logic [16:0] a_low, input logic [16:0] a_high, input logic [16:0] b_low,
                                              input logic [16:0] b_high);
        logic [51:0] low;
        logic [51:0] high;
        logic [67:0] level1;
        low = block_rows(a_low, {1'b0, b_low[7:0]}, {1'b0, b_high[7:0]});
        high = block_rows(a_high, b_low[16:8], b_high[16:8]);
        level1 = compress34(34'(low[51:26]), 34'(low[25:0]), {high[51:26], 8'd0});
        wide_rows = compress34(level1[67:34], level1[33:0], {high[25:0], 8'd0});
    endfunction

    // u_i, then g_i once the gain is formed
    logic [31:0] vector [N];
    logic [N-1:0] vector_load;
    logic [31:0] vector_next [N];

    // A-priori error pass: W[k] x_k for I and Q, one index a cycle
    logic       error_active;
    logic [3:0] error_index;
    logic       error_fetch;
    logic [3:0] error_fetch_index;

    always_ff @(posedge clk) begin
        if (rst_clone0) begin
            error_active <= 1'b0;
            error_fetch <= 1'b0;
        end else begin
            error_fetch <= error_active;
            if (px_start_copy[0]) begin
                error_active <= 1'b1;
            end else if (error_index == 4'(N - 1)) begin
                error_active <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        error_fetch_index <= error_index;
        if (px_start_copy[0]) begin
            error_index <= '0;
        end else begin
            error_index <= error_index + 4'd1;
        end
    end

    // Weight update jobs: two a weight (I, then Q), from g_i and e
    logic       weight_active;
    logic       weight_active_clone0;
    logic       weight_active_clone1;
    logic       weight_active_clone2;
    logic       weight_active_clone3;
    logic       weight_active_clone4;
    logic       weight_active_clone5;
    logic       weight_active_clone6;
    logic       weight_active_clone7;
    logic       weight_active_clone8;
    logic       weight_active_clone9;
    logic       weight_active_clone10;
    logic       weight_active_clone11;
    logic       weight_active_clone12;
    logic       weight_active_clone13;
    logic       weight_active_clone14;
    logic       weight_active_clone15;
    logic       weight_active_clone16;
    logic       weight_active_clone17;
    logic       weight_active_clone18;
    logic       weight_active_clone19;
    logic       weight_active_clone20;
    logic       weight_active_clone21;
    logic       weight_second_clone0;
    logic       weight_second_clone1;
    logic       weight_second_clone2;
    logic [4:0] weight_count;
    logic [3:0] weight_index;
    logic       weight_second;
    logic       weight_begin;

    assign weight_index = weight_count[4:1];
    assign weight_second = weight_count[0];

    // Copies of the active flag, one per operand slice of the error multiplier
    always_ff @(posedge clk) begin
        if (rst_clone0) begin
            weight_active <= 1'b0;
            weight_active_clone0 <= 1'b0;
            weight_active_clone1 <= 1'b0;
            weight_active_clone2 <= 1'b0;
            weight_active_clone3 <= 1'b0;
            weight_active_clone4 <= 1'b0;
            weight_active_clone5 <= 1'b0;
            weight_active_clone6 <= 1'b0;
            weight_active_clone7 <= 1'b0;
            weight_active_clone8 <= 1'b0;
            weight_active_clone9 <= 1'b0;
            weight_active_clone10 <= 1'b0;
            weight_active_clone11 <= 1'b0;
            weight_active_clone12 <= 1'b0;
            weight_active_clone13 <= 1'b0;
            weight_active_clone14 <= 1'b0;
            weight_active_clone15 <= 1'b0;
            weight_active_clone16 <= 1'b0;
            weight_active_clone17 <= 1'b0;
            weight_active_clone18 <= 1'b0;
            weight_active_clone19 <= 1'b0;
            weight_active_clone20 <= 1'b0;
            weight_active_clone21 <= 1'b0;
        end else if (weight_begin) begin
            weight_active <= 1'b1;
            weight_active_clone0 <= 1'b1;
            weight_active_clone1 <= 1'b1;
            weight_active_clone2 <= 1'b1;
            weight_active_clone3 <= 1'b1;
            weight_active_clone4 <= 1'b1;
            weight_active_clone5 <= 1'b1;
            weight_active_clone6 <= 1'b1;
            weight_active_clone7 <= 1'b1;
            weight_active_clone8 <= 1'b1;
            weight_active_clone9 <= 1'b1;
            weight_active_clone10 <= 1'b1;
            weight_active_clone11 <= 1'b1;
            weight_active_clone12 <= 1'b1;
            weight_active_clone13 <= 1'b1;
            weight_active_clone14 <= 1'b1;
            weight_active_clone15 <= 1'b1;
            weight_active_clone16 <= 1'b1;
            weight_active_clone17 <= 1'b1;
            weight_active_clone18 <= 1'b1;
            weight_active_clone19 <= 1'b1;
            weight_active_clone20 <= 1'b1;
            weight_active_clone21 <= 1'b1;
        end else if (weight_count == 5'(2 * N - 1)) begin
            weight_active <= 1'b0;
            weight_active_clone0 <= 1'b0;
            weight_active_clone1 <= 1'b0;
            weight_active_clone2 <= 1'b0;
            weight_active_clone3 <= 1'b0;
            weight_active_clone4 <= 1'b0;
            weight_active_clone5 <= 1'b0;
            weight_active_clone6 <= 1'b0;
            weight_active_clone7 <= 1'b0;
            weight_active_clone8 <= 1'b0;
            weight_active_clone9 <= 1'b0;
            weight_active_clone10 <= 1'b0;
            weight_active_clone11 <= 1'b0;
            weight_active_clone12 <= 1'b0;
            weight_active_clone13 <= 1'b0;
            weight_active_clone14 <= 1'b0;
            weight_active_clone15 <= 1'b0;
            weight_active_clone16 <= 1'b0;
            weight_active_clone17 <= 1'b0;
            weight_active_clone18 <= 1'b0;
            weight_active_clone19 <= 1'b0;
            weight_active_clone20 <= 1'b0;
            weight_active_clone21 <= 1'b0;
        end
    end

    // Copies of the I/Q job bit for the error select
    always_ff @(posedge clk) begin
        weight_second_clone0 <= weight_begin ? 1'b0 : !weight_count[0];
        weight_second_clone1 <= weight_begin ? 1'b0 : !weight_count[0];
        weight_second_clone2 <= weight_begin ? 1'b0 : !weight_count[0];
    end

    always_ff @(posedge clk) begin
        if (weight_begin) begin
            weight_count <= '0;
        end else begin
            weight_count <= weight_count + 5'd1;
        end
    end

    // Error multiplier operands, 16-bit blocks. A 17x17 block has a copy of a
    // per half of its rows, and every block a copy of b per half-row.
    logic signed [23:0] error_i;
    logic signed [23:0] error_q;
    logic signed [15:0] error_term;
    logic [31:0]        weight_gain;
    logic [23:0]        weight_error;
    logic [16:0]        error_block0_a_clone0;
    logic [16:0]        error_block0_a_clone1;
    logic [15:0]        error_block0_b_clone0;
    logic [15:0]        error_block0_b_clone1;
    logic [16:0]        error_block1_a;
    logic [8:0]         error_block1_b_clone0;
    logic [8:0]         error_block1_b_clone1;
    logic [16:0]        error_block2_a_clone0;
    logic [16:0]        error_block2_a_clone1;
    logic [15:0]        error_block2_b_clone0;
    logic [15:0]        error_block2_b_clone1;
    logic [16:0]        error_block3_a;
    logic [8:0]         error_block3_b_clone0;
    logic [8:0]         error_block3_b_clone1;
    logic               error_operand_valid;
    logic               error_operand_weight;
    logic               error_operand_second;
    logic [3:0]         error_operand_index;

    assign error_term = term(regressor, error_fetch_index);

    // Operands of the weight jobs and of the error pass, selected by slices
    logic [16:0] error_block0_a_weight;
    logic [16:0] error_block0_a_error;
    logic [16:0] error_block0_a_next;
    logic [15:0] error_block0_b_weight;
    logic [15:0] error_block0_b_error;
    logic [15:0] error_block0_b_next;
    logic [16:0] error_block1_a_weight;
    logic [16:0] error_block1_a_error;
    logic [16:0] error_block1_a_next;
    logic [8:0]  error_block1_b_weight;
    logic [8:0]  error_block1_b_error;
    logic [8:0]  error_block1_b_next;
    logic [16:0] error_block2_a_weight;
    logic [16:0] error_block2_a_error;
    logic [16:0] error_block2_a_next;
    logic [15:0] error_block2_b_weight;
    logic [15:0] error_block2_b_error;
    logic [15:0] error_block2_b_next;
    logic [16:0] error_block3_a_weight;
    logic [16:0] error_block3_a_error;
    logic [16:0] error_block3_a_next;
    logic [8:0]  error_block3_b_weight;
    logic [8:0]  error_block3_b_error;
    logic [8:0]  error_block3_b_next;

    assign error_block0_a_weight = {1'b0, weight_gain[15:0]};
    assign error_block0_a_error = 17'(error_term);
    assign error_block0_b_weight = weight_error[15:0];
    assign error_block0_b_error = kern_rd_i[15:0];
    assign error_block1_a_weight = {1'b0, weight_gain[15:0]};
    assign error_block1_a_error = 17'(error_term);
    assign error_block1_b_weight = {weight_error[23], weight_error[23:16]};
    assign error_block1_b_error = {kern_rd_i[23], kern_rd_i[23:16]};
    assign error_block2_a_weight = {weight_gain[31], weight_gain[31:16]};
    assign error_block2_a_error = 17'(error_term);
    assign error_block2_b_weight = weight_error[15:0];
    assign error_block2_b_error = kern_rd_q[15:0];
    assign error_block3_a_weight = {weight_gain[31], weight_gain[31:16]};
    assign error_block3_a_error = 17'(error_term);
    assign error_block3_b_weight = {weight_error[23], weight_error[23:16]};
    assign error_block3_b_error = {kern_rd_q[23], kern_rd_q[23:16]};
    // Read zero past the last term rather than an undefined entry. The index
    // is widened for the compare, since 4'(16) would be zero.
    assign weight_gain = (5'(weight_index) < 5'(NUM_TERMS)) ? vector[weight_index] : '0;
    assign weight_error[7:0] = weight_second_clone0 ? error_q[7:0] : error_i[7:0];
    assign weight_error[15:8] = weight_second_clone1 ? error_q[15:8] : error_i[15:8];
    assign weight_error[23:16] = weight_second_clone2 ? error_q[23:16] : error_i[23:16];

    // Select each slice with its own copy of the active flag
    assign error_block0_a_next[5:0] = weight_active_clone0 ? error_block0_a_weight[5:0] : error_block0_a_error[5:0];
    assign error_block0_a_next[11:6] = weight_active_clone1 ? error_block0_a_weight[11:6] : error_block0_a_error[11:6];
    assign error_block0_a_next[16:12] = weight_active_clone2 ? error_block0_a_weight[16:12] : error_block0_a_error[16:12];
    assign error_block0_b_next[5:0] = weight_active_clone3 ? error_block0_b_weight[5:0] : error_block0_b_error[5:0];
    assign error_block0_b_next[10:6] = weight_active_clone4 ? error_block0_b_weight[10:6] : error_block0_b_error[10:6];
    assign error_block0_b_next[15:11] = weight_active_clone5 ? error_block0_b_weight[15:11] : error_block0_b_error[15:11];
    assign error_block1_a_next[5:0] = weight_active_clone6 ? error_block1_a_weight[5:0] : error_block1_a_error[5:0];
    assign error_block1_a_next[11:6] = weight_active_clone7 ? error_block1_a_weight[11:6] : error_block1_a_error[11:6];
    assign error_block1_a_next[16:12] = weight_active_clone8 ? error_block1_a_weight[16:12] : error_block1_a_error[16:12];
    assign error_block1_b_next[4:0] = weight_active_clone9 ? error_block1_b_weight[4:0] : error_block1_b_error[4:0];
    assign error_block1_b_next[8:5] = weight_active_clone10 ? error_block1_b_weight[8:5] : error_block1_b_error[8:5];
    assign error_block2_a_next[5:0] = weight_active_clone11 ? error_block2_a_weight[5:0] : error_block2_a_error[5:0];
    assign error_block2_a_next[11:6] = weight_active_clone12 ? error_block2_a_weight[11:6] : error_block2_a_error[11:6];
    assign error_block2_a_next[16:12] = weight_active_clone13 ? error_block2_a_weight[16:12] : error_block2_a_error[16:12];
    assign error_block2_b_next[5:0] = weight_active_clone14 ? error_block2_b_weight[5:0] : error_block2_b_error[5:0];
    assign error_block2_b_next[10:6] = weight_active_clone15 ? error_block2_b_weight[10:6] : error_block2_b_error[10:6];
    assign error_block2_b_next[15:11] = weight_active_clone16 ? error_block2_b_weight[15:11] : error_block2_b_error[15:11];
    assign error_block3_a_next[5:0] = weight_active_clone17 ? error_block3_a_weight[5:0] : error_block3_a_error[5:0];
    assign error_block3_a_next[11:6] = weight_active_clone18 ? error_block3_a_weight[11:6] : error_block3_a_error[11:6];
    assign error_block3_a_next[16:12] = weight_active_clone19 ? error_block3_a_weight[16:12] : error_block3_a_error[16:12];
    assign error_block3_b_next[4:0] = weight_active_clone20 ? error_block3_b_weight[4:0] : error_block3_b_error[4:0];
    assign error_block3_b_next[8:5] = weight_active_clone21 ? error_block3_b_weight[8:5] : error_block3_b_error[8:5];

    always_ff @(posedge clk) begin
        if (rst_clone0) begin
            error_operand_valid <= 1'b0;
            error_operand_weight <= 1'b0;
        end else begin
            error_operand_valid <= error_fetch || weight_active;
            error_operand_weight <= weight_active;
        end
    end

    always_ff @(posedge clk) begin
        error_operand_second <= weight_second;
        error_operand_index <= weight_index;
        error_block0_a_clone0 <= error_block0_a_next;
        error_block0_a_clone1 <= error_block0_a_next;
        error_block0_b_clone0 <= error_block0_b_next;
        error_block0_b_clone1 <= error_block0_b_next;
        error_block1_a <= error_block1_a_next;
        error_block1_b_clone0 <= error_block1_b_next;
        error_block1_b_clone1 <= error_block1_b_next;
        error_block2_a_clone0 <= error_block2_a_next;
        error_block2_a_clone1 <= error_block2_a_next;
        error_block2_b_clone0 <= error_block2_b_next;
        error_block2_b_clone1 <= error_block2_b_next;
        error_block3_a <= error_block3_a_next;
        error_block3_b_clone0 <= error_block3_b_next;
        error_block3_b_clone1 <= error_block3_b_next;
    end

    // Error multiplier blocks, carry-save first, then each block's own add
    logic [33:0]        error_sum0;
    logic [33:0]        error_carry0;
    logic [25:0]        error_sum1;
    logic [25:0]        error_carry1;
    logic [33:0]        error_sum2;
    logic [33:0]        error_carry2;
    logic [25:0]        error_sum3;
    logic [25:0]        error_carry3;
    logic               error_partial_valid;
    logic               error_partial_weight;
    logic               error_partial_second;
    logic [3:0]         error_partial_index;

    always_ff @(posedge clk) begin
        if (rst_clone0) begin
            error_partial_valid <= 1'b0;
        end else begin
            error_partial_valid <= error_operand_valid;
        end
    end

    always_ff @(posedge clk) begin
        error_partial_weight <= error_operand_weight;
        error_partial_second <= error_operand_second;
        error_partial_index <= error_operand_index;
        {error_sum0, error_carry0} <= wide_rows(error_block0_a_clone0, error_block0_a_clone1,
                                                {1'b0, error_block0_b_clone0}, {1'b0, error_block0_b_clone1});
        {error_sum1, error_carry1} <= block_rows(error_block1_a, error_block1_b_clone0, error_block1_b_clone1);
        {error_sum2, error_carry2} <= wide_rows(error_block2_a_clone0, error_block2_a_clone1,
                                                {1'b0, error_block2_b_clone0}, {1'b0, error_block2_b_clone1});
        {error_sum3, error_carry3} <= block_rows(error_block3_a, error_block3_b_clone0, error_block3_b_clone1);
    end

    logic signed [33:0] error_product0;
    logic signed [25:0] error_product1;
    logic signed [33:0] error_product2;
    logic signed [25:0] error_product3;
    logic               error_product_valid;
    logic               error_product_weight;
    logic               error_product_second;
    logic [3:0]         error_product_index;

    always_ff @(posedge clk) begin
        if (rst_clone0) begin
            error_product_valid <= 1'b0;
        end else begin
            error_product_valid <= error_partial_valid;
        end
    end

    always_ff @(posedge clk) begin
        error_product_weight <= error_partial_weight;
        error_product_second <= error_partial_second;
        error_product_index <= error_partial_index;
        error_product0 <= error_sum0 + error_carry0 - WIDE_BIAS;
        error_product1 <= error_sum1 + error_carry1 - BLOCK_BIAS[25:0];
        error_product2 <= error_sum2 + error_carry2 - WIDE_BIAS;
        error_product3 <= error_sum3 + error_carry3 - BLOCK_BIAS[25:0];
    end

    // Error sums W'x for I and Q, exact
    logic signed [43:0] error_sum_i;
    logic signed [43:0] error_sum_q;
    logic [4:0]         error_sum_count;
    logic               error_load_clone0;
    logic               error_load_clone1;
    logic               error_load_clone2;
    logic               error_load_clone3;
    logic               error_load_clone4;
    logic               error_load_clone5;

    always_ff @(posedge clk) begin
        if (rst_clone0) begin
            error_load_clone0 <= 1'b0;
            error_load_clone1 <= 1'b0;
            error_load_clone2 <= 1'b0;
            error_load_clone3 <= 1'b0;
            error_load_clone4 <= 1'b0;
            error_load_clone5 <= 1'b0;
        end else begin
            error_load_clone0 <= error_product_valid && !error_product_weight && error_sum_count == 5'(N - 1);
            error_load_clone1 <= error_product_valid && !error_product_weight && error_sum_count == 5'(N - 1);
            error_load_clone2 <= error_product_valid && !error_product_weight && error_sum_count == 5'(N - 1);
            error_load_clone3 <= error_product_valid && !error_product_weight && error_sum_count == 5'(N - 1);
            error_load_clone4 <= error_product_valid && !error_product_weight && error_sum_count == 5'(N - 1);
            error_load_clone5 <= error_product_valid && !error_product_weight && error_sum_count == 5'(N - 1);
        end
    end

    logic signed [43:0] error_sum_i_next;
    logic signed [43:0] error_sum_q_next;
    logic               error_sum_enable;

    assign error_sum_i_next = error_sum_i + 44'(error_product0) + (44'(error_product1) <<< 16);
    assign error_sum_q_next = error_sum_q + 44'(error_product2) + (44'(error_product3) <<< 16);
    assign error_sum_enable = error_product_valid && !error_product_weight;

    // Clear the sums by thirds, each from its own start copy
    always_ff @(posedge clk) begin
        if (px_start_copy[0]) begin
            error_sum_count <= '0;
        end else if (error_sum_enable) begin
            error_sum_count <= error_sum_count + 5'd1;
        end
        if (px_start_copy[1]) begin
            error_sum_i[14:0] <= '0;
        end else if (error_sum_enable) begin
            error_sum_i[14:0] <= error_sum_i_next[14:0];
        end
        if (px_start_copy[2]) begin
            error_sum_i[29:15] <= '0;
        end else if (error_sum_enable) begin
            error_sum_i[29:15] <= error_sum_i_next[29:15];
        end
        if (px_start_copy[10]) begin
            error_sum_i[43:30] <= '0;
        end else if (error_sum_enable) begin
            error_sum_i[43:30] <= error_sum_i_next[43:30];
        end
        if (px_start_copy[3]) begin
            error_sum_q[14:0] <= '0;
        end else if (error_sum_enable) begin
            error_sum_q[14:0] <= error_sum_q_next[14:0];
        end
        if (px_start_copy[4]) begin
            error_sum_q[29:15] <= '0;
        end else if (error_sum_enable) begin
            error_sum_q[29:15] <= error_sum_q_next[29:15];
        end
        if (px_start_copy[11]) begin
            error_sum_q[43:30] <= '0;
        end else if (error_sum_enable) begin
            error_sum_q[43:30] <= error_sum_q_next[43:30];
        end
    end

    // e = sat24(rnd(d 2^20 - W'x, 13))
    logic signed [45:0] eps_i;
    logic signed [45:0] eps_q;
    logic signed [33:0] eps_rounded_i;
    logic signed [33:0] eps_rounded_q;

    assign eps_i = (46'(desired_i) <<< 20) - 46'(error_sum_i);
    assign eps_q = (46'(desired_q) <<< 20) - 46'(error_sum_q);
    assign eps_rounded_i = 34'((eps_i + 46'sd4096) >>> 13);
    assign eps_rounded_q = 34'((eps_q + 46'sd4096) >>> 13);

    function automatic logic signed [23:0] sat24_34(input logic signed [33:0] value);
        if (value > 34'sd8388607) begin
            sat24_34 = 24'sh7FFFFF;
        end else if (value < -34'sd8388608) begin
            sat24_34 = -24'sh800000;
        end else begin
            sat24_34 = value[23:0];
        end
    endfunction

    logic signed [23:0] error_next_i;
    logic signed [23:0] error_next_q;

    assign error_next_i = sat24_34(eps_rounded_i);
    assign error_next_q = sat24_34(eps_rounded_q);

    always_ff @(posedge clk) begin
        if (error_load_clone0) begin
            error_i[7:0] <= error_next_i[7:0];
        end
        if (error_load_clone1) begin
            error_i[15:8] <= error_next_i[15:8];
        end
        if (error_load_clone2) begin
            error_i[23:16] <= error_next_i[23:16];
        end
        if (error_load_clone3) begin
            error_q[7:0] <= error_next_q[7:0];
        end
        if (error_load_clone4) begin
            error_q[15:8] <= error_next_q[15:8];
        end
        if (error_load_clone5) begin
            error_q[23:16] <= error_next_q[23:16];
        end
    end

    // Weight step dW = sat32(rnd(g e, 15 + su))
    logic signed [57:0] weight_product;
    logic signed [57:0] weight_sum;
    logic               weight_sum_sign_clone0;
    logic               weight_sum_valid;
    logic               weight_sum_second;
    logic [3:0]         weight_sum_index;
    logic signed [5:0]  u_shift;
    logic [5:0]         weight_shift;

    assign weight_shift = 6'(u_shift + 6'sd29);

    assign weight_product = 58'(error_product0) + (58'(error_product1) <<< 16) + (58'(error_product2) <<< 16) + (58'(error_product3) <<< 32);

    always_ff @(posedge clk) begin
        if (rst_clone0) begin
            weight_sum_valid <= 1'b0;
        end else begin
            weight_sum_valid <= error_product_valid && error_product_weight;
        end
    end

    always_ff @(posedge clk) begin
        weight_sum <= weight_product;
        weight_sum_sign_clone0 <= weight_product[57];
        weight_sum_second <= error_product_second;
        weight_sum_index <= error_product_index;
    end

    // rnd(P, 15 + su) as rnd(P 2^14, su + 29); su + 29 lies in 0 to 48
    logic signed [72:0] weight_shifted;
    logic signed [33:0] weight_clipped;
    logic signed [33:0] weight_scaled;
    logic               weight_scaled_valid;
    logic               weight_scaled_second;
    logic [3:0]         weight_scaled_index;

    // Shift in six stages, eight result bits to a group, each group with its
    // own copy of the shift; the copies trail u_shift by one cycle, which the
    // sum is always later than (see weight_shift_current)
    logic [72:0] weight_level [7];

    assign weight_level[0] = 73'(weight_sum) << 15;

    for (genvar g = 0; g < 10; g++) begin : g_weight_group
        logic [5:0] shift_clone0;

        always_ff @(posedge clk) begin
            shift_clone0 <= weight_shift;
        end

        for (genvar k = 0; k < 6; k++) begin : g_stage
            for (genvar j = 0; j < 8; j++) begin : g_bit
                localparam int POSITION = 8 * g + j;
                localparam int SOURCE = (POSITION + 2 ** k > 72) ? 72 : POSITION + 2 ** k;

                // Fill the lower bits from the sign copy
                if (POSITION < 60 && POSITION + 2 ** k > 72) begin : g_fill
                    assign weight_level[k+1][POSITION] = shift_clone0[k] ? weight_sum_sign_clone0 : weight_level[k][POSITION];
                end else if (POSITION < 73) begin : g_used
                    assign weight_level[k+1][POSITION] = shift_clone0[k] ? weight_level[k][SOURCE] : weight_level[k][POSITION];
                end
            end
        end

        weight_shift_current: assert property (@(posedge clk) disable iff (rst_clone0 !== 1'b0)
            weight_sum_valid |-> shift_clone0 == weight_shift);
    end

    assign weight_shifted = $signed(weight_level[6]);

    // Clip to a width that still rounds to the same saturated result
    always_comb begin
        if (weight_shifted > 73'sh1_0000_0000) begin
            weight_clipped = 34'sh1_0000_0000;
        end else if (weight_shifted < -73'sh1_0000_0002) begin
            weight_clipped = -34'sh1_0000_0002;
        end else begin
            weight_clipped = weight_shifted[33:0];
        end
    end

    always_ff @(posedge clk) begin
        if (rst_clone0) begin
            weight_scaled_valid <= 1'b0;
        end else begin
            weight_scaled_valid <= weight_sum_valid;
        end
    end

    // -sat32(rnd(x, 1)) and sat32(rnd(~x, 1)) give the same saturated weight, so
    // the downdate complements here and the kernel step always adds
    always_ff @(posedge clk) begin
        weight_scaled[11:0] <= downdate_clone4 ? ~weight_clipped[11:0] : weight_clipped[11:0];
        weight_scaled[22:12] <= downdate_clone5 ? ~weight_clipped[22:12] : weight_clipped[22:12];
        weight_scaled[33:23] <= downdate_clone7 ? ~weight_clipped[33:23] : weight_clipped[33:23];
        weight_scaled_second <= weight_sum_second;
        weight_scaled_index <= weight_sum_index;
    end

    logic signed [33:0] weight_rounded;
    logic signed [31:0] weight_delta;
    logic signed [31:0] weight_delta_first;
    logic               weight_delta_valid;
    logic               weight_delta_second;
    logic [3:0]         weight_delta_index;

    assign weight_rounded = (weight_scaled + 34'sd1) >>> 1;

    always_ff @(posedge clk) begin
        if (rst_clone0) begin
            weight_delta_valid <= 1'b0;
        end else begin
            weight_delta_valid <= weight_scaled_valid;
        end
    end

    always_ff @(posedge clk) begin
        weight_delta_second <= weight_scaled_second;
        weight_delta_index <= weight_scaled_index;
        weight_delta_first <= weight_delta;
        if (weight_rounded > 34'sh7FFF_FFFF) begin
            weight_delta <= 32'sh7FFF_FFFF;
        end else if (weight_rounded < -34'sh8000_0000) begin
            weight_delta <= -32'sh8000_0000;
        end else begin
            weight_delta <= weight_rounded[31:0];
        end
    end

    // Kernel read: error pass index, or the weight in flight one cycle ahead of its write
    assign kern_rd_index = 5'(weight_scaled_valid ? weight_scaled_index : error_index);

    // W = sat24(W + dW), I and Q written together
    function automatic logic [23:0] weight_step(input logic signed [23:0] weight, input logic signed [31:0] delta);
        logic signed [32:0] sum;
        sum = 33'(weight) + 33'(delta);
        if (sum > 33'sd8388607) begin
            weight_step = 24'h7FFFFF;
        end else if (sum < -33'sd8388608) begin
            weight_step = 24'h800000;
        end else begin
            weight_step = sum[23:0];
        end
    endfunction

    always_ff @(posedge clk) begin
        if (rst_clone0) begin
            kern_wr_en <= 1'b0;
            weights_done <= 1'b0;
        end else begin
            kern_wr_en <= weight_delta_valid && weight_delta_second;
            weights_done <= weight_delta_valid && weight_delta_second && weight_delta_index == 4'(N - 1);
        end
    end

    always_ff @(posedge clk) begin
        kern_wr_index <= 5'(weight_delta_index);
        kern_wr_i <= weight_step($signed(kern_rd_i), weight_delta_first);
        kern_wr_q <= weight_step($signed(kern_rd_q), weight_delta);
    end

    // Alpha: A = sum x_j acc_j on the gain multiplier, lane 1 one cycle behind lane 0
    logic [3:0]         alpha_column;
    logic [3:0]         alpha_column_next;
    logic [3:0]         alpha_column_clone0;
    logic [3:0]         alpha_column_clone1;
    logic [3:0]         alpha_column_clone2;
    logic [3:0]         alpha_column_clone3;
    logic [3:0]         alpha_column_clone4;
    logic [3:0]         alpha_column_clone5;
    logic [3:0]         alpha_column_clone6;
    logic [3:0]         alpha_column_clone7;
    logic [15:0]        alpha_term_read;
    logic [15:0]        alpha_held_read;
    logic               alpha_held;
    logic [48:0]        alpha_held_acc;
    logic signed [15:0] alpha_held_term;
    logic [48:0]        alpha_acc;
    logic signed [15:0] alpha_term;
    logic signed [6:0]  lead_max;
    logic signed [6:0]  lead0;
    logic signed [6:0]  lead1;
    logic               lead_pair_valid;
    logic signed [6:0]  lead_pair0;
    logic signed [6:0]  lead_pair1;

    assign alpha_acc = acc0_valid ? acc0 : alpha_held_acc;
    assign alpha_term = acc0_valid ? $signed(alpha_term_read) : alpha_held_term;
    assign lead0 = acc0_valid ? lead49(acc0[47:0], acc0_sign) : -7'sd1;
    assign lead1 = acc1_valid ? lead49(acc1[47:0], acc1_sign) : -7'sd1;

    always_ff @(posedge clk) begin
        if (rst_clone1) begin
            alpha_held <= 1'b0;
        end else begin
            alpha_held <= acc1_valid;
        end
    end

    // Column copies, one per nibble of each term select
    always_comb begin
        if (px_start_copy[9]) begin
            alpha_column_next = '0;
        end else if (acc0_valid) begin
            alpha_column_next = alpha_column + 4'd1;
        end else begin
            alpha_column_next = alpha_column;
        end
    end

    always_ff @(posedge clk) begin
        alpha_column <= alpha_column_next;
        alpha_column_clone0 <= alpha_column_next;
        alpha_column_clone1 <= alpha_column_next;
        alpha_column_clone2 <= alpha_column_next;
        alpha_column_clone3 <= alpha_column_next;
        alpha_column_clone4 <= alpha_column_next;
        alpha_column_clone5 <= alpha_column_next;
        alpha_column_clone6 <= alpha_column_next;
        alpha_column_clone7 <= alpha_column_next;
    end

    assign alpha_term_read[3:0] = term_slice(regressor, alpha_column_clone0, 0);
    assign alpha_term_read[7:4] = term_slice(regressor, alpha_column_clone1, 1);
    assign alpha_term_read[11:8] = term_slice(regressor, alpha_column_clone2, 2);
    assign alpha_term_read[15:12] = term_slice(regressor, alpha_column_clone3, 3);
    assign alpha_held_read[3:0] = term_slice(regressor, 4'(HALF) + alpha_column_clone4, 0);
    assign alpha_held_read[7:4] = term_slice(regressor, 4'(HALF) + alpha_column_clone5, 1);
    assign alpha_held_read[11:8] = term_slice(regressor, 4'(HALF) + alpha_column_clone6, 2);
    assign alpha_held_read[15:12] = term_slice(regressor, 4'(HALF) + alpha_column_clone7, 3);

    always_ff @(posedge clk) begin
        alpha_held_acc <= acc1;
        alpha_held_term <= $signed(alpha_held_read);
    end

    // Leads of a column pair, then the running maximum a cycle later
    always_ff @(posedge clk) begin
        if (rst_clone1) begin
            lead_pair_valid <= 1'b0;
        end else begin
            lead_pair_valid <= acc0_valid;
        end
    end

    always_ff @(posedge clk) begin
        lead_pair0 <= lead0;
        lead_pair1 <= lead1;
        if (px_start_copy[9]) begin
            lead_max <= -7'sd1;
        end else if (lead_pair_valid) begin
            if (lead_pair0 >= lead_pair1 && lead_pair0 > lead_max) begin
                lead_max <= lead_pair0;
            end else if (lead_pair1 > lead_pair0 && lead_pair1 > lead_max) begin
                lead_max <= lead_pair1;
            end
        end
    end

    // Gain multiplier operands: (x_j, acc_j) for alpha, the reciprocal's own, (y, u_i) for the gain
    logic       gain_active;
    logic       gain_load;
    logic [3:0] gain_index;
    logic [31:0] gain_estimate;
    logic [31:0] gain_y;
    logic [31:0] gain_u;
    logic [16:0] gain_block0_a_next;
    logic [16:0] gain_block1_a_next;
    logic [16:0] gain_block2_a_next;
    logic [16:0] gain_block3_a_next;
    logic [15:0] gain_block0_b_next;
    logic [16:0] gain_block1_b_next;
    logic [15:0] gain_block2_b_next;
    logic [16:0] gain_block3_b_next;
    logic [16:0] gain_block0_a_clone0;
    logic [16:0] gain_block0_a_clone1;
    logic [16:0] gain_block1_a_clone0;
    logic [16:0] gain_block1_a_clone1;
    logic [16:0] gain_block2_a_clone0;
    logic [16:0] gain_block2_a_clone1;
    logic [16:0] gain_block3_a_clone0;
    logic [16:0] gain_block3_a_clone1;
    logic [15:0] gain_block0_b_clone0;
    logic [15:0] gain_block0_b_clone1;
    logic [16:0] gain_block1_b_clone0;
    logic [16:0] gain_block1_b_clone1;
    logic [15:0] gain_block2_b_clone0;
    logic [15:0] gain_block2_b_clone1;
    logic [16:0] gain_block3_b_clone0;
    logic [16:0] gain_block3_b_clone1;
    logic        gain_operand_alpha;
    logic        gain_operand_gain;
    logic [3:0]  gain_operand_index;

    // y_0 goes in as it leaves the reciprocal, the later ones from the held copy
    assign gain_load = estimate_valid || gain_active;
    assign gain_y[15:0] = estimate_valid_copy[0] ? estimate[15:0] : gain_estimate[15:0];
    assign gain_y[31:16] = estimate_valid_copy[1] ? estimate[31:16] : gain_estimate[31:16];
    assign gain_u = (5'(gain_index) < 5'(NUM_TERMS)) ? vector[gain_index] : '0;

    always_ff @(posedge clk) begin
        if (estimate_valid_copy[2]) begin
            gain_estimate[7:0] <= estimate[7:0];
        end
        if (estimate_valid_copy[3]) begin
            gain_estimate[15:8] <= estimate[15:8];
        end
        if (estimate_valid_copy[4]) begin
            gain_estimate[23:16] <= estimate[23:16];
        end
        if (estimate_valid_copy[5]) begin
            gain_estimate[31:24] <= estimate[31:24];
        end
    end

    always_ff @(posedge clk) begin
        if (rst_clone1) begin
            gain_active <= 1'b0;
            gain_index <= '0;
        end else if (gain_load) begin
            if (gain_index == 4'(N - 1)) begin
                gain_active <= 1'b0;
                gain_index <= '0;
            end else begin
                gain_active <= 1'b1;
                gain_index <= gain_index + 4'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst_clone1) begin
            gain_operand_alpha <= 1'b0;
            gain_operand_gain <= 1'b0;
        end else begin
            gain_operand_alpha <= acc0_valid || alpha_held;
            gain_operand_gain <= gain_load;
        end
    end

    always_comb begin
        if (gain_load) begin
            gain_block0_a_next = {1'b0, gain_y[15:0]};
            gain_block1_a_next = {1'b0, gain_y[15:0]};
            gain_block2_a_next = {1'b0, gain_y[31:16]};
            gain_block3_a_next = {1'b0, gain_y[31:16]};
            gain_block0_b_next = gain_u[15:0];
            gain_block1_b_next = {gain_u[31], gain_u[31:16]};
            gain_block2_b_next = gain_u[15:0];
            gain_block3_b_next = {gain_u[31], gain_u[31:16]};
        end else if (multiply) begin
            gain_block0_a_next = {1'b0, multiply_a[15:0]};
            gain_block1_a_next = {1'b0, multiply_a[15:0]};
            gain_block2_a_next = {1'b0, multiply_a[31:16]};
            gain_block3_a_next = {1'b0, multiply_a[31:16]};
            gain_block0_b_next = multiply_b[15:0];
            gain_block1_b_next = {1'b0, multiply_b[31:16]};
            gain_block2_b_next = multiply_b[15:0];
            gain_block3_b_next = {1'b0, multiply_b[31:16]};
        end else begin
            gain_block0_a_next = 17'(alpha_term);
            gain_block1_a_next = 17'(alpha_term);
            gain_block2_a_next = '0;
            gain_block3_a_next = 17'(alpha_term);
            gain_block0_b_next = alpha_acc[15:0];
            gain_block1_b_next = {1'b0, alpha_acc[31:16]};
            gain_block2_b_next = '0;
            gain_block3_b_next = alpha_acc[48:32];
        end
    end

    // Copy a per half of the rows and b per half-row
    always_ff @(posedge clk) begin
        gain_operand_index <= gain_index;
        gain_block0_a_clone0 <= gain_block0_a_next;
        gain_block0_a_clone1 <= gain_block0_a_next;
        gain_block0_b_clone0 <= gain_block0_b_next;
        gain_block0_b_clone1 <= gain_block0_b_next;
        gain_block1_a_clone0 <= gain_block1_a_next;
        gain_block1_a_clone1 <= gain_block1_a_next;
        gain_block1_b_clone0 <= gain_block1_b_next;
        gain_block1_b_clone1 <= gain_block1_b_next;
        gain_block2_a_clone0 <= gain_block2_a_next;
        gain_block2_a_clone1 <= gain_block2_a_next;
        gain_block2_b_clone0 <= gain_block2_b_next;
        gain_block2_b_clone1 <= gain_block2_b_next;
        gain_block3_a_clone0 <= gain_block3_a_next;
        gain_block3_a_clone1 <= gain_block3_a_next;
        gain_block3_b_clone0 <= gain_block3_b_next;
        gain_block3_b_clone1 <= gain_block3_b_next;
    end

    // Gain multiplier blocks
    logic signed [33:0] gain_product0;
    logic signed [33:0] gain_product1;
    logic signed [33:0] gain_product2;
    logic signed [33:0] gain_product3;
    logic               gain_product_alpha;
    logic               gain_product_alpha_clone0;
    logic               gain_product_alpha_clone1;
    logic               gain_product_alpha_clone2;
    logic               gain_product_alpha_clone3;
    logic               gain_product_alpha_clone4;
    logic               gain_product_alpha_clone5;
    logic               gain_product_alpha_clone6;
    logic               gain_product_alpha_clone7;
    logic               gain_product_gain;
    logic [3:0]         gain_product_index;
    logic signed [65:0] gain_product;
    logic [67:0]        gain_rows0;
    logic [67:0]        gain_rows1;
    logic [67:0]        gain_rows2;
    logic [67:0]        gain_rows3;

    // Build the blocks from explicit partial products, so that an operand bit
    // reaches one gate per row rather than a recoded multiplier's wider fanout
    // Blocks 0 and 2 take the unsigned low half of b, so their top b bit is tied to zero
    assign gain_rows0 = wide_rows(gain_block0_a_clone0, gain_block0_a_clone1, {1'b0, gain_block0_b_clone0}, {1'b0, gain_block0_b_clone1});
    assign gain_rows1 = wide_rows(gain_block1_a_clone0, gain_block1_a_clone1, gain_block1_b_clone0, gain_block1_b_clone1);
    assign gain_rows2 = wide_rows(gain_block2_a_clone0, gain_block2_a_clone1, {1'b0, gain_block2_b_clone0}, {1'b0, gain_block2_b_clone1});
    assign gain_rows3 = wide_rows(gain_block3_a_clone0, gain_block3_a_clone1, gain_block3_b_clone0, gain_block3_b_clone1);

    always_ff @(posedge clk) begin
        if (rst_clone1) begin
            gain_product_alpha <= 1'b0;
            gain_product_alpha_clone0 <= 1'b0;
            gain_product_alpha_clone1 <= 1'b0;
            gain_product_alpha_clone2 <= 1'b0;
            gain_product_alpha_clone3 <= 1'b0;
            gain_product_alpha_clone4 <= 1'b0;
            gain_product_alpha_clone5 <= 1'b0;
            gain_product_alpha_clone6 <= 1'b0;
            gain_product_alpha_clone7 <= 1'b0;
            gain_product_gain <= 1'b0;
        end else begin
            gain_product_alpha <= gain_operand_alpha;
            gain_product_alpha_clone0 <= gain_operand_alpha;
            gain_product_alpha_clone1 <= gain_operand_alpha;
            gain_product_alpha_clone2 <= gain_operand_alpha;
            gain_product_alpha_clone3 <= gain_operand_alpha;
            gain_product_alpha_clone4 <= gain_operand_alpha;
            gain_product_alpha_clone5 <= gain_operand_alpha;
            gain_product_alpha_clone6 <= gain_operand_alpha;
            gain_product_alpha_clone7 <= gain_operand_alpha;
            gain_product_gain <= gain_operand_gain;
        end
    end

    always_ff @(posedge clk) begin
        gain_product_index <= gain_operand_index;
        gain_product0 <= gain_rows0[67:34] + gain_rows0[33:0] - WIDE_BIAS;
        gain_product1 <= gain_rows1[67:34] + gain_rows1[33:0] - WIDE_BIAS;
        gain_product2 <= gain_rows2[67:34] + gain_rows2[33:0] - WIDE_BIAS;
        gain_product3 <= gain_rows3[67:34] + gain_rows3[33:0] - WIDE_BIAS;
    end

    assign gain_product = 66'(gain_product0) + (66'(gain_product1) <<< 16) + (66'(gain_product2) <<< 16) + (66'(gain_product3) <<< 32);
    assign product = gain_product[63:0];

    // Alpha sum, exact
    logic signed [67:0] alpha_sum;
    logic               alpha_sum_sign_clone0;
    logic               alpha_sum_sign_clone1;
    logic               alpha_sum_sign_clone2;
    logic signed [67:0] alpha_sum_next;
    logic [4:0]         alpha_count;
    logic               alpha_done;
    logic               alpha_done_clone0;

    always_ff @(posedge clk) begin
        if (rst_clone1) begin
            alpha_done <= 1'b0;
            alpha_done_clone0 <= 1'b0;
        end else begin
            alpha_done <= gain_product_alpha && alpha_count == 5'(N - 1);
            alpha_done_clone0 <= gain_product_alpha && alpha_count == 5'(N - 1);
        end
    end

    assign alpha_sum_next = alpha_sum + 68'(gain_product);

    // Clear and load the sum by quarters, each from its own copies
    always_ff @(posedge clk) begin
        if (px_start_copy[9]) begin
            alpha_count <= '0;
        end else if (gain_product_alpha) begin
            alpha_count <= alpha_count + 5'd1;
        end
        if (px_start_copy[5]) begin
            alpha_sum[16:0] <= '0;
        end else begin
            if (gain_product_alpha_clone0) begin
                alpha_sum[8:0] <= alpha_sum_next[8:0];
            end
            if (gain_product_alpha_clone4) begin
                alpha_sum[16:9] <= alpha_sum_next[16:9];
            end
        end
        if (px_start_copy[6]) begin
            alpha_sum[33:17] <= '0;
        end else begin
            if (gain_product_alpha_clone1) begin
                alpha_sum[25:17] <= alpha_sum_next[25:17];
            end
            if (gain_product_alpha_clone5) begin
                alpha_sum[33:26] <= alpha_sum_next[33:26];
            end
        end
        if (px_start_copy[7]) begin
            alpha_sum[50:34] <= '0;
        end else begin
            if (gain_product_alpha_clone2) begin
                alpha_sum[42:34] <= alpha_sum_next[42:34];
            end
            if (gain_product_alpha_clone6) begin
                alpha_sum[50:43] <= alpha_sum_next[50:43];
            end
        end
        if (px_start_copy[8]) begin
            alpha_sum[67:51] <= '0;
            alpha_sum_sign_clone0 <= 1'b0;
            alpha_sum_sign_clone1 <= 1'b0;
            alpha_sum_sign_clone2 <= 1'b0;
        end else begin
            if (gain_product_alpha_clone3) begin
                alpha_sum[59:51] <= alpha_sum_next[59:51];
            end
            if (gain_product_alpha_clone7) begin
                alpha_sum[67:60] <= alpha_sum_next[67:60];
                alpha_sum_sign_clone0 <= alpha_sum_next[67];
                alpha_sum_sign_clone1 <= alpha_sum_next[67];
                alpha_sum_sign_clone2 <= alpha_sum_next[67];
            end
        end
    end

    // su = clamp(Lu - 29, -29, 19), then the lanes turn acc_j into u_j
    always_ff @(posedge clk) begin
        if (rst_clone1) begin
            u_start <= 1'b0;
        end else begin
            u_start <= alpha_done;
        end
    end

    always_ff @(posedge clk) begin
        if (alpha_done) begin
            if (lead_max < 7'sd0) begin
                u_shift <= -6'sd29;
            end else begin
                u_shift <= 6'(lead_max - 7'sd29);
            end
        end
        if (alpha_done_clone0) begin
            if (lead_max < 7'sd0) begin
                u_shift_clone0 <= -6'sd29;
                u_shift_clone1 <= -6'sd29;
            end else begin
                u_shift_clone0 <= 6'(lead_max - 7'sd29);
                u_shift_clone1 <= 6'(lead_max - 7'sd29);
            end
        end
    end

    // a = sat40(rnd(A, 6 - E')) as rnd(A 2^41, 47 - E') with the shift held to 0..110.
    // The shift is taken from the exponent long before alpha is done.
    logic signed [10:0] alpha_shift_full;
    logic [6:0]         alpha_shift_next;
    logic signed [109:0] alpha_shifted;
    logic signed [41:0]  alpha_clipped;
    logic signed [41:0]  alpha_scaled;
    logic               alpha_scaled_valid;
    logic               pivot_load_clone0;
    logic               pivot_load_clone1;
    logic               pivot_load_clone2;
    logic               pivot_load_clone3;
    logic               pivot_load_clone4;
    logic               pivot_load_clone5;

    assign alpha_shift_full = 11'sd47 - 11'(exponent);

    always_comb begin
        if (alpha_shift_full < 11'sd0) begin
            alpha_shift_next = 7'd0;
        end else if (alpha_shift_full > 11'sd110) begin
            alpha_shift_next = 7'd110;
        end else begin
            alpha_shift_next = alpha_shift_full[6:0];
        end
    end

    // Shift in seven stages, eight result bits to a slice, each slice with its
    // own copy of the shift
    logic [109:0] alpha_level [8];

    // The sign copy feeds the shifter, so bit 67 itself only feeds the sum
    assign alpha_level[0] = {alpha_sum_sign_clone0, alpha_sum[66:0], 42'd0};

    for (genvar g = 0; g < 14; g++) begin : g_alpha_slice
        logic [6:0] shift_clone0;

        always_ff @(posedge clk) begin
            shift_clone0 <= alpha_shift_next;
        end

        for (genvar k = 0; k < 7; k++) begin : g_stage
            for (genvar i = 8 * g; i < 8 * g + 8 && i < 110; i++) begin : g_bit
                localparam int SOURCE = (i + 2 ** k > 109) ? 109 : i + 2 ** k;

                // Fill the lower bits from the second and third sign copies
                if (i < 90 && i + 2 ** k > 109) begin : g_fill_low
                    assign alpha_level[k+1][i] = shift_clone0[k] ? alpha_sum_sign_clone1 : alpha_level[k][i];
                end else if (i < 100 && i + 2 ** k > 109) begin : g_fill_high
                    assign alpha_level[k+1][i] = shift_clone0[k] ? alpha_sum_sign_clone2 : alpha_level[k][i];
                end else begin : g_move
                    assign alpha_level[k+1][i] = shift_clone0[k] ? alpha_level[k][SOURCE] : alpha_level[k][i];
                end
            end
        end
    end

    assign alpha_shifted = $signed(alpha_level[7]);

    always_comb begin
        if (alpha_shifted > 110'sh100_0000_0000) begin
            alpha_clipped = 42'sh100_0000_0000;
        end else if (alpha_shifted < -110'sh100_0000_0002) begin
            alpha_clipped = -42'sh100_0000_0002;
        end else begin
            alpha_clipped = alpha_shifted[41:0];
        end
    end

    always_ff @(posedge clk) begin
        if (rst_clone1) begin
            alpha_scaled_valid <= 1'b0;
            pivot_load_clone0 <= 1'b0;
            pivot_load_clone1 <= 1'b0;
            pivot_load_clone2 <= 1'b0;
            pivot_load_clone3 <= 1'b0;
            pivot_load_clone4 <= 1'b0;
            pivot_load_clone5 <= 1'b0;
        end else begin
            alpha_scaled_valid <= alpha_done;
            pivot_load_clone0 <= alpha_done;
            pivot_load_clone1 <= alpha_done;
            pivot_load_clone2 <= alpha_done;
            pivot_load_clone3 <= alpha_done;
            pivot_load_clone4 <= alpha_done;
            pivot_load_clone5 <= alpha_done;
        end
    end

    // The downdate stores ~s in place of s, for the pivot below
    always_ff @(posedge clk) begin
        alpha_scaled[13:0] <= downdate_clone0 ? ~alpha_clipped[13:0] : alpha_clipped[13:0];
        alpha_scaled[27:14] <= downdate_clone1 ? ~alpha_clipped[27:14] : alpha_clipped[27:14];
        alpha_scaled[41:28] <= downdate_clone6 ? ~alpha_clipped[41:28] : alpha_clipped[41:28];
    end

    // dd = 2^24 +/- a with a = sat40(rnd(s, 1)), formed in one add as
    // (2^25 + 1 + t) / 2 with t = s or ~s, the low bit of t as carry in. The
    // clamps of a and the floor dd <= 2^22 are compares on t, beside the add.
    logic signed [40:0] pivot_sum;
    logic               alpha_high;
    logic               alpha_low;
    logic               pivot_clear;
    logic signed [40:0] pivot_next;

    assign pivot_sum = 41'(alpha_scaled >>> 1) + 41'sd16777216 + 41'(alpha_scaled[0]);
    assign alpha_high = downdate_clone2 ? alpha_scaled < -42'sd1099511627775 : alpha_scaled > 42'sd1099511627774;
    assign alpha_low = downdate_clone3 ? alpha_scaled > 42'sd1099511627776 : alpha_scaled < -42'sd1099511627777;
    assign pivot_clear = alpha_scaled > -42'sd25165824;

    always_comb begin
        if (alpha_high) begin
            pivot_next = downdate_clone2 ? -41'sd549739036671 : 41'sd549772591103;
        end else if (alpha_low) begin
            pivot_next = downdate_clone3 ? 41'sd549772591104 : -41'sd549739036672;
        end else begin
            pivot_next = pivot_sum;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_clone1) begin
            pivot_start <= 1'b0;
            pivot_skip <= 1'b0;
        end else begin
            pivot_start <= alpha_scaled_valid && pivot_clear;
            pivot_skip <= alpha_scaled_valid && !pivot_clear;
        end
    end

    always_ff @(posedge clk) begin
        if (pivot_load_clone0) begin
            pivot[6:0] <= pivot_next[6:0];
        end
        if (pivot_load_clone1) begin
            pivot[13:7] <= pivot_next[13:7];
        end
        if (pivot_load_clone2) begin
            pivot[20:14] <= pivot_next[20:14];
        end
        if (pivot_load_clone3) begin
            pivot[27:21] <= pivot_next[27:21];
        end
        if (pivot_load_clone4) begin
            pivot[34:28] <= pivot_next[34:28];
        end
        if (pivot_load_clone5) begin
            pivot[40:35] <= pivot_next[40:35];
        end
    end

    // g_i = sat32(rnd(y u_i, -sg)), sg = E' + 2 su - p - 9, as rnd(P 2^33, 33 - sg) held to 0..97
    logic signed [11:0] gain_shift_full;
    logic [6:0]         gain_shift;

    assign gain_shift_full = 12'(pivot_lead) + 12'sd42 - 12'(exponent) - (12'(u_shift) <<< 1);

    always_ff @(posedge clk) begin
        if (estimate_valid) begin
            if (gain_shift_full < 12'sd0) begin
                gain_shift <= 7'd0;
            end else if (gain_shift_full > 12'sd97) begin
                gain_shift <= 7'd97;
            end else begin
                gain_shift <= gain_shift_full[6:0];
            end
        end
    end

    logic signed [65:0] gain_sum;
    logic               gain_sum_sign_clone0;
    logic               gain_sum_sign_clone1;
    logic               gain_sum_valid;
    logic [3:0]         gain_sum_index;

    always_ff @(posedge clk) begin
        if (rst_clone1) begin
            gain_sum_valid <= 1'b0;
        end else begin
            gain_sum_valid <= gain_product_gain;
        end
    end

    always_ff @(posedge clk) begin
        gain_sum <= gain_product;
        gain_sum_sign_clone0 <= gain_product[65];
        gain_sum_sign_clone1 <= gain_product[65];
        gain_sum_index <= gain_product_index;
    end

    logic signed [99:0] gain_shifted;
    logic signed [33:0] gain_clipped;
    logic signed [33:0] gain_scaled;
    logic               gain_scaled_valid;
    logic               gain_scaled_valid_clone0;
    logic               gain_scaled_valid_clone1;
    logic               gain_scaled_valid_clone2;
    logic               gain_scaled_valid_clone3;
    logic               gain_scaled_valid_clone4;
    logic               gain_scaled_valid_clone5;
    logic               gain_scaled_valid_clone6;
    logic               gain_scaled_valid_clone7;
    logic [3:0]         gain_scaled_index;

    // Shift in seven stages, eight result bits to a group, each group with its
    // own copy of the shift; the copies trail gain_shift by one cycle, which
    // the sum is always later than (see gain_shift_current)
    logic [99:0] gain_level [8];

    assign gain_level[0] = 100'(gain_sum) << 34;

    for (genvar g = 0; g < 13; g++) begin : g_gain_group
        logic [6:0] shift_clone0;

        always_ff @(posedge clk) begin
            shift_clone0 <= gain_shift;
        end

        for (genvar k = 0; k < 7; k++) begin : g_stage
            for (genvar i = 8 * g; i < 8 * g + 8 && i < 100; i++) begin : g_bit
                localparam int SOURCE = (i + 2 ** k > 99) ? 99 : i + 2 ** k;

                // Fill the lower bits from the sign copies
                if (i < 88 && i + 2 ** k > 99) begin : g_fill_low
                    assign gain_level[k+1][i] = shift_clone0[k] ? gain_sum_sign_clone0 : gain_level[k][i];
                end else if (i < 96 && i + 2 ** k > 99) begin : g_fill_high
                    assign gain_level[k+1][i] = shift_clone0[k] ? gain_sum_sign_clone1 : gain_level[k][i];
                end else begin : g_move
                    assign gain_level[k+1][i] = shift_clone0[k] ? gain_level[k][SOURCE] : gain_level[k][i];
                end
            end
        end

        gain_shift_current: assert property (@(posedge clk) disable iff (rst_clone1 !== 1'b0)
            gain_sum_valid |-> shift_clone0 == gain_shift);
    end

    assign gain_shifted = $signed(gain_level[7]);

    always_comb begin
        if (gain_shifted > 100'sh1_0000_0000) begin
            gain_clipped = 34'sh1_0000_0000;
        end else if (gain_shifted < -100'sh1_0000_0002) begin
            gain_clipped = -34'sh1_0000_0002;
        end else begin
            gain_clipped = gain_shifted[33:0];
        end
    end

    always_ff @(posedge clk) begin
        if (rst_clone1) begin
            gain_scaled_valid <= 1'b0;
            gain_scaled_valid_clone0 <= 1'b0;
            gain_scaled_valid_clone1 <= 1'b0;
            gain_scaled_valid_clone2 <= 1'b0;
            gain_scaled_valid_clone3 <= 1'b0;
            gain_scaled_valid_clone4 <= 1'b0;
            gain_scaled_valid_clone5 <= 1'b0;
            gain_scaled_valid_clone6 <= 1'b0;
            gain_scaled_valid_clone7 <= 1'b0;
        end else begin
            gain_scaled_valid <= gain_sum_valid;
            gain_scaled_valid_clone0 <= gain_sum_valid;
            gain_scaled_valid_clone1 <= gain_sum_valid;
            gain_scaled_valid_clone2 <= gain_sum_valid;
            gain_scaled_valid_clone3 <= gain_sum_valid;
            gain_scaled_valid_clone4 <= gain_sum_valid;
            gain_scaled_valid_clone5 <= gain_sum_valid;
            gain_scaled_valid_clone6 <= gain_sum_valid;
            gain_scaled_valid_clone7 <= gain_sum_valid;
        end
    end

    always_ff @(posedge clk) begin
        gain_scaled <= gain_clipped;
        gain_scaled_index <= gain_sum_index;
    end

    logic signed [33:0] gain_rounded;
    logic [31:0]        gain_value;

    assign gain_rounded = (gain_scaled + 34'sd1) >>> 1;

    always_comb begin
        if (gain_rounded > 34'sh7FFF_FFFF) begin
            gain_value = 32'h7FFF_FFFF;
        end else if (gain_rounded < -34'sh8000_0000) begin
            gain_value = 32'h8000_0000;
        end else begin
            gain_value = gain_rounded[31:0];
        end
    end

    // g_i reaches the lanes as it is formed, so they start reading three
    // cycles ahead, once y_0 enters the multiplier
    logic       broadcast_active;
    logic       broadcast_fresh;
    logic [3:0] broadcast_index;
    logic [3:0] broadcast_column;

    assign weight_begin = gain_scaled_valid && gain_scaled_index == 4'd0;

    always_ff @(posedge clk) begin
        if (rst_clone1) begin
            write_start <= 1'b0;
        end else begin
            write_start <= gain_operand_gain && gain_operand_index == 4'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_clone1) begin
            broadcast_active <= 1'b0;
        end else if (weight_begin) begin
            broadcast_active <= 1'b1;
        end else if (broadcast_index == 4'(N - 1) && broadcast_column == 4'(HALF - 1)) begin
            broadcast_active <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (weight_begin) begin
            broadcast_index <= 4'd1;
            broadcast_column <= '0;
        end else if (broadcast_index == 4'(N - 1)) begin
            broadcast_index <= '0;
            broadcast_column <= broadcast_column + 4'd1;
        end else begin
            broadcast_index <= broadcast_index + 4'd1;
        end
    end

    // Column 0 takes g_i on its way into the vector, later columns read it back
    assign broadcast_fresh = !broadcast_active || broadcast_column == 4'd0;

    // Read zero past the last term rather than an undefined entry
    logic [31:0] broadcast_entry;

    assign broadcast_entry = (5'(broadcast_index) < 5'(NUM_TERMS)) ? vector[broadcast_index] : '0;

    always_ff @(posedge clk) begin
        if (weight_begin || broadcast_active) begin
            if (broadcast_fresh) begin
                gain_clone0 <= gain_value;
                gain_clone1 <= gain_value;
            end else begin
                gain_clone0 <= broadcast_entry;
                gain_clone1 <= broadcast_entry;
            end
        end
    end

    // Vector entries: u_j from the lanes, then g_i in place
    logic [N-1:0] vector_clock;
    logic [3:0]   u_index;

    always_ff @(posedge clk) begin
        if (u_start) begin
            u_index <= '0;
        end else if (u0_valid) begin
            u_index <= u_index + 4'd1;
        end
    end

    // Entry data per lane half, each slice selected by its own copy
    logic [31:0] vector_next_lane0;
    logic [31:0] vector_next_lane1;

    assign vector_next_lane0[7:0] = gain_scaled_valid_clone0 ? gain_value[7:0] : u0[7:0];
    assign vector_next_lane0[15:8] = gain_scaled_valid_clone1 ? gain_value[15:8] : u0[15:8];
    assign vector_next_lane0[23:16] = gain_scaled_valid_clone2 ? gain_value[23:16] : u0[23:16];
    assign vector_next_lane0[31:24] = gain_scaled_valid_clone3 ? gain_value[31:24] : u0[31:24];
    assign vector_next_lane1[7:0] = gain_scaled_valid_clone4 ? gain_value[7:0] : u1[7:0];
    assign vector_next_lane1[15:8] = gain_scaled_valid_clone5 ? gain_value[15:8] : u1[15:8];
    assign vector_next_lane1[23:16] = gain_scaled_valid_clone6 ? gain_value[23:16] : u1[23:16];
    assign vector_next_lane1[31:24] = gain_scaled_valid_clone7 ? gain_value[31:24] : u1[31:24];

    for (genvar k = 0; k < N; k++) begin : g_vector
        if (k < HALF) begin : g_lane0
            assign vector_load[k] = (u0_valid && u_index == 4'(k)) || (gain_scaled_valid && gain_scaled_index == 4'(k));
            assign vector_next[k] = vector_next_lane0;
        end else begin : g_lane1
            assign vector_load[k] = (u1_valid && u_index == 4'(k - HALF)) || (gain_scaled_valid && gain_scaled_index == 4'(k));
            assign vector_next[k] = vector_next_lane1;
        end

        clock_gate u_vector_gate (
            .clk      (clk),
            .enable   (vector_load[k] || rst_clone2),
            .test_en  (test_en),
            .gated_clk(vector_clock[k])
        );

        logic [31:0] entry;

        always_ff @(posedge vector_clock[k]) begin
            entry <= vector_next[k];
        end

        assign vector[k] = entry;
    end

    // The held alpha shift is current when the sum is shifted
    alpha_shift_current: assert property (@(posedge clk) disable iff (rst_clone1 !== 1'b0)
        alpha_done |-> g_alpha_slice[0].shift_clone0 == alpha_shift_next);

    // The error pass shares the kernel read port with the weight jobs
    kernel_port_single_use: assert property (@(posedge clk) disable iff (rst_clone0 !== 1'b0)
        !(error_active && weight_active));

endmodule
