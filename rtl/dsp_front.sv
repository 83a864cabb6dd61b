// Transmit path, pair alignment and cancel path

module dsp_front #(
    parameter int NUM_TERMS = 16
) (
    input  logic                    clk,
    input  logic                    rst,
    input  logic                    test_en,

    input  logic [11:0]             tx_i,
    input  logic [11:0]             tx_q,
    input  logic                    tx_valid,
    input  logic [15:0]             rx_i,
    input  logic [15:0]             rx_q,
    input  logic                    rx_valid,
    output logic [15:0]             out_i,
    output logic [15:0]             out_q,
    output logic                    out_valid,

    input  logic [3:0]              align_offset,
    input  logic [3:0]              dc_shift,
    input  logic                    cancel_en,
    input  logic                    adapt_en,
    input  logic [15:0]             step_interval,
    output logic                    boundary,
    output logic                    locked,
    output logic                    slip,

    output logic                    step_start,
    output logic [16*NUM_TERMS-1:0] step_x,
    output logic [15:0]             step_d_i,
    output logic [15:0]             step_d_q,
    output logic [15:0]             step_c_i,
    output logic [15:0]             step_c_q,

    input  logic [4:0]              kern_rd_index,
    output logic [23:0]             kern_rd_i,
    output logic [23:0]             kern_rd_q,
    input  logic                    kern_wr_en,
    input  logic [4:0]              kern_wr_index,
    input  logic [23:0]             kern_wr_i,
    input  logic [23:0]             kern_wr_q,

    input  logic                    reg_kern_wr_en,
    input  logic [3:0]              reg_kern_sel_q,
    input  logic [4:0]              reg_kern_index,
    input  logic [23:0]             reg_kern_wdata,
    output logic [23:0]             reg_kern_rdata
);

    // Reset copies: seven for the product former, two more once the lag-3
    // terms exist, five per decimator and nine for the replica filter
    localparam int PRODUCT_RESETS = (NUM_TERMS > 12) ? 9 : 7;
    localparam int RESET_CLONES = PRODUCT_RESETS + 29;
    localparam int RESET_SPLIT = (RESET_CLONES + 1) / 2;

    // Registered reset tree, two levels
    logic [1:0]              reset_first_clone;
    logic [RESET_CLONES-1:0] reset_clone;

    always_ff @(posedge clk) begin
        reset_first_clone <= {2{rst}};
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < RESET_CLONES; k++) begin
            reset_clone[k] <= reset_first_clone[k / RESET_SPLIT];
        end
    end

    // Clearing the kernels and term states in reset needs at least two reset cycles
    reset_lasts_two_cycles: assert property (@(posedge clk) (reset_first_clone[0] && !reset_clone[0]) |=> reset_first_clone[0]);

    // Local copies of the DC shift, one per decimator
    logic [3:0][3:0] dc_shift_clone;

    always_ff @(posedge clk) begin
        dc_shift_clone <= {4{dc_shift}};
    end

    // Products
    logic             capture_valid;
    logic             pair_complete;
    logic [3:0]       multiply_select;
    logic             multiply_complete;
    logic [3:0][15:0] product;

    product_former #(
        .NUM_TERMS(NUM_TERMS)
    ) u_products (
        .clk            (clk),
        .rst            ({reset_clone[RESET_CLONES-1:34], reset_clone[4:0]}),
        .test_en        (test_en),
        .tx_i           (tx_i),
        .tx_q           (tx_q),
        .tx_valid       (tx_valid),
        .pair_complete  (pair_complete),
        .capture_valid  (capture_valid),
        .multiply_select  (multiply_select),
        .multiply_complete(multiply_complete),
        .product          (product)
    );

    // Decimators, one behind each multiplier
    logic [3:0][3:0]  term_write;
    logic [3:0][15:0] term_x;

    for (genvar m = 0; m < 4; m++) begin : gen_lane
        branch_decimator #(
            .NUM_TERMS(NUM_TERMS),
            .LANE     (m)
        ) u_decimator (
            .clk            (clk),
            .rst            (reset_clone[5 + 5 * m +: 5]),
            .test_en        (test_en),
            .multiply_select  (multiply_select),
            .multiply_complete(multiply_complete),
            .product        (product[m]),
            .dc_shift       (dc_shift_clone[m]),
            .term_write     (term_write[m]),
            .term_x         (term_x[m])
        );
    end

    // Replica, alignment and cancel
    replica_filter #(
        .NUM_TERMS(NUM_TERMS)
    ) u_replica (
        .clk           (clk),
        .rst           (reset_clone[33:25]),
        .test_en       (test_en),
        .rx_i          (rx_i),
        .rx_q          (rx_q),
        .rx_valid      (rx_valid),
        .out_i         (out_i),
        .out_q         (out_q),
        .out_valid     (out_valid),
        .capture_valid (capture_valid),
        .pair_complete (pair_complete),
        .term_write    (term_write),
        .term_x        (term_x),
        .align_offset  (align_offset),
        .cancel_en     (cancel_en),
        .adapt_en      (adapt_en),
        .step_interval (step_interval),
        .boundary      (boundary),
        .locked        (locked),
        .slip          (slip),
        .step_start    (step_start),
        .step_x        (step_x),
        .step_d_i      (step_d_i),
        .step_d_q      (step_d_q),
        .step_c_i      (step_c_i),
        .step_c_q      (step_c_q),
        .kern_rd_index (kern_rd_index),
        .kern_rd_i     (kern_rd_i),
        .kern_rd_q     (kern_rd_q),
        .kern_wr_en    (kern_wr_en),
        .kern_wr_index (kern_wr_index),
        .kern_wr_i     (kern_wr_i),
        .kern_wr_q     (kern_wr_q),
        .reg_kern_wr_en(reg_kern_wr_en),
        .reg_kern_sel_q(reg_kern_sel_q),
        .reg_kern_index(reg_kern_index),
        .reg_kern_wdata(reg_kern_wdata),
        .reg_kern_rdata(reg_kern_rdata)
    );

endmodule
