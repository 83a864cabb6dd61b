// RLS matrix lane

module rls_lane #(
    parameter int NUM_TERMS = 16,
    parameter int LANE = 0
) (
    input  logic                     clk,
    input  logic                     rst,
    input  logic                     test_en,

    input  logic                     px_start,
    input  logic                     write_start,
    input  logic                     page,
    input  logic                     virtual_page,
    input  logic                     downdate,
    input  logic signed [5:0]        norm_shift,
    input  logic [16*NUM_TERMS-1:0]  regressor,
    input  logic [31:0]              gain,

    input  logic                     u_start,
    input  logic signed [5:0]        u_shift,

    output logic                     acc_valid,
    output logic [48:0]              acc,
    output logic [2:0]               acc_sign,
    output logic                     u_valid,
    output logic [31:0]              u,
    output logic                     write_ending,
    output logic                     write_done,
    output logic [30:0]              write_bits,

    output logic                     bank_a_en,
    output logic [7:0]               bank_a_addr,
    input  logic [31:0]              bank_a_rdata,
    output logic                     bank_b_en,
    output logic [7:0]               bank_b_addr,
    output logic [31:0]              bank_b_wdata
);

    localparam int N = NUM_TERMS;
    localparam int HALF = (N + 1) / 2;
    localparam int COLUMNS = (LANE == 0) ? HALF : N - HALF;
    localparam int FIRST_COLUMN = LANE * HALF;

    // Local reset copy
    logic rst_clone0;

    always_ff @(posedge clk) begin
        rst_clone0 <= rst;
    end

    // Element issue
    logic       issue_active;
    logic       issue_write;
    logic [2:0] issue_column;
    logic [3:0] issue_row;
    logic       issue_last_row;
    logic       issue_final;

    assign issue_last_row = issue_row == 4'(N - 1);
    assign issue_final = issue_last_row && issue_column == 3'(COLUMNS - 1);

    always_ff @(posedge clk) begin
        if (rst_clone0) begin
            issue_active <= 1'b0;
        end else if (px_start || write_start) begin
            issue_active <= 1'b1;
        end else if (issue_final) begin
            issue_active <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (px_start || write_start) begin
            issue_write <= write_start;
            issue_column <= '0;
            issue_row <= '0;
        end else if (issue_last_row) begin
            issue_column <= issue_column + 3'd1;
            issue_row <= '0;
        end else begin
            issue_row <= issue_row + 4'd1;
        end
    end

    // Pages and sign held per pass, so the next pass can be issued while this one drains
    logic pass_page;
    logic write_page;
    logic write_negate;

    always_ff @(posedge clk) begin
        if (px_start) begin
            pass_page <= page;
        end
    end

    always_ff @(posedge clk) begin
        if (write_start) begin
            write_page <= !pass_page;
            write_negate <= !downdate;
        end
    end

    // Page p reads on port A; the virtual P0 needs no read
    assign bank_a_en = issue_active && !virtual_page;
    assign bank_a_addr = {pass_page, issue_column, issue_row};

    // Flags beside the macro access
    logic       access_valid;
    logic       access_write;
    logic [2:0] access_column;
    logic [3:0] access_row;
    logic       access_last_row;
    logic       access_final;

    always_ff @(posedge clk) begin
        if (rst_clone0) begin
            access_valid <= 1'b0;
        end else begin
            access_valid <= issue_active;
        end
    end

    always_ff @(posedge clk) begin
        access_write <= issue_write;
        access_column <= issue_column;
        access_row <= issue_row;
        access_last_row <= issue_last_row;
        access_final <= issue_final;
    end

    // Stage 1: bank read
    logic        stage1_valid;
    logic        stage1_write;
    logic        stage1_write_clone0;
    logic        stage1_write_clone1;
    logic        stage1_write_clone2;
    logic        stage1_write_clone3;
    logic        stage1_write_clone4;
    logic        stage1_write_clone5;
    logic        stage1_write_clone6;
    logic [2:0]  stage1_column;
    logic [3:0]  stage1_row;
    logic        stage1_last_row;
    logic        stage1_final;
    logic [31:0] stage1_read;

    always_ff @(posedge clk) begin
        if (rst_clone0) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= access_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage1_write <= access_write;
        stage1_write_clone0 <= access_write;
        stage1_write_clone1 <= access_write;
        stage1_write_clone2 <= access_write;
        stage1_write_clone3 <= access_write;
        stage1_write_clone4 <= access_write;
        stage1_write_clone5 <= access_write;
        stage1_write_clone6 <= access_write;
        stage1_column <= access_column;
        stage1_row <= access_row;
        stage1_last_row <= access_last_row;
        stage1_final <= access_final;
        stage1_read <= bank_a_rdata;
    end

    // Local copies of the pass settings, steady from px_start on
    logic [4:0] norm_left_clone0;
    logic [4:0] norm_left_clone1;
    logic [4:0] norm_left_clone2;
    logic [4:0] norm_left_clone3;
    logic       norm_round_clone0;
    logic       norm_round_clone1;
    logic       norm_quarter_clone0;
    logic       norm_quarter_clone1;
    logic       norm_quarter_clone2;
    logic       norm_quarter_clone3;
    logic       norm_virtual;

    always_ff @(posedge clk) begin
        norm_left_clone0 <= norm_shift[5] ? 5'd0 : norm_shift[4:0];
        norm_left_clone1 <= norm_shift[5] ? 5'd0 : norm_shift[4:0];
        norm_left_clone2 <= norm_shift[5] ? 5'd0 : norm_shift[4:0];
        norm_left_clone3 <= norm_shift[5] ? 5'd0 : norm_shift[4:0];
        norm_round_clone0 <= norm_shift[5];
        norm_round_clone1 <= norm_shift[5];
        norm_quarter_clone0 <= !norm_shift[0];
        norm_quarter_clone1 <= !norm_shift[0];
        norm_quarter_clone2 <= !norm_shift[0];
        norm_quarter_clone3 <= !norm_shift[0];
        norm_virtual <= virtual_page;
    end

    // Read normalization: n >= 0 shifts left, n = -1 and -2 round right
    logic signed [31:0] stored;
    logic signed [32:0] stored_wide;
    logic signed [32:0] stored_half;
    logic signed [32:0] halved;
    logic signed [31:0] rounded;
    logic [15:0]        widened_low;
    logic [15:0]        widened_high;
    logic signed [31:0] normalized;
    logic               diagonal;

    assign stored = $signed(stage1_read);
    assign stored_wide = 33'(stored);
    assign stored_half = 33'(stored >>> 1);
    assign halved[7:0] = norm_quarter_clone0 ? stored_half[7:0] : stored_wide[7:0];
    assign halved[15:8] = norm_quarter_clone1 ? stored_half[15:8] : stored_wide[15:8];
    assign halved[23:16] = norm_quarter_clone2 ? stored_half[23:16] : stored_wide[23:16];
    assign halved[32:24] = norm_quarter_clone3 ? stored_half[32:24] : stored_wide[32:24];
    assign rounded = 32'((halved + 33'sd1) >>> 1);
    // Shift left in five stages, a byte of the result to each copy of the shift
    logic [4:0]  norm_left_copy [4];
    logic [31:0] widened_level [6];

    assign norm_left_copy = '{norm_left_clone0, norm_left_clone1, norm_left_clone2, norm_left_clone3};
    assign widened_level[0] = stage1_read;

    for (genvar k = 0; k < 5; k++) begin : g_widen_stage
        for (genvar i = 0; i < 32; i++) begin : g_bit
            if (i < 2 ** k) begin : g_fill
                assign widened_level[k+1][i] = norm_left_copy[i / 8][k] ? 1'b0 : widened_level[k][i];
            end else begin : g_move
                assign widened_level[k+1][i] = norm_left_copy[i / 8][k] ? widened_level[k][i-2**k] : widened_level[k][i];
            end
        end
    end

    assign widened_low = widened_level[5][15:0];
    assign widened_high = widened_level[5][31:16];
    assign diagonal = 5'(stage1_row) == 5'(FIRST_COLUMN) + 5'(stage1_column);

    always_comb begin
        if (norm_virtual) begin
            normalized = diagonal ? 32'sh1000_0000 : 32'sh0;
        end else begin
            normalized[15:0] = norm_round_clone0 ? rounded[15:0] : widened_low;
            normalized[31:16] = norm_round_clone1 ? rounded[31:16] : widened_high;
        end
    end

    // Multiplier operands: M' and x_i in the Px pass, g_i and u_j in the write pass
    logic [48:0]        vector [COLUMNS];
    logic signed [15:0] term;
    logic [31:0]        operand_a;
    logic [31:0]        operand_b;

    // Read the term from a 16-entry copy, so that a row past N reads zero
    logic [255:0] regressor_padded;

    assign regressor_padded = 256'(regressor);
    assign term = $signed(regressor_padded[16*stage1_row +: 16]);
    // Operand selects by slices, each from its own copy of the write flag
    logic [31:0] operand_b_read;

    assign operand_b_read = 32'(term);
    assign operand_a[7:0] = stage1_write_clone0 ? gain[7:0] : normalized[7:0];
    assign operand_a[15:8] = stage1_write_clone1 ? gain[15:8] : normalized[15:8];
    assign operand_a[23:16] = stage1_write_clone2 ? gain[23:16] : normalized[23:16];
    assign operand_a[31:24] = stage1_write_clone3 ? gain[31:24] : normalized[31:24];
    assign operand_b[10:0] = stage1_write_clone4 ? vector[0][10:0] : operand_b_read[10:0];
    assign operand_b[21:11] = stage1_write_clone5 ? vector[0][21:11] : operand_b_read[21:11];
    assign operand_b[31:22] = stage1_write_clone6 ? vector[0][31:22] : operand_b_read[31:22];

    // Stage 2: normalized element and operand copies, 16-bit slices of a and bytes of b per half-row
    logic               stage2_valid;
    logic               stage2_write;
    logic               stage2_first_row;
    logic               stage2_last_row;
    logic               stage2_final;
    logic [6:0]         stage2_address;
    logic signed [31:0] stage2_matrix;
    logic [15:0]        stage2_a_low_clone0;
    logic [15:0]        stage2_a_low_clone1;
    logic [15:0]        stage2_a_low_clone2;
    logic [15:0]        stage2_a_low_clone3;
    logic [16:0]        stage2_a_high_clone0;
    logic [16:0]        stage2_a_high_clone1;
    logic [16:0]        stage2_a_high_clone2;
    logic [16:0]        stage2_a_high_clone3;
    logic [7:0]         stage2_b0_clone0;
    logic [7:0]         stage2_b0_clone1;
    logic [7:0]         stage2_b0_clone2;
    logic [7:0]         stage2_b0_clone3;
    logic [7:0]         stage2_b1_clone0;
    logic [7:0]         stage2_b1_clone1;
    logic [7:0]         stage2_b1_clone2;
    logic [7:0]         stage2_b1_clone3;
    logic [7:0]         stage2_b2_clone0;
    logic [7:0]         stage2_b2_clone1;
    logic [7:0]         stage2_b2_clone2;
    logic [7:0]         stage2_b2_clone3;
    logic [8:0]         stage2_b3_clone0;
    logic [8:0]         stage2_b3_clone1;
    logic [8:0]         stage2_b3_clone2;
    logic [8:0]         stage2_b3_clone3;

    always_ff @(posedge clk) begin
        if (rst_clone0) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage2_write <= stage1_write;
        stage2_first_row <= stage1_row == 4'd0;
        stage2_last_row <= stage1_last_row;
        stage2_final <= stage1_final;
        stage2_address <= {stage1_column, stage1_row};
        stage2_matrix <= normalized;
        stage2_a_low_clone0 <= operand_a[15:0];
        stage2_a_low_clone1 <= operand_a[15:0];
        stage2_a_low_clone2 <= operand_a[15:0];
        stage2_a_low_clone3 <= operand_a[15:0];
        stage2_a_high_clone0 <= {operand_a[31], operand_a[31:16]};
        stage2_a_high_clone1 <= {operand_a[31], operand_a[31:16]};
        stage2_a_high_clone2 <= {operand_a[31], operand_a[31:16]};
        stage2_a_high_clone3 <= {operand_a[31], operand_a[31:16]};
        stage2_b0_clone0 <= operand_b[7:0];
        stage2_b0_clone1 <= operand_b[7:0];
        stage2_b0_clone2 <= operand_b[7:0];
        stage2_b0_clone3 <= operand_b[7:0];
        stage2_b1_clone0 <= operand_b[15:8];
        stage2_b1_clone1 <= operand_b[15:8];
        stage2_b1_clone2 <= operand_b[15:8];
        stage2_b1_clone3 <= operand_b[15:8];
        stage2_b2_clone0 <= operand_b[23:16];
        stage2_b2_clone1 <= operand_b[23:16];
        stage2_b2_clone2 <= operand_b[23:16];
        stage2_b2_clone3 <= operand_b[23:16];
        stage2_b3_clone0 <= {operand_b[31], operand_b[31:24]};
        stage2_b3_clone1 <= {operand_b[31], operand_b[31:24]};
        stage2_b3_clone2 <= {operand_b[31], operand_b[31:24]};
        stage2_b3_clone3 <= {operand_b[31], operand_b[31:24]};
    end

    // Stage 3: 17x9 blocks in carry-save form, two blocks a byte apart per pair,
    // and the two middle pairs merged.
    // The Baugh-Wooley rows are all non-negative, so a pair is sum + carry less a
    // bias exactly in 34 bits and the vectors need no sign extension.
    localparam logic [63:0] BLOCK_BIAS = 64'd33488640;
    localparam logic [63:0] PRODUCT_BIAS = BLOCK_BIAS * 64'h0000_0101_0202_0101;

    // The carry out of the top bit is always zero, since the rows sum to less than 2^26
    function automatic logic [51:0] compress(input logic [25:0] x, input logic [25:0] y, input logic [25:0] z);
        logic [24:0] majority;
        majority = (x[24:0] & y[24:0]) | (x[24:0] & z[24:0]) | (y[24:0] & z[24:0]);
        compress = {x ^ y ^ z, majority, 1'b0};
    endfunction

    // A pair sums to less than 2^34
    function automatic logic [67:0] compress34(input logic [33:0] x, input logic [33:0] y, input logic [33:0] z);
        logic [32:0] majority;
        majority = (x[32:0] & y[32:0]) | (x[32:0] & z[32:0]) | (y[32:0] & z[32:0]);
        compress34 = {x ^ y ^ z, majority, 1'b0};
    endfunction

    // Pairs 1 and 2 share their weight and sum to less than 2^35, so they merge
    // to one sum and carry here without a carry out of the top bit
    function automatic logic [69:0] compress35(input logic [34:0] x, input logic [34:0] y, input logic [34:0] z);
        logic [33:0] majority;
        majority = (x[33:0] & y[33:0]) | (x[33:0] & z[33:0]) | (y[33:0] & z[33:0]);
        compress35 = {x ^ y ^ z, majority, 1'b0};
    endfunction

    function automatic logic [67:0] pair_rows(input logic [51:0] low, input logic [51:0] high);
        logic [67:0] level1;
        level1 = compress34(34'(low[51:26]), 34'(low[25:0]), {high[51:26], 8'd0});
        pair_rows = compress34(level1[67:34], level1[33:0], {high[25:0], 8'd0});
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

    logic               stage3_valid;
    logic               stage3_write;
    logic               stage3_first_row;
    logic               stage3_last_row;
    logic               stage3_final;
    logic [6:0]         stage3_address;
    logic signed [31:0] stage3_matrix;
    logic [33:0]        pair_sum [4];
    logic [33:0]        pair_carry [4];
    logic [69:0]        middle_level1;
    logic [69:0]        middle_rows;
    logic [33:0]        stage3_low_sum;
    logic [33:0]        stage3_low_carry;
    logic [34:0]        stage3_middle_sum;
    logic [34:0]        stage3_middle_carry;
    logic [33:0]        stage3_high_sum;
    logic [33:0]        stage3_high_carry;
    logic [16:0]        block_a [8];
    logic [8:0]         block_b_low [8];
    logic [8:0]         block_b_high [8];

    // The low slices are unsigned, so their top operand bits are tied to zero
    assign block_a = '{{1'b0, stage2_a_low_clone0}, {1'b0, stage2_a_low_clone1}, {1'b0, stage2_a_low_clone2}, {1'b0, stage2_a_low_clone3},
                       stage2_a_high_clone0, stage2_a_high_clone1, stage2_a_high_clone2, stage2_a_high_clone3};
    assign block_b_low = '{{1'b0, stage2_b0_clone0}, {1'b0, stage2_b1_clone0}, {1'b0, stage2_b2_clone0}, stage2_b3_clone0,
                           {1'b0, stage2_b0_clone1}, {1'b0, stage2_b1_clone1}, {1'b0, stage2_b2_clone1}, stage2_b3_clone1};
    assign block_b_high = '{{1'b0, stage2_b0_clone2}, {1'b0, stage2_b1_clone2}, {1'b0, stage2_b2_clone2}, stage2_b3_clone2,
                            {1'b0, stage2_b0_clone3}, {1'b0, stage2_b1_clone3}, {1'b0, stage2_b2_clone3}, stage2_b3_clone3};

    for (genvar k = 0; k < 4; k++) begin : g_pair
        assign {pair_sum[k], pair_carry[k]} = pair_rows(block_rows(block_a[2*k], block_b_low[2*k], block_b_high[2*k]),
                                                        block_rows(block_a[2*k+1], block_b_low[2*k+1], block_b_high[2*k+1]));
    end

    assign middle_level1 = compress35(35'(pair_sum[1]), 35'(pair_carry[1]), 35'(pair_sum[2]));
    assign middle_rows = compress35(middle_level1[69:35], middle_level1[34:0], 35'(pair_carry[2]));

    always_ff @(posedge clk) begin
        if (rst_clone0) begin
            stage3_valid <= 1'b0;
        end else begin
            stage3_valid <= stage2_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage3_write <= stage2_write;
        stage3_first_row <= stage2_first_row;
        stage3_last_row <= stage2_last_row;
        stage3_final <= stage2_final;
        stage3_address <= stage2_address;
        stage3_matrix <= stage2_matrix;
        stage3_low_sum <= pair_sum[0];
        stage3_low_carry <= pair_carry[0];
        stage3_middle_sum <= middle_rows[69:35];
        stage3_middle_carry <= middle_rows[34:0];
        stage3_high_sum <= pair_sum[3];
        stage3_high_carry <= pair_carry[3];
    end

    // Stage 4: product of the six vectors, the biases taken off as one constant
    logic               stage4_valid;
    logic               stage4_write;
    logic               stage4_write_clone0;
    logic               stage4_write_clone1;
    logic               stage4_write_clone2;
    logic               stage4_first_row;
    logic               stage4_last_row;
    logic               stage4_final;
    logic [6:0]         stage4_address;
    logic signed [31:0] stage4_matrix;
    logic signed [63:0] stage4_product;
    logic signed [63:0] product;

    always_comb begin
        product = -PRODUCT_BIAS + 64'(stage3_low_sum) + 64'(stage3_low_carry);
        product = product + (64'(stage3_middle_sum) << 16) + (64'(stage3_middle_carry) << 16);
        product = product + (64'(stage3_high_sum) << 32) + (64'(stage3_high_carry) << 32);
    end

    always_ff @(posedge clk) begin
        if (rst_clone0) begin
            stage4_valid <= 1'b0;
        end else begin
            stage4_valid <= stage3_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage4_write <= stage3_write;
        stage4_write_clone0 <= stage3_write;
        stage4_write_clone1 <= stage3_write;
        stage4_write_clone2 <= stage3_write;
        stage4_first_row <= stage3_first_row;
        stage4_last_row <= stage3_last_row;
        stage4_final <= stage3_final;
        stage4_address <= stage3_address;
        stage4_matrix <= stage3_matrix;
        stage4_product <= product;
    end

    // Accumulate, or form the element. The update negates the product as
    // ~P + 1 and folds the one into the rounding of rnd(g u, 28), so both
    // passes add 2^27: M - rnd(P, 28) = floor((M 2^28 - P + 2^27 - 1) / 2^28).
    logic               stage5_valid;
    logic               stage5_write;
    logic               stage5_last_row;
    logic               stage5_final;
    logic [7:0]         stage5_address;
    logic signed [63:0] stage5_sum;
    logic               stage5_sign_clone0;
    logic               stage5_sign_clone1;
    logic               stage5_sign_clone2;
    logic [31:0]        stage5_data;
    logic               stage5_data_sign_clone0;
    logic               stage5_data_sign_clone1;
    logic               negate;
    logic signed [63:0] addend;
    logic signed [63:0] sum;
    logic signed [35:0] scaled;
    logic [31:0]        saturated;

    assign negate = stage4_write && write_negate;

    logic signed [63:0] addend_write;
    logic signed [63:0] addend_read;

    assign addend_write = (64'(stage4_matrix) <<< 28) + 64'sh0800_0000;
    assign addend_read = stage4_first_row ? 64'sd0 : stage5_sum;
    assign addend[31:0] = stage4_write_clone0 ? addend_write[31:0] : addend_read[31:0];
    assign addend[47:32] = stage4_write_clone1 ? addend_write[47:32] : addend_read[47:32];
    assign addend[63:48] = stage4_write_clone2 ? addend_write[63:48] : addend_read[63:48];

    assign sum = (stage4_product ^ {64{negate}}) + addend;
    assign scaled = sum[63:28];

    always_comb begin
        if (scaled > 36'sh0_7FFF_FFFF) begin
            saturated = 32'h7FFF_FFFF;
        end else if (scaled < -36'sh0_8000_0000) begin
            saturated = 32'h8000_0000;
        end else begin
            saturated = scaled[31:0];
        end
    end

    // Stage 5: accumulator of the Px pass, saturated element of the write pass
    always_ff @(posedge clk) begin
        if (rst_clone0) begin
            stage5_valid <= 1'b0;
        end else begin
            stage5_valid <= stage4_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage5_write <= stage4_write;
        stage5_last_row <= stage4_last_row;
        stage5_final <= stage4_final;
        stage5_address <= {write_page, stage4_address};
        stage5_sum <= sum;
        stage5_sign_clone0 <= sum[48];
        stage5_sign_clone1 <= sum[48];
        stage5_sign_clone2 <= sum[48];
        stage5_data <= saturated;
        stage5_data_sign_clone0 <= saturated[31];
        stage5_data_sign_clone1 <= saturated[31];
    end

    assign acc_valid = stage5_valid && !stage5_write && stage5_last_row;
    assign acc = stage5_sum[48:0];
    assign acc_sign = {stage5_sign_clone2, stage5_sign_clone1, stage5_sign_clone0};

    // Page p+1 is written on port B
    logic write_enable;

    assign write_enable = stage5_valid && stage5_write;
    assign bank_b_en = write_enable;
    assign bank_b_addr = stage5_address;
    assign bank_b_wdata = stage5_data;

    // The last element is three stages from its write, so the next pass can be issued now
    assign write_ending = stage2_valid && stage2_write && stage2_final;

    // Bits that differ from the sign, ORed over the written page and the element
    // on the port; the highest one is the page lead
    logic [30:0] written_bits;
    logic [30:0] bits_held;

    assign written_bits[15:0] = write_enable ? stage5_data[15:0] ^ {16{stage5_data_sign_clone0}} : 16'd0;
    assign written_bits[30:16] = write_enable ? stage5_data[30:16] ^ {15{stage5_data_sign_clone1}} : 15'd0;
    assign write_done = write_enable && stage5_final;
    assign write_bits = bits_held | written_bits;

    always_ff @(posedge clk) begin
        if (rst_clone0 || write_start) begin
            bits_held <= '0;
        end else begin
            bits_held <= write_bits;
        end
    end

    // u normalization, u_j = rnd(acc_j, su) as rnd(acc_j 2^29, su + 29)
    logic       convert_active;
    logic [2:0] convert_count;
    logic [5:0] convert_shift;
    logic signed [78:0] widened;
    logic signed [78:0] shifted;
    logic signed [48:0] converted;

    assign convert_shift = 6'(u_shift + 6'sd29);
    assign widened = 79'($signed(vector[0])) <<< 30;

    // Shift in six stages, eight result bits to a group, each group with its
    // own copy of the shift. The copies trail u_shift by one cycle, and the
    // first conversion comes a cycle after u_start (see convert_shift_current).
    logic [78:0] convert_level [7];

    assign convert_level[0] = widened;

    for (genvar g = 0; g < 10; g++) begin : g_convert_group
        logic [5:0] shift_clone0;

        always_ff @(posedge clk) begin
            shift_clone0 <= convert_shift;
        end

        for (genvar k = 0; k < 6; k++) begin : g_stage
            for (genvar j = 0; j < 8; j++) begin : g_bit
                localparam int POSITION = 8 * g + j;
                localparam int SOURCE = (POSITION + 2 ** k > 78) ? 78 : POSITION + 2 ** k;

                if (POSITION < 79) begin : g_used
                    assign convert_level[k+1][POSITION] = shift_clone0[k] ? convert_level[k][SOURCE] : convert_level[k][POSITION];
                end
            end
        end

        convert_shift_current: assert property (@(posedge clk) disable iff (rst_clone0 !== 1'b0)
            convert_active |-> shift_clone0 == convert_shift);
    end

    assign shifted = $signed(convert_level[6]);
    assign converted = 49'((shifted + 79'sd1) >>> 1);

    always_ff @(posedge clk) begin
        if (rst_clone0) begin
            convert_active <= 1'b0;
            u_valid <= 1'b0;
        end else begin
            u_valid <= convert_active;
            if (u_start) begin
                convert_active <= 1'b1;
            end else if (convert_count == 3'(COLUMNS - 1)) begin
                convert_active <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (u_start) begin
            convert_count <= '0;
        end else begin
            convert_count <= convert_count + 3'd1;
        end
    end

    assign u = vector[COLUMNS-1][31:0];

    // Column vector: acc_j shift in, u_j convert, and rotate once per write column
    logic        vector_shift;
    logic        vector_clock;
    logic [48:0] vector_tail;

    assign vector_shift = acc_valid || convert_active || (stage1_valid && stage1_write && stage1_last_row);

    always_comb begin
        if (acc_valid) begin
            vector_tail = acc;
        end else if (convert_active) begin
            vector_tail = converted;
        end else begin
            vector_tail = vector[0];
        end
    end

    clock_gate u_vector_gate (
        .clk      (clk),
        .enable   (vector_shift || rst_clone0),
        .test_en  (test_en),
        .gated_clk(vector_clock)
    );

    always_ff @(posedge vector_clock) begin
        for (int k = 0; k < COLUMNS - 1; k++) begin
            vector[k] <= vector[k+1];
        end
        vector[COLUMNS-1] <= vector_tail;
    end

    // A read and a write never meet on one address
    bank_ports_apart: assert property (@(posedge clk) disable iff (rst_clone0 !== 1'b0)
        !(bank_a_en && bank_b_en && bank_a_addr == bank_b_addr));

    // Accumulate, convert and rotate never overlap
    vector_single_use: assert property (@(posedge clk) disable iff (rst_clone0 !== 1'b0)
        !(acc_valid && convert_active) && !((acc_valid || convert_active) && stage1_valid && stage1_write));

endmodule
