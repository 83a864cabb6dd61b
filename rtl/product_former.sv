// Transmit capture and product former

module product_former #(
    parameter int NUM_TERMS = 16
) (
    input  logic             clk,
    input  logic [(NUM_TERMS > 12 ? 8 : 6):0] rst,
    input  logic             test_en,
    input  logic [11:0]      tx_i,
    input  logic [11:0]      tx_q,
    input  logic             tx_valid,
    input  logic             pair_complete,
    output logic             capture_valid,
    output logic [3:0]       multiply_select,
    output logic             multiply_complete,
    output logic [3:0][15:0] product
);

    localparam int N = NUM_TERMS;

    // Operands of each term in the term table
    function automatic bit a_is_q(int k);
        return (k == 1) || (k >= 3 && ((k - 3) % 4 == 1 || (k - 3) % 4 == 3));
    endfunction

    function automatic bit b_is_q(int k);
        return (k == 1) || (k == 2) || (k >= 3 && ((k - 3) % 4 == 1 || (k - 3) % 4 == 2));
    endfunction

    function automatic int b_lag(int k);
        return (k < 3) ? 0 : (k - 3) / 4 + 1;
    endfunction

    // North capture
    logic [11:0] capture_i;
    logic [11:0] capture_q;

    always_ff @(posedge clk) begin
        capture_i <= tx_i;
        capture_q <= tx_q;
    end

    always_ff @(posedge clk) begin
        if (rst[4]) begin
            capture_valid <= 1'b0;
        end else begin
            capture_valid <= tx_valid;
        end
    end

    // Lag registers, shifted once per sample. Lag 3 is used only above 12
    // terms, and then takes reset copies of its own to stay within the load
    // limit. At 12 terms it shares the copies of lag 2 and has no loads.
    localparam int LAG3_RESET_I = (N > 12) ? 7 : 1;
    localparam int LAG3_RESET_Q = (N > 12) ? 8 : 3;

    logic             lag_clk;
    logic [3:0][11:0] lag_i;
    logic [3:0][11:0] lag_q;

    clock_gate u_lag_gate (
        .clk      (clk),
        .enable   (capture_valid | rst[4]),
        .test_en  (test_en),
        .gated_clk(lag_clk)
    );

    always_ff @(posedge lag_clk) begin
        if (rst[0]) begin
            lag_i[0] <= '0;
        end else begin
            lag_i[0] <= capture_i;
        end
    end

    always_ff @(posedge lag_clk) begin
        if (rst[5]) begin
            lag_i[1] <= '0;
        end else begin
            lag_i[1] <= lag_i[0];
        end
    end

    always_ff @(posedge lag_clk) begin
        if (rst[1]) begin
            lag_i[2] <= '0;
        end else begin
            lag_i[2] <= lag_i[1];
        end
    end

    always_ff @(posedge lag_clk) begin
        if (rst[LAG3_RESET_I]) begin
            lag_i[3] <= '0;
        end else begin
            lag_i[3] <= lag_i[2];
        end
    end

    always_ff @(posedge lag_clk) begin
        if (rst[2]) begin
            lag_q[0] <= '0;
        end else begin
            lag_q[0] <= capture_q;
        end
    end

    always_ff @(posedge lag_clk) begin
        if (rst[6]) begin
            lag_q[1] <= '0;
        end else begin
            lag_q[1] <= lag_q[0];
        end
    end

    always_ff @(posedge lag_clk) begin
        if (rst[3]) begin
            lag_q[2] <= '0;
        end else begin
            lag_q[2] <= lag_q[1];
        end
    end

    always_ff @(posedge lag_clk) begin
        if (rst[LAG3_RESET_Q]) begin
            lag_q[3] <= '0;
        end else begin
            lag_q[3] <= lag_q[2];
        end
    end

    // Branch select, one-hot over the four term groups
    logic [3:0]       branch_select;
    logic             branch_complete;
    logic [3:0]       select_next;
    logic [7:0][3:0]  branch_select_clone;

    always_comb begin
        if (capture_valid) begin
            select_next = 4'b0001;
        end else begin
            select_next = {branch_select[2:0], 1'b0};
        end
    end

    always_ff @(posedge clk) begin
        if (rst[4]) begin
            branch_select <= '0;
        end else begin
            branch_select <= select_next;
        end
    end

    // Copies for the operand selects, which carry no state and settle in reset
    always_ff @(posedge clk) begin
        branch_select_clone <= {8{select_next}};
        if (capture_valid) begin
            branch_complete <= pair_complete;
        end
    end

    // The select moves on with the group into the multiply cycle
    always_ff @(posedge clk) begin
        if (rst[4]) begin
            multiply_select <= '0;
        end else begin
            multiply_select <= branch_select;
        end
    end

    always_ff @(posedge clk) begin
        multiply_complete <= branch_complete;
    end

    // Four multipliers, term 4g+m on multiplier m in group g
    for (genvar m = 0; m < 4; m++) begin : gen_multiplier
        logic [3:0][11:0]   source_a;
        logic [3:0][11:0]   source_b;
        logic [11:0]        select_a;
        logic [11:0]        select_b;
        logic [1:0][11:0]   operand_a_clone;
        logic [1:0][11:0]   operand_b_clone;
        logic signed [13:0] block_low_low;
        logic signed [13:0] block_high_low;
        logic signed [13:0] block_low_high;
        logic signed [11:0] block_high_high;
        logic signed [23:0] full_product;
        logic signed [16:0] rounded;

        for (genvar g = 0; g < 4; g++) begin : gen_group
            localparam int K = 4 * g + m;
            if (K < N - 1) begin : gen_term
                assign source_a[g] = a_is_q(K) ? lag_q[0] : lag_i[0];
                assign source_b[g] = b_is_q(K) ? lag_q[b_lag(K)] : lag_i[b_lag(K)];
            end else begin : gen_none
                assign source_a[g] = '0;
                assign source_b[g] = '0;
            end
        end

        always_comb begin
            select_a = '0;
            select_b = '0;
            for (int g = 0; g < 4; g++) begin
                select_a = select_a | ({12{branch_select_clone[2 * m][g]}} & source_a[g]);
                select_b = select_b | ({12{branch_select_clone[2 * m + 1][g]}} & source_b[g]);
            end
        end

        // Four 6x6 blocks, each operand half on its own register copy to stay within the load limit
        always_ff @(posedge clk) begin
            operand_a_clone <= {2{select_a}};
            operand_b_clone <= {2{select_b}};
        end

        assign block_low_low   = 14'(signed'({1'b0, operand_a_clone[0][5:0]})) * 14'(signed'({1'b0, operand_b_clone[0][5:0]}));
        assign block_high_low  = 14'(signed'(operand_a_clone[0][11:6])) * 14'(signed'({1'b0, operand_b_clone[1][5:0]}));
        assign block_low_high  = 14'(signed'({1'b0, operand_a_clone[1][5:0]})) * 14'(signed'(operand_b_clone[0][11:6]));
        assign block_high_high = 12'(signed'(operand_a_clone[1][11:6])) * 12'(signed'(operand_b_clone[1][11:6]));
        assign full_product    = 24'(block_low_low) + (24'(block_high_low) <<< 6) + (24'(block_low_high) <<< 6) + (24'(block_high_high) <<< 12);

        // Round half up at bit 7, saturate (only -2048 squared overflows)
        assign rounded = 17'((full_product + 24'sd64) >>> 7);

        always_ff @(posedge clk) begin
            if (rounded > 17'sd32767) begin
                product[m] <= 16'sh7fff;
            end else begin
                product[m] <= rounded[15:0];
            end
        end
    end

endmodule
