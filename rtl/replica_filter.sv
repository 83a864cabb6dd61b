// Replica filter, pair alignment and cancel path

module replica_filter #(
    parameter int NUM_TERMS = 16
) (
    input  logic                  clk,
    input  logic [8:0]            rst,
    input  logic                  test_en,

    input  logic [15:0]           rx_i,
    input  logic [15:0]           rx_q,
    input  logic                  rx_valid,
    output logic [15:0]           out_i,
    output logic [15:0]           out_q,
    output logic                  out_valid,

    input  logic                  capture_valid,
    output logic                  pair_complete,
    input  logic [3:0][3:0]       term_write,
    input  logic [3:0][15:0]      term_x,

    input  logic [3:0]            align_offset,
    input  logic                  cancel_en,
    input  logic                  adapt_en,
    input  logic [15:0]           step_interval,
    output logic                  boundary,
    output logic                  locked,
    output logic                  slip,

    output logic                  step_start,
    output logic [16*NUM_TERMS-1:0] step_x,
    output logic [15:0]           step_d_i,
    output logic [15:0]           step_d_q,
    output logic [15:0]           step_c_i,
    output logic [15:0]           step_c_q,

    input  logic [4:0]            kern_rd_index,
    output logic [23:0]           kern_rd_i,
    output logic [23:0]           kern_rd_q,
    input  logic                  kern_wr_en,
    input  logic [4:0]            kern_wr_index,
    input  logic [23:0]           kern_wr_i,
    input  logic [23:0]           kern_wr_q,

    input  logic                  reg_kern_wr_en,
    input  logic [3:0]            reg_kern_sel_q,
    input  logic [4:0]            reg_kern_index,
    input  logic [23:0]           reg_kern_wdata,
    output logic [23:0]           reg_kern_rdata
);

    localparam int N = NUM_TERMS;
    localparam int LOCK_TAKE = 22;
    localparam logic signed [15:0] BIAS = 16'sd16384;

    // West input registers
    logic signed [15:0] stage0_rx_i;
    logic signed [15:0] stage0_rx_q;
    logic               stage0_rx_valid;
    logic               rx_accept;

    assign rx_accept = rx_valid & ~rst[6];

    always_ff @(posedge clk) begin
        stage0_rx_i <= rx_i;
        stage0_rx_q <= rx_q;
    end

    always_ff @(posedge clk) begin
        if (rst[6]) begin
            stage0_rx_valid <= 1'b0;
        end else begin
            stage0_rx_valid <= rx_valid;
        end
    end

    // Distance from the last receive sample, saturating at 65535
    logic [15:0] since_rx;
    logic        rx_seen;

    always_ff @(posedge clk) begin
        if (rx_valid) begin
            since_rx <= '0;
        end else if (since_rx != 16'hffff) begin
            since_rx <= since_rx + 16'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst[6]) begin
            rx_seen <= 1'b0;
        end else if (rx_valid) begin
            rx_seen <= 1'b1;
        end
    end

    // Length of the last receive interval, saturating at 65535
    logic [15:0] rx_interval;

    always_ff @(posedge clk) begin
        if (rst[6]) begin
            rx_interval <= 16'hffff;
        end else if (rx_valid) begin
            rx_interval <= (since_rx == 16'hffff) ? 16'hffff : since_rx + 16'd1;
        end
    end

    // Judge the lock window a cycle ahead, off the path from rx_valid.
    // It uses the lock distance of the cycle before, which differs only right after a lock, when no sample is judged.
    // A completion may fall just after the next receive sample or just ahead of it, so it is also judged from the
    // receive sample before the last and against the next one at the shortest interval.
    logic [15:0] lock_distance;
    logic [16:0] distance_next;
    logic [16:0] distance_low;
    logic [16:0] distance_high;
    logic [17:0] distance_before;
    logic        near_last;
    logic        near_before;
    logic        near_next;
    logic        in_window;

    assign distance_next   = (since_rx == 16'hffff) ? 17'h0ffff : 17'(since_rx) + 17'd1;
    assign distance_low    = 17'(lock_distance);
    assign distance_high   = 17'(lock_distance) + 17'd2;
    assign distance_before = 18'(distance_next) + 18'(rx_interval);

    assign near_last   = (distance_next + 17'd2 >= distance_low) && (distance_next <= distance_high);
    assign near_before = (distance_before + 18'd2 >= 18'(distance_low)) && (distance_before <= 18'(distance_high));
    assign near_next   = (distance_next <= 17'd8) && (distance_next >= distance_low + 17'd6);

    always_ff @(posedge clk) begin
        // In a receive cycle the next distance is 0, and the interval that ends is distance_next
        if (rx_valid) begin
            in_window <= (lock_distance <= 16'd2) || near_last;
        end else begin
            in_window <= near_last || near_before || near_next;
        end
    end

    // Judge the transmit sample of the last edge first, since it came first
    logic        running;
    logic        skip;
    logic [4:0]  lock_age;
    logic        tx_judged;
    logic        tx_slip;
    logic        lock_now;

    assign tx_judged     = capture_valid & locked & ~skip;
    assign tx_slip       = tx_judged & ~in_window;
    assign lock_now      = capture_valid & (~locked | tx_slip) & rx_seen & (since_rx >= 16'(align_offset));
    assign pair_complete = (tx_judged & in_window) | lock_now;

    logic       locked_after_tx;
    logic       running_after_tx;
    logic [4:0] age_after_tx;

    assign locked_after_tx  = lock_now | (locked & ~tx_slip);
    assign running_after_tx = running & locked & ~tx_slip;
    assign age_after_tx     = lock_now ? 5'd1 : lock_age;

    // Then the receive sample of this edge
    logic [2:0] queue_count;
    logic [2:0] count_after_tx;
    logic       may_take;
    logic       eligible;
    logic       rx_slip;
    logic       take;
    logic       flush;

    assign count_after_tx = tx_slip ? 3'd0 : queue_count;
    assign may_take       = locked_after_tx & (running_after_tx | (age_after_tx >= 5'(LOCK_TAKE)));
    assign eligible       = may_take & (count_after_tx != 3'd0);
    assign rx_slip        = rx_accept & may_take & (count_after_tx == 3'd0);
    assign take           = rx_accept & eligible;
    assign flush          = tx_slip | rx_slip;

    always_ff @(posedge clk) begin
        if (rst[6]) begin
            locked  <= 1'b0;
            running <= 1'b0;
            slip    <= 1'b0;
        end else begin
            locked  <= locked_after_tx & ~rx_slip;
            running <= (running_after_tx | take) & ~rx_slip;
            slip    <= flush;
        end
    end

    always_ff @(posedge clk) begin
        if (capture_valid) begin
            skip <= pair_complete;
        end
        if (lock_now) begin
            lock_distance <= since_rx;
        end
        if (lock_now) begin
            lock_age <= 5'd2;
        end else if (lock_age != 5'd31) begin
            lock_age <= lock_age + 5'd1;
        end
    end

    // Boundary spacing of at least the step budget S, 2.5 N^2 rounded down, flagged
    // a cycle ahead. A capture later than CAPTURE_LEAD cycles after its boundary
    // pair restarts the count as if that pair had come CAPTURE_LEAD cycles before
    // it, so a pause in both streams cannot bring the next kernel copy ahead of the
    // captured step's kernel. Locked streams capture within CAPTURE_LEAD.
    localparam int SPACING = 5 * N * N / 2;
    localparam int SPACING_WIDTH = $clog2(SPACING + 1);
    localparam int CAPTURE_LEAD = 35;

    logic [SPACING_WIDTH-1:0] since_boundary;
    logic                     spacing_met;
    logic                     capture_take;
    logic                     capture_late;

    assign capture_late = capture_take & (spacing_met | (since_boundary > SPACING_WIDTH'(CAPTURE_LEAD)));

    always_ff @(posedge clk) begin
        if (rst[8]) begin
            since_boundary <= '0;
            spacing_met    <= 1'b1;
        end else if (boundary) begin
            since_boundary <= SPACING_WIDTH'(1);
            spacing_met    <= 1'b0;
        end else if (capture_late) begin
            since_boundary <= SPACING_WIDTH'(CAPTURE_LEAD + 1);
            spacing_met    <= 1'b0;
        end else if (!spacing_met) begin
            since_boundary <= since_boundary + SPACING_WIDTH'(1);
            spacing_met    <= since_boundary == SPACING_WIDTH'(SPACING - 1);
        end
    end

    // Pair count and boundary. A zero count that comes too soon holds for the next pair.
    logic [15:0] pair_count;
    logic [15:0] pair_count_next;

    assign pair_count_next = pair_count + 16'd1;
    assign boundary        = pair_complete & (pair_count == 16'd0) & spacing_met;

    always_ff @(posedge clk) begin
        if (rst[6]) begin
            pair_count <= '0;
        end else if (pair_complete && (pair_count != 16'd0 || spacing_met)) begin
            if (pair_count_next == step_interval) begin
                pair_count <= '0;
            end else begin
                pair_count <= pair_count_next;
            end
        end
    end

    // Launch line from completion to the first MAC. A flush kills the pair but not its kernel copy.
    logic [5:0] launch_alive;
    logic [5:0] launch_boundary;

    always_ff @(posedge clk) begin
        if (rst[7]) begin
            launch_alive    <= '0;
            launch_boundary <= '0;
        end else begin
            launch_alive    <= {launch_alive[4:0] & {5{~flush}}, pair_complete & ~rx_slip};
            launch_boundary <= {launch_boundary[4:0], boundary};
        end
    end

    // Decimated terms of the current pair
    logic [N-2:0][15:0] term_file;

    for (genvar k = 0; k < N - 1; k++) begin : gen_term_file
        logic        term_clk;
        logic [15:0] term;

        clock_gate u_term_gate (
            .clk      (clk),
            .enable   (term_write[k % 4][k / 4] | rst[5]),
            .test_en  (test_en),
            .gated_clk(term_clk)
        );

        always_ff @(posedge term_clk) begin
            term <= term_x[k % 4];
        end

        assign term_file[k] = term;
    end

    // Shadow kernel, written by the solver or the register ring
    logic [N-1:0][23:0] shadow_i;
    logic [N-1:0][23:0] shadow_q;
    logic [23:0]        write_i;
    logic [23:0]        write_q;

    assign write_i[11:0]  = rst[0] ? 12'd0 : (kern_wr_en ? kern_wr_i[11:0] : reg_kern_wdata[11:0]);
    assign write_i[23:12] = rst[0] ? 12'd0 : (kern_wr_en ? kern_wr_i[23:12] : reg_kern_wdata[23:12]);
    assign write_q[11:0]  = rst[1] ? 12'd0 : (kern_wr_en ? kern_wr_q[11:0] : reg_kern_wdata[11:0]);
    assign write_q[23:12] = rst[1] ? 12'd0 : (kern_wr_en ? kern_wr_q[23:12] : reg_kern_wdata[23:12]);

    for (genvar k = 0; k < N; k++) begin : gen_shadow
        logic        solver_hit;
        logic        ring_hit;
        logic        weight_i_clk;
        logic        weight_q_clk;
        logic [23:0] weight_i;
        logic [23:0] weight_q;

        assign solver_hit = kern_wr_en & (kern_wr_index == 5'(k));
        assign ring_hit   = reg_kern_wr_en & (reg_kern_index == 5'(k));

        clock_gate u_shadow_i_gate (
            .clk      (clk),
            .enable   (solver_hit | (ring_hit & ~reg_kern_sel_q[0]) | rst[2]),
            .test_en  (test_en),
            .gated_clk(weight_i_clk)
        );

        clock_gate u_shadow_q_gate (
            .clk      (clk),
            .enable   (solver_hit | (ring_hit & reg_kern_sel_q[1]) | rst[3]),
            .test_en  (test_en),
            .gated_clk(weight_q_clk)
        );

        always_ff @(posedge weight_i_clk) begin
            weight_i <= write_i;
        end

        always_ff @(posedge weight_q_clk) begin
            weight_q <= write_q;
        end

        assign shadow_i[k] = weight_i;
        assign shadow_q[k] = weight_q;
    end

    // Shadow read ports
    logic [23:0] solver_read_i;
    logic [23:0] solver_read_q;
    logic [23:0] ring_read_i;
    logic [23:0] ring_read_q;

    always_comb begin
        solver_read_i  = '0;
        solver_read_q  = '0;
        ring_read_i    = '0;
        ring_read_q    = '0;
        for (int k = 0; k < N; k++) begin
            if (kern_rd_index == 5'(k)) begin
                solver_read_i = solver_read_i | shadow_i[k];
                solver_read_q = solver_read_q | shadow_q[k];
            end
            if (reg_kern_index == 5'(k)) begin
                ring_read_i = ring_read_i | shadow_i[k];
                ring_read_q = ring_read_q | shadow_q[k];
            end
        end
    end

    // Select I or Q once, each half of the word from its own copy of the select
    assign reg_kern_rdata[11:0] = reg_kern_sel_q[2] ? ring_read_q[11:0] : ring_read_i[11:0];
    assign reg_kern_rdata[23:12] = reg_kern_sel_q[3] ? ring_read_q[23:12] : ring_read_i[23:12];

    always_ff @(posedge clk) begin
        kern_rd_i <= solver_read_i;
        kern_rd_q <= solver_read_q;
    end

    // Active kernel, copied from the shadow before a boundary pair's first MAC.
    // In reset the copy runs on both reset cycles, so the second takes the cleared shadow.
    logic [N-1:0][23:0] active_i;
    logic [N-1:0][23:0] active_q;

    for (genvar k = 0; k < N; k++) begin : gen_active
        logic        weight_clk;
        logic [23:0] weight_i;
        logic [23:0] weight_q;

        clock_gate u_active_gate (
            .clk      (clk),
            .enable   (launch_boundary[5] | rst[4]),
            .test_en  (test_en),
            .gated_clk(weight_clk)
        );

        always_ff @(posedge weight_clk) begin
            weight_i <= shadow_i[k];
            weight_q <= shadow_q[k];
        end

        assign active_i[k] = weight_i;
        assign active_q[k] = weight_q;
    end

    // MAC sequence, phases 0 to 3 on the I kernel and 4 to 7 on the Q kernel
    logic            mac_start;
    logic            mac_run;
    logic [2:0]      mac_phase;
    logic            mac_alive;
    logic            mac_cancel;
    logic            mac_capture;
    logic            mac_run_next;
    logic [2:0]      mac_phase_next;
    logic [7:0][3:0] mac_group_clone;
    logic [7:0][7:0] mac_kernel_clone;

    assign mac_start      = launch_alive[5];
    assign mac_run_next   = mac_start | (mac_run & (mac_phase != 3'd7));
    assign mac_phase_next = mac_start ? 3'd0 : mac_phase + 3'd1;

    always_ff @(posedge clk) begin
        if (rst[7]) begin
            mac_run   <= 1'b0;
            mac_alive <= 1'b0;
        end else begin
            mac_run   <= mac_run_next;
            mac_alive <= (mac_start | mac_alive) & ~flush;
        end
    end

    always_ff @(posedge clk) begin
        mac_phase        <= mac_phase_next;
        mac_group_clone  <= {8{4'(mac_run_next) << mac_phase_next[1:0]}};
        mac_kernel_clone <= {8{8'(mac_run_next) << mac_phase_next}};
        if (mac_start) begin
            mac_cancel  <= cancel_en;
            mac_capture <= launch_boundary[5] & adapt_en;
        end
    end

    // Keep the boundary pair's terms for the step capture, taken once the last group has landed
    logic [N-2:0][15:0] boundary_terms;
    logic               boundary_terms_clk;

    clock_gate u_boundary_terms_gate (
        .clk      (clk),
        .enable   ((mac_run & (mac_phase == 3'd4) & mac_capture) | rst[4]),
        .test_en  (test_en),
        .gated_clk(boundary_terms_clk)
    );

    always_ff @(posedge boundary_terms_clk) begin
        boundary_terms <= term_file;
    end

    // Multiply stage, the weight split into two 12-bit blocks, each operand half on its own select copy
    logic signed [27:0] stage1_product_low [4];
    logic signed [27:0] stage1_product_high [4];

    for (genvar m = 0; m < 4; m++) begin : gen_mac
        logic [3:0][15:0]   term_source;
        logic [7:0][23:0]   weight_source;
        logic signed [15:0] term_operand;
        logic [23:0]        weight_operand;
        logic signed [12:0] weight_low;
        logic signed [11:0] weight_high;

        for (genvar g = 0; g < 4; g++) begin : gen_group
            localparam int K = 4 * g + m;
            if (K < N - 1) begin : gen_product
                assign term_source[g]       = term_file[K];
                assign weight_source[g]     = active_i[K];
                assign weight_source[g + 4] = active_q[K];
            end else if (K == N - 1) begin : gen_bias
                assign term_source[g]       = BIAS;
                assign weight_source[g]     = active_i[K];
                assign weight_source[g + 4] = active_q[K];
            end else begin : gen_none
                assign term_source[g]       = '0;
                assign weight_source[g]     = '0;
                assign weight_source[g + 4] = '0;
            end
        end

        always_comb begin
            term_operand   = '0;
            weight_operand = '0;
            for (int g = 0; g < 4; g++) begin
                term_operand = term_operand | ({{8{mac_group_clone[2 * m + 1][g]}}, {8{mac_group_clone[2 * m][g]}}} & term_source[g]);
            end
            for (int s = 0; s < 8; s++) begin
                weight_operand = weight_operand | ({{12{mac_kernel_clone[2 * m + 1][s]}}, {12{mac_kernel_clone[2 * m][s]}}} & weight_source[s]);
            end
        end

        assign weight_low  = signed'({1'b0, weight_operand[11:0]});
        assign weight_high = weight_operand[23:12];

        always_ff @(posedge clk) begin
            stage1_product_low[m]  <= 28'(term_operand) * 28'(weight_low);
            stage1_product_high[m] <= 28'(term_operand) * 28'(weight_high);
        end
    end

    // Accumulate stage, seeded with the rounding constant of rnd(., 20)
    logic            acc_run;
    logic [2:0]      acc_phase;
    logic            acc_alive;
    logic            acc_cancel;
    logic            acc_capture;
    logic            acc_seed;
    logic [2:0]      acc_use_i_clone;
    logic [2:0]      acc_use_q_clone;
    logic            sum_i_clk;
    logic            sum_q_clk;
    logic signed [43:0] stage2_sum_i;
    logic signed [43:0] stage2_sum_q;
    logic signed [43:0] acc_operand;
    logic signed [43:0] acc_total;

    always_ff @(posedge clk) begin
        if (rst[7]) begin
            acc_run   <= 1'b0;
            acc_alive <= 1'b0;
        end else begin
            acc_run   <= mac_run;
            acc_alive <= mac_alive & ~flush;
        end
    end

    always_ff @(posedge clk) begin
        acc_phase       <= mac_phase;
        acc_cancel      <= mac_cancel;
        acc_capture     <= mac_capture;
        acc_seed        <= mac_phase[1:0] == 2'd0;
        acc_use_i_clone <= {3{(mac_phase[1:0] != 2'd0) & ~mac_phase[2]}};
        acc_use_q_clone <= {3{(mac_phase[1:0] != 2'd0) & mac_phase[2]}};
    end

    always_comb begin
        acc_operand = '0;
        acc_operand[19] = acc_seed;
        for (int b = 0; b < 44; b++) begin
            acc_operand[b] = acc_operand[b] | (acc_use_i_clone[b / 15] & stage2_sum_i[b]) | (acc_use_q_clone[b / 15] & stage2_sum_q[b]);
        end
        acc_total = acc_operand;
        for (int m = 0; m < 4; m++) begin
            acc_total = acc_total + 44'(stage1_product_low[m]) + (44'(stage1_product_high[m]) <<< 12);
        end
    end

    clock_gate u_sum_i_gate (
        .clk      (clk),
        .enable   ((acc_run & ~acc_phase[2]) | rst[4]),
        .test_en  (test_en),
        .gated_clk(sum_i_clk)
    );

    clock_gate u_sum_q_gate (
        .clk      (clk),
        .enable   ((acc_run & acc_phase[2]) | rst[4]),
        .test_en  (test_en),
        .gated_clk(sum_q_clk)
    );

    always_ff @(posedge sum_i_clk) begin
        stage2_sum_i <= acc_total;
    end

    always_ff @(posedge sum_q_clk) begin
        stage2_sum_q <= acc_total;
    end

    // Round and saturate into the queue
    logic final_valid;
    logic final_cancel;
    logic final_capture;

    always_ff @(posedge clk) begin
        if (rst[7]) begin
            final_valid <= 1'b0;
        end else begin
            final_valid <= acc_run & (acc_phase == 3'd7) & acc_alive & ~flush;
        end
    end

    always_ff @(posedge clk) begin
        final_cancel  <= acc_cancel;
        final_capture <= acc_capture;
    end

    function automatic logic [15:0] saturate_replica(logic signed [43:0] sum);
        logic signed [23:0] shifted;
        shifted = 24'(sum >>> 20);
        if (shifted > 24'sd32767) begin
            return 16'h7fff;
        end else if (shifted < -24'sd32768) begin
            return 16'h8000;
        end else begin
            return shifted[15:0];
        end
    endfunction

    // Replica queue, four entries of replica I, Q, cancel and capture
    logic [3:0][33:0] queue_entry;
    logic [1:0]       write_pointer;
    logic [1:0][3:0]  read_pointer_clone;
    logic             push;
    logic [33:0]      push_entry;
    logic [33:0]      head_entry;

    assign push       = final_valid & ~flush;
    assign push_entry = {final_capture, final_cancel, saturate_replica(stage2_sum_q), saturate_replica(stage2_sum_i)};

    for (genvar e = 0; e < 4; e++) begin : gen_queue
        logic        entry_clk;
        logic [33:0] entry;

        clock_gate u_queue_gate (
            .clk      (clk),
            .enable   ((push & (write_pointer == 2'(e))) | rst[5]),
            .test_en  (test_en),
            .gated_clk(entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= push_entry;
        end

        assign queue_entry[e] = entry;
    end

    always_comb begin
        head_entry = '0;
        for (int b = 0; b < 34; b++) begin
            for (int e = 0; e < 4; e++) begin
                head_entry[b] = head_entry[b] | (read_pointer_clone[b / 17][e] & queue_entry[e][b]);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst[8]) begin
            write_pointer      <= '0;
            read_pointer_clone <= {2{4'b0001}};
            queue_count        <= '0;
        end else if (flush) begin
            read_pointer_clone <= {2{4'b0001 << write_pointer}};
            queue_count        <= '0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (take) begin
                read_pointer_clone <= {2{{read_pointer_clone[0][2:0], read_pointer_clone[0][3]}}};
            end
            queue_count <= queue_count + 3'(push) - 3'(take);
        end
    end

    // Replica for a receive sample at the next edge, zero when it takes none or cancel is off
    logic signed [15:0] stage0_replica_i;
    logic signed [15:0] stage0_replica_q;
    logic               head_cancel;
    logic               head_capture;

    assign head_cancel  = head_entry[32];
    assign head_capture = head_entry[33];

    always_ff @(posedge clk) begin
        if (eligible & head_cancel) begin
            stage0_replica_i <= head_entry[15:0];
            stage0_replica_q <= head_entry[31:16];
        end else begin
            stage0_replica_i <= '0;
            stage0_replica_q <= '0;
        end
    end

    // Cancel stage across the die to the east output registers
    logic signed [16:0] difference_i;
    logic signed [16:0] difference_q;
    logic [15:0]        cancelled_i;
    logic [15:0]        cancelled_q;
    logic [15:0]        stage1_out_i;
    logic [15:0]        stage1_out_q;
    logic               stage1_out_valid;

    assign difference_i = 17'(stage0_rx_i) - 17'(stage0_replica_i);
    assign difference_q = 17'(stage0_rx_q) - 17'(stage0_replica_q);

    always_comb begin
        if (difference_i > 17'sd32767) begin
            cancelled_i = 16'h7fff;
        end else if (difference_i < -17'sd32768) begin
            cancelled_i = 16'h8000;
        end else begin
            cancelled_i = difference_i[15:0];
        end
        if (difference_q > 17'sd32767) begin
            cancelled_q = 16'h7fff;
        end else if (difference_q < -17'sd32768) begin
            cancelled_q = 16'h8000;
        end else begin
            cancelled_q = difference_q[15:0];
        end
    end

    always_ff @(posedge clk) begin
        stage1_out_i <= cancelled_i;
        stage1_out_q <= cancelled_q;
    end

    always_ff @(posedge clk) begin
        if (rst[8]) begin
            stage1_out_valid <= 1'b0;
        end else begin
            stage1_out_valid <= stage0_rx_valid;
        end
    end

    assign out_i     = stage1_out_i;
    assign out_q     = stage1_out_q;
    assign out_valid = stage1_out_valid;

    // Step capture by the sample that takes the boundary pair
    logic               step_clk;
    logic [N-2:0][15:0] step_terms;

    always_ff @(posedge clk) begin
        if (rst[8]) begin
            capture_take <= 1'b0;
            step_start   <= 1'b0;
        end else begin
            capture_take <= take & head_capture;
            step_start   <= capture_take;
        end
    end

    clock_gate u_step_gate (
        .clk      (clk),
        .enable   (capture_take | rst[4]),
        .test_en  (test_en),
        .gated_clk(step_clk)
    );

    always_ff @(posedge step_clk) begin
        step_terms <= boundary_terms;
        step_d_i   <= stage0_rx_i;
        step_d_q   <= stage0_rx_q;
        step_c_i   <= cancelled_i;
        step_c_q   <= cancelled_q;
    end

    assign step_x = {BIAS, step_terms};

    // Checks on the rules above
    kernel_writes_apart: assert property (@(posedge clk) disable iff (rst[8] !== 1'b0) !(kern_wr_en && reg_kern_wr_en));
    queue_never_overflows: assert property (@(posedge clk) disable iff (rst[8] !== 1'b0) !(push && !take && queue_count == 3'd4));
    mac_restart_only_dead: assert property (@(posedge clk) disable iff (rst[8] !== 1'b0) !(mac_start && mac_run && mac_phase != 3'd7 && mac_alive));

endmodule
