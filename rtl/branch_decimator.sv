// Branch decimator datapath

module branch_decimator #(
    parameter int NUM_TERMS = 16,
    parameter int LANE = 0
) (
    input  logic        clk,
    input  logic [4:0]  rst,
    input  logic        test_en,
    input  logic [3:0]  multiply_select,
    input  logic        multiply_complete,
    input  logic [15:0] product,
    input  logic [3:0]  dc_shift,
    output logic [3:0]  term_write,
    output logic [15:0] term_x
);

    localparam int N = NUM_TERMS;

    // Term state of each group, with the partial CIC sum 2 p1 + p2 and the last product p1
    logic [3:0][33:0] cic_state;
    logic [3:0][31:0] accumulator;

    // CIC stage controls
    logic [2:0][3:0] cic_select_clone;
    logic            cic_complete;

    always_ff @(posedge clk) begin
        if (rst[3]) begin
            cic_select_clone[0] <= '0;
        end else begin
            cic_select_clone[0] <= multiply_select;
        end
    end

    // Copies that only steer data settle within the two reset cycles
    always_ff @(posedge clk) begin
        cic_select_clone[2:1] <= {2{multiply_select}};
        cic_complete          <= multiply_complete;
    end

    // Read the CIC state of this group
    logic [33:0] read_cic;

    always_comb begin
        read_cic = '0;
        for (int b = 0; b < 34; b++) begin
            for (int g = 0; g < 4; g++) begin
                read_cic[b] = read_cic[b] | (cic_select_clone[1 + b / 17][g] & cic_state[g][b]);
            end
        end
    end

    logic signed [15:0] read_recent;
    logic signed [17:0] read_partial;

    assign read_recent  = read_cic[15:0];
    assign read_partial = read_cic[33:16];

    // CIC of order 2 by 2
    logic signed [18:0] cic_sum;
    logic signed [15:0] cic_rounded;
    logic signed [17:0] next_partial;

    assign cic_sum      = 19'(signed'(product)) + 19'(read_partial) + 19'sd2;
    assign cic_rounded  = 16'(cic_sum >>> 2);
    assign next_partial = 18'(read_recent) + 18'(signed'({product, 1'b0}));

    // Shift the CIC state, zero in reset
    logic [33:0] write_cic;

    assign write_cic[16:0]  = rst[0] ? 17'd0 : {next_partial[0], product};
    assign write_cic[33:17] = rst[1] ? 17'd0 : next_partial[17:1];

    // Mean stage
    logic signed [15:0] mean_cic;
    logic [2:0][3:0]    mean_select_clone;
    logic               mean_complete;
    logic [13:0][3:0]   shift_clone;

    always_ff @(posedge clk) begin
        mean_cic          <= cic_rounded;
        mean_select_clone <= {3{cic_select_clone[0]}};
        mean_complete     <= cic_complete;
        shift_clone       <= {14{dc_shift}};
    end

    logic signed [31:0] mean_accumulator;

    always_comb begin
        mean_accumulator = '0;
        for (int b = 0; b < 32; b++) begin
            for (int g = 0; g < 4; g++) begin
                mean_accumulator[b] = mean_accumulator[b] | (mean_select_clone[b / 11][g] & accumulator[g][b]);
            end
        end
    end

    // Leaky mean rnd(A, K). Each two bits of the low 20 and each nibble above
    // take their own copy of K to stay within the load limit.
    logic [31:0]        mean_shifted;
    logic               mean_round;
    logic signed [31:0] mean;

    for (genvar j = 0; j < 10; j++) begin : gen_shift_low
        assign mean_shifted[2 * j +: 2] = 2'((mean_accumulator >>> shift_clone[j]) >>> (2 * j));
    end

    for (genvar j = 0; j < 3; j++) begin : gen_shift_high
        assign mean_shifted[20 + 4 * j +: 4] = 4'((mean_accumulator >>> shift_clone[10 + j]) >>> (20 + 4 * j));
    end

    assign mean_round = (shift_clone[13] == 4'd0) ? 1'b0 : mean_accumulator[5'(shift_clone[13]) - 5'd1];
    assign mean       = mean_shifted + 32'(mean_round);

    // Update stage
    logic signed [15:0] update_cic;
    logic signed [31:0] update_mean;
    logic [2:0][3:0]    update_select_clone;
    logic               update_complete;

    always_ff @(posedge clk) begin
        update_cic  <= mean_cic;
        update_mean <= mean;
    end

    always_ff @(posedge clk) begin
        if (rst[3]) begin
            update_select_clone[0] <= '0;
        end else begin
            update_select_clone[0] <= mean_select_clone[0];
        end
    end

    always_ff @(posedge clk) begin
        update_select_clone[2:1] <= {2{mean_select_clone[0]}};
        update_complete          <= mean_complete;
    end

    logic signed [31:0] update_accumulator;

    always_comb begin
        update_accumulator = '0;
        for (int b = 0; b < 32; b++) begin
            for (int g = 0; g < 4; g++) begin
                update_accumulator[b] = update_accumulator[b] | (update_select_clone[1 + b / 16][g] & accumulator[g][b]);
            end
        end
    end

    // Remove the mean and update the accumulator
    logic signed [32:0] error;
    logic signed [31:0] next_accumulator;
    logic [31:0]        write_accumulator;

    assign error             = 33'(update_cic) - 33'(update_mean);
    assign next_accumulator  = update_accumulator + 32'(update_cic) - update_mean;
    assign write_accumulator[15:0]  = rst[2] ? 16'd0 : next_accumulator[15:0];
    assign write_accumulator[31:16] = rst[4] ? 16'd0 : next_accumulator[31:16];

    always_comb begin
        if (error > 33'sd32767) begin
            term_x = 16'h7fff;
        end else if (error < -33'sd32768) begin
            term_x = 16'h8000;
        end else begin
            term_x = error[15:0];
        end
    end

    assign term_write = update_select_clone[0] & {4{update_complete}};

    // Term states behind clock gates, opened in reset to load zero
    for (genvar g = 0; g < 4; g++) begin : gen_term
        localparam int K = 4 * g + LANE;
        if (K < N - 1) begin : gen_state
            logic        cic_clk;
            logic        accumulator_clk;
            logic [33:0] cic_value;
            logic [31:0] accumulator_value;

            clock_gate u_cic_gate (
                .clk      (clk),
                .enable   (cic_select_clone[0][g] | rst[3]),
                .test_en  (test_en),
                .gated_clk(cic_clk)
            );

            clock_gate u_accumulator_gate (
                .clk      (clk),
                .enable   (term_write[g] | rst[3]),
                .test_en  (test_en),
                .gated_clk(accumulator_clk)
            );

            always_ff @(posedge cic_clk) begin
                cic_value <= write_cic;
            end

            always_ff @(posedge accumulator_clk) begin
                accumulator_value <= write_accumulator;
            end

            assign cic_state[g]   = cic_value;
            assign accumulator[g] = accumulator_value;
        end else begin : gen_empty
            assign cic_state[g]   = '0;
            assign accumulator[g] = '0;
        end
    end

endmodule
