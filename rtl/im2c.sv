// IM2 canceller top

module im2c #(
    parameter int NUM_TERMS = 12,
    parameter int NODE_ID = 5
) (
    input  logic        clk_dsp,
    input  logic        clk_ring,
    input  logic        rst_dsp_n,
    input  logic        rst_ring_n,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    input  logic [15:0] rx_i,
    input  logic [15:0] rx_q,
    input  logic        rx_valid,

    output logic [15:0] out_i,
    output logic [15:0] out_q,
    output logic        out_valid,

    input  logic [11:0] tx_i,
    input  logic [11:0] tx_q,
    input  logic        tx_valid,

    input  logic [7:0]  ring_in,
    input  logic        ring_in_frame,
    output logic [7:0]  ring_out,
    output logic        ring_out_frame
);

    localparam int N = NUM_TERMS;

    // Scan chains are stitched in the layout; the RTL ties their outputs low
    assign scan_out = '0;

    // Reset synchronizers
    logic rst_dsp;
    logic rst_ring;

    reset_sync u_rst_dsp_sync (
        .clk     (clk_dsp),
        .rst_n_in(rst_dsp_n),
        .rst_out (rst_dsp)
    );

    reset_sync u_rst_ring_sync (
        .clk     (clk_ring),
        .rst_n_in(rst_ring_n),
        .rst_out (rst_ring)
    );

    // Front end to register block
    logic        boundary;
    logic        locked;
    logic        slip;

    // Latched control fields
    logic        cancel_en;
    logic        adapt_en;
    logic        restart;
    logic [15:0] step_interval;
    logic [3:0]  align_offset;
    logic [3:0]  dc_shift;
    logic [5:0]  init_scale;
    logic [15:0] reinit_interval;

    // Step capture
    logic             step_start;
    logic [16*N-1:0]  step_x;
    logic [15:0]      step_d_i;
    logic [15:0]      step_d_q;
    logic [15:0]      step_c_i;
    logic [15:0]      step_c_q;

    // Shadow kernel, solver port
    logic [4:0]  kern_rd_index;
    logic [23:0] kern_rd_i;
    logic [23:0] kern_rd_q;
    logic        kern_wr_en;
    logic [4:0]  kern_wr_index;
    logic [23:0] kern_wr_i;
    logic [23:0] kern_wr_q;

    // Shadow kernel, register port
    logic        reg_kern_wr_en;
    logic [3:0]  reg_kern_sel_q;
    logic [4:0]  reg_kern_index;
    logic [23:0] reg_kern_wdata;
    logic [23:0] reg_kern_rdata;

    // Solver status
    logic        step_busy;
    logic        holdoff;
    logic        skip_event;
    logic        reinit_event;
    logic [31:0] step_count;
    logic [30:0] residual_power;

    // Matrix banks
    logic        bank0_a_en, bank1_a_en;
    logic [7:0]  bank0_a_addr, bank1_a_addr;
    logic [31:0] bank0_a_rdata, bank1_a_rdata;
    logic        bank0_b_en, bank1_b_en;
    logic [7:0]  bank0_b_addr, bank1_b_addr;
    logic [31:0] bank0_b_wdata, bank1_b_wdata;

    // Window memories
    logic        hist_en, hist_we;
    logic [7:0]  hist_addr;
    logic [63:0] hist_wdata, hist_rdata;
    logic        win_en, win_we;
    logic [5:0]  win_addr;
    logic [63:0] win_wdata, win_rdata;

    // Ring handshake, clk_ring side
    logic        ring_req_toggle;
    logic        ring_req_write;
    logic [7:0]  ring_req_addr;
    logic [31:0] ring_req_wdata;
    logic        ring_ack_toggle;
    logic [31:0] ring_ack_rdata;
    logic        ring_in_reset;
    logic        dsp_in_reset;

    // Transmit path, pair alignment and cancel path
    dsp_front #(
        .NUM_TERMS(N)
    ) u_front (
        .clk            (clk_dsp),
        .rst            (rst_dsp),
        .test_en        (scan_en),
        .tx_i           (tx_i),
        .tx_q           (tx_q),
        .tx_valid       (tx_valid),
        .rx_i           (rx_i),
        .rx_q           (rx_q),
        .rx_valid       (rx_valid),
        .out_i          (out_i),
        .out_q          (out_q),
        .out_valid      (out_valid),
        .align_offset   (align_offset),
        .dc_shift       (dc_shift),
        .cancel_en      (cancel_en),
        .adapt_en       (adapt_en),
        .step_interval  (step_interval),
        .boundary       (boundary),
        .locked         (locked),
        .slip           (slip),
        .step_start     (step_start),
        .step_x         (step_x),
        .step_d_i       (step_d_i),
        .step_d_q       (step_d_q),
        .step_c_i       (step_c_i),
        .step_c_q       (step_c_q),
        .kern_rd_index  (kern_rd_index),
        .kern_rd_i      (kern_rd_i),
        .kern_rd_q      (kern_rd_q),
        .kern_wr_en     (kern_wr_en),
        .kern_wr_index  (kern_wr_index),
        .kern_wr_i      (kern_wr_i),
        .kern_wr_q      (kern_wr_q),
        .reg_kern_wr_en (reg_kern_wr_en),
        .reg_kern_sel_q (reg_kern_sel_q),
        .reg_kern_index (reg_kern_index),
        .reg_kern_wdata (reg_kern_wdata),
        .reg_kern_rdata (reg_kern_rdata)
    );

    // Sliding-window RLS solver
    rls_core #(
        .NUM_TERMS(N)
    ) u_rls (
        .clk            (clk_dsp),
        .rst            (rst_dsp),
        .test_en        (scan_en),
        .boundary       (boundary),
        .restart        (restart),
        .init_scale     (init_scale),
        .reinit_interval(reinit_interval),
        .step_start     (step_start),
        .step_x         (step_x),
        .step_d_i       (step_d_i),
        .step_d_q       (step_d_q),
        .step_c_i       (step_c_i),
        .step_c_q       (step_c_q),
        .kern_rd_index  (kern_rd_index),
        .kern_rd_i      (kern_rd_i),
        .kern_rd_q      (kern_rd_q),
        .kern_wr_en     (kern_wr_en),
        .kern_wr_index  (kern_wr_index),
        .kern_wr_i      (kern_wr_i),
        .kern_wr_q      (kern_wr_q),
        .step_busy      (step_busy),
        .holdoff        (holdoff),
        .skip_event     (skip_event),
        .reinit_event   (reinit_event),
        .step_count     (step_count),
        .residual_power (residual_power),
        .bank0_a_en     (bank0_a_en),
        .bank0_a_addr   (bank0_a_addr),
        .bank0_a_rdata  (bank0_a_rdata),
        .bank0_b_en     (bank0_b_en),
        .bank0_b_addr   (bank0_b_addr),
        .bank0_b_wdata  (bank0_b_wdata),
        .bank1_a_en     (bank1_a_en),
        .bank1_a_addr   (bank1_a_addr),
        .bank1_a_rdata  (bank1_a_rdata),
        .bank1_b_en     (bank1_b_en),
        .bank1_b_addr   (bank1_b_addr),
        .bank1_b_wdata  (bank1_b_wdata),
        .hist_en        (hist_en),
        .hist_we        (hist_we),
        .hist_addr      (hist_addr),
        .hist_wdata     (hist_wdata),
        .hist_rdata     (hist_rdata),
        .win_en         (win_en),
        .win_we         (win_we),
        .win_addr       (win_addr),
        .win_wdata      (win_wdata),
        .win_rdata      (win_rdata)
    );

    // Matrix banks, port A reads and port B writes
    sram_2p_256x32 u_bank0 (
        .clk    (clk_dsp),
        .a_en   (bank0_a_en),
        .a_addr (bank0_a_addr),
        .a_rdata(bank0_a_rdata),
        .b_en   (bank0_b_en),
        .b_addr (bank0_b_addr),
        .b_wdata(bank0_b_wdata)
    );

    sram_2p_256x32 u_bank1 (
        .clk    (clk_dsp),
        .a_en   (bank1_a_en),
        .a_addr (bank1_a_addr),
        .a_rdata(bank1_a_rdata),
        .b_en   (bank1_b_en),
        .b_addr (bank1_b_addr),
        .b_wdata(bank1_b_wdata)
    );

    // Regressor history of the window
    sram_1p_256x64 u_history (
        .clk  (clk_dsp),
        .en   (hist_en),
        .we   (hist_we),
        .addr (hist_addr),
        .wdata(hist_wdata),
        .rdata(hist_rdata)
    );

    // Receive and cancelled samples of the window
    sram_1p_64x64 u_rx_window (
        .clk  (clk_dsp),
        .en   (win_en),
        .we   (win_we),
        .addr (win_addr),
        .wdata(win_wdata),
        .rdata(win_rdata)
    );

    // Register file and handshake, clk_dsp side
    register_block #(
        .NUM_TERMS(N)
    ) u_regs (
        .clk            (clk_dsp),
        .rst            (rst_dsp),
        .req_toggle     (ring_req_toggle),
        .req_write      (ring_req_write),
        .req_addr       (ring_req_addr),
        .req_wdata      (ring_req_wdata),
        .ack_toggle     (ring_ack_toggle),
        .ack_rdata      (ring_ack_rdata),
        .ring_in_reset  (ring_in_reset),
        .dsp_in_reset   (dsp_in_reset),
        .boundary       (boundary),
        .locked         (locked),
        .slip           (slip),
        .step_busy      (step_busy),
        .holdoff        (holdoff),
        .skip_event     (skip_event),
        .reinit_event   (reinit_event),
        .step_count     (step_count),
        .residual_power (residual_power),
        .cancel_en      (cancel_en),
        .adapt_en       (adapt_en),
        .restart        (restart),
        .step_interval  (step_interval),
        .align_offset   (align_offset),
        .dc_shift       (dc_shift),
        .init_scale     (init_scale),
        .reinit_interval(reinit_interval),
        .reg_kern_wr_en (reg_kern_wr_en),
        .reg_kern_sel_q (reg_kern_sel_q),
        .reg_kern_index (reg_kern_index),
        .reg_kern_wdata (reg_kern_wdata),
        .reg_kern_rdata (reg_kern_rdata)
    );

    // Ring node, clk_ring side
    ring_node #(
        .NODE_ID(NODE_ID)
    ) u_ring (
        .clk          (clk_ring),
        .rst          (rst_ring),
        .ring_in      (ring_in),
        .ring_in_frame(ring_in_frame),
        .ring_out     (ring_out),
        .ring_out_frame(ring_out_frame),
        .req_toggle   (ring_req_toggle),
        .req_write    (ring_req_write),
        .req_addr     (ring_req_addr),
        .req_wdata    (ring_req_wdata),
        .ack_toggle   (ring_ack_toggle),
        .ack_rdata    (ring_ack_rdata),
        .dsp_in_reset (dsp_in_reset),
        .ring_in_reset(ring_in_reset)
    );

endmodule
