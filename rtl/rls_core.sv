// Sliding-window RLS solver

module rls_core #(
    parameter int NUM_TERMS = 16
) (
    input  logic                     clk,
    input  logic                     rst,
    input  logic                     test_en,

    input  logic                     boundary,
    input  logic                     restart,
    input  logic [5:0]               init_scale,
    input  logic [15:0]              reinit_interval,

    input  logic                     step_start,
    input  logic [16*NUM_TERMS-1:0]  step_x,
    input  logic [15:0]              step_d_i,
    input  logic [15:0]              step_d_q,
    input  logic [15:0]              step_c_i,
    input  logic [15:0]              step_c_q,

    output logic [4:0]               kern_rd_index,
    input  logic [23:0]              kern_rd_i,
    input  logic [23:0]              kern_rd_q,
    output logic                     kern_wr_en,
    output logic [4:0]               kern_wr_index,
    output logic [23:0]              kern_wr_i,
    output logic [23:0]              kern_wr_q,

    output logic                     step_busy,
    output logic                     holdoff,
    output logic                     skip_event,
    output logic                     reinit_event,
    output logic [31:0]              step_count,
    output logic [30:0]              residual_power,

    output logic                     bank0_a_en,
    output logic [7:0]               bank0_a_addr,
    input  logic [31:0]              bank0_a_rdata,
    output logic                     bank0_b_en,
    output logic [7:0]               bank0_b_addr,
    output logic [31:0]              bank0_b_wdata,
    output logic                     bank1_a_en,
    output logic [7:0]               bank1_a_addr,
    input  logic [31:0]              bank1_a_rdata,
    output logic                     bank1_b_en,
    output logic [7:0]               bank1_b_addr,
    output logic [31:0]              bank1_b_wdata,

    output logic                     hist_en,
    output logic                     hist_we,
    output logic [7:0]               hist_addr,
    output logic [63:0]              hist_wdata,
    input  logic [63:0]              hist_rdata,
    output logic                     win_en,
    output logic                     win_we,
    output logic [5:0]               win_addr,
    output logic [63:0]              win_wdata,
    input  logic [63:0]              win_rdata
);

    localparam int N = NUM_TERMS;

    // Reset tree, first level; each unit below holds its own second level
    logic rst_stage1;

    always_ff @(posedge clk) begin
        rst_stage1 <= rst;
    end

    // Half-step parameters
    logic                    px_start;
    logic [12:0]             px_start_copy;
    logic                    page;
    logic                    virtual_page;
    logic                    downdate;
    logic signed [5:0]       norm_shift;
    logic signed [9:0]       exponent;
    logic [16*N-1:0]         regressor;
    logic signed [15:0]      desired_i;
    logic signed [15:0]      desired_q;

    // Lanes to gain
    logic                    write_start;
    logic [31:0]             gain_clone0;
    logic [31:0]             gain_clone1;
    logic                    u_start;
    logic signed [5:0]       u_shift_clone0;
    logic signed [5:0]       u_shift_clone1;
    logic                    acc0_valid;
    logic                    acc1_valid;
    logic [48:0]             acc0;
    logic [48:0]             acc1;
    logic [2:0]              acc0_sign;
    logic [2:0]              acc1_sign;
    logic                    u0_valid;
    logic                    u1_valid;
    logic [31:0]             u0;
    logic [31:0]             u1;
    logic                    lane0_write_ending;
    logic                    lane1_write_ending;
    logic                    lane0_write_done;
    logic                    lane1_write_done;
    logic [30:0]             lane0_write_bits;
    logic [30:0]             lane1_write_bits;

    // Pivot and reciprocal
    logic                    pivot_start;
    logic                    pivot_skip;
    logic [40:0]             pivot;
    logic                    estimate_valid;
    logic [5:0]              estimate_valid_copy;
    logic [31:0]             estimate;
    logic [5:0]              pivot_lead;
    logic                    multiply;
    logic [31:0]             multiply_a;
    logic [31:0]             multiply_b;
    logic [63:0]             product;
    logic                    weights_done;

    // Step sequencer
    rls_sequencer #(
        .NUM_TERMS(N)
    ) u_sequencer (
        .clk             (clk),
        .rst             (rst_stage1),
        .test_en         (test_en),
        .boundary        (boundary),
        .restart         (restart),
        .init_scale      ($signed(init_scale)),
        .reinit_interval (reinit_interval),
        .step_start      (step_start),
        .step_x          (step_x),
        .step_d_i        (step_d_i),
        .step_d_q        (step_d_q),
        .step_c_i        (step_c_i),
        .step_c_q        (step_c_q),
        .px_start        (px_start),
        .px_start_copy   (px_start_copy),
        .page            (page),
        .virtual_page    (virtual_page),
        .downdate        (downdate),
        .norm_shift      (norm_shift),
        .exponent        (exponent),
        .regressor       (regressor),
        .desired_i       (desired_i),
        .desired_q       (desired_q),
        .pivot_skip      (pivot_skip),
        .weights_done    (weights_done),
        .lane0_write_ending(lane0_write_ending),
        .lane1_write_ending(lane1_write_ending),
        .lane0_write_done(lane0_write_done),
        .lane1_write_done(lane1_write_done),
        .lane0_write_bits(lane0_write_bits),
        .lane1_write_bits(lane1_write_bits),
        .step_busy       (step_busy),
        .holdoff         (holdoff),
        .skip_event      (skip_event),
        .reinit_event    (reinit_event),
        .step_count      (step_count),
        .residual_power  (residual_power),
        .hist_en         (hist_en),
        .hist_we         (hist_we),
        .hist_addr       (hist_addr),
        .hist_wdata      (hist_wdata),
        .hist_rdata      (hist_rdata),
        .win_en          (win_en),
        .win_we          (win_we),
        .win_addr        (win_addr),
        .win_wdata       (win_wdata),
        .win_rdata       (win_rdata)
    );

    // Matrix lanes
    rls_lane #(
        .NUM_TERMS(N),
        .LANE     (0)
    ) u_lane0 (
        .clk         (clk),
        .rst         (rst_stage1),
        .test_en     (test_en),
        .px_start    (px_start),
        .write_start (write_start),
        .page        (page),
        .virtual_page(virtual_page),
        .downdate    (downdate),
        .norm_shift  (norm_shift),
        .regressor   (regressor),
        .gain        (gain_clone0),
        .u_start     (u_start),
        .u_shift     (u_shift_clone0),
        .acc_valid   (acc0_valid),
        .acc         (acc0),
        .acc_sign    (acc0_sign),
        .u_valid     (u0_valid),
        .u           (u0),
        .write_ending(lane0_write_ending),
        .write_done  (lane0_write_done),
        .write_bits  (lane0_write_bits),
        .bank_a_en   (bank0_a_en),
        .bank_a_addr (bank0_a_addr),
        .bank_a_rdata(bank0_a_rdata),
        .bank_b_en   (bank0_b_en),
        .bank_b_addr (bank0_b_addr),
        .bank_b_wdata(bank0_b_wdata)
    );

    rls_lane #(
        .NUM_TERMS(N),
        .LANE     (1)
    ) u_lane1 (
        .clk         (clk),
        .rst         (rst_stage1),
        .test_en     (test_en),
        .px_start    (px_start),
        .write_start (write_start),
        .page        (page),
        .virtual_page(virtual_page),
        .downdate    (downdate),
        .norm_shift  (norm_shift),
        .regressor   (regressor),
        .gain        (gain_clone1),
        .u_start     (u_start),
        .u_shift     (u_shift_clone1),
        .acc_valid   (acc1_valid),
        .acc         (acc1),
        .acc_sign    (acc1_sign),
        .u_valid     (u1_valid),
        .u           (u1),
        .write_ending(lane1_write_ending),
        .write_done  (lane1_write_done),
        .write_bits  (lane1_write_bits),
        .bank_a_en   (bank1_a_en),
        .bank_a_addr (bank1_a_addr),
        .bank_a_rdata(bank1_a_rdata),
        .bank_b_en   (bank1_b_en),
        .bank_b_addr (bank1_b_addr),
        .bank_b_wdata(bank1_b_wdata)
    );

    // Pivot reciprocal
    rls_reciprocal u_reciprocal (
        .clk       (clk),
        .rst       (rst_stage1),
        .start     (pivot_start),
        .pivot     (pivot),
        .valid     (estimate_valid),
        .valid_copy(estimate_valid_copy),
        .estimate  (estimate),
        .pivot_lead(pivot_lead),
        .multiply  (multiply),
        .multiply_a(multiply_a),
        .multiply_b(multiply_b),
        .product   (product)
    );

    // Gain, errors and weights
    rls_gain #(
        .NUM_TERMS(N)
    ) u_gain (
        .clk           (clk),
        .rst           (rst_stage1),
        .test_en       (test_en),
        .px_start_copy (px_start_copy),
        .downdate      (downdate),
        .exponent      (exponent),
        .regressor     (regressor),
        .desired_i     (desired_i),
        .desired_q     (desired_q),
        .acc0_valid    (acc0_valid),
        .acc0          (acc0),
        .acc0_sign     (acc0_sign),
        .acc1_valid    (acc1_valid),
        .acc1          (acc1),
        .acc1_sign     (acc1_sign),
        .u_start       (u_start),
        .u_shift_clone0(u_shift_clone0),
        .u_shift_clone1(u_shift_clone1),
        .u0_valid      (u0_valid),
        .u0            (u0),
        .u1_valid      (u1_valid),
        .u1            (u1),
        .write_start   (write_start),
        .gain_clone0   (gain_clone0),
        .gain_clone1   (gain_clone1),
        .pivot_start   (pivot_start),
        .pivot_skip    (pivot_skip),
        .pivot         (pivot),
        .estimate_valid(estimate_valid),
        .estimate_valid_copy(estimate_valid_copy),
        .estimate      (estimate),
        .pivot_lead    (pivot_lead),
        .multiply      (multiply),
        .multiply_a    (multiply_a),
        .multiply_b    (multiply_b),
        .product       (product),
        .weights_done  (weights_done),
        .kern_rd_index (kern_rd_index),
        .kern_rd_i     (kern_rd_i),
        .kern_rd_q     (kern_rd_q),
        .kern_wr_en    (kern_wr_en),
        .kern_wr_index (kern_wr_index),
        .kern_wr_i     (kern_wr_i),
        .kern_wr_q     (kern_wr_q)
    );

endmodule
