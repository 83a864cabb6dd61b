// IM2 canceller testbench

`timescale 1ns / 1ps

module im2c_tb;

    localparam int RX_LATENCY = 2;
    localparam int RING_DELAY = 14;
    localparam int LOCK_MARGIN = 4;
    localparam int LOCK_VISIBLE = 64;
    localparam int NODE_ID = 5;

    localparam int MAX_EVENTS = 1 << 19;
    localparam int MAX_SAMPLES = 1 << 18;
    localparam int MAX_FRAMES = 1 << 14;
    localparam int MAX_RESETS = 1024;
    localparam int MAX_OWN = 64;
    localparam int MAX_ERRORS = 10;
    localparam int PROGRESS_SAMPLES = 800;

    localparam real DRIVE_DELAY_NS = 1.0;
    localparam real RING_HALF_NS = 12.5;

    // Lead the ring clock by an odd 1 ps, so that no edge meets clk_dsp
    localparam real RING_LEAD_NS = 0.001;

    // Event kinds
    localparam logic [3:0] KIND_TX = 4'd1;
    localparam logic [3:0] KIND_RX = 4'd2;
    localparam logic [3:0] KIND_DSP_RESET = 4'd3;
    localparam logic [3:0] KIND_FRAME = 4'd4;
    localparam logic [3:0] KIND_RING_RESET = 4'd5;
    localparam logic [3:0] KIND_CHECK = 4'd6;
    localparam logic [3:0] KIND_END = 4'd15;

    // Receive sample classes around a DSP reset
    localparam int ACCEPTED = 0;
    localparam int IGNORED = 1;
    localparam int UNCERTAIN = 2;

    // Registers read at the end of the workload
    localparam logic [7:0] REG_STATUS = 8'h08;
    localparam logic [7:0] REG_SLIP_COUNT = 8'h09;
    localparam logic [7:0] REG_STEP_COUNT = 8'h0B;
    localparam logic [7:0] REG_STEP_CYCLES = 8'h0F;
    localparam logic [7:0] REG_KERNEL_I = 8'h40;

    localparam int FAR = 32'h3fff_ffff;

    // Clocks and ports
    real period_ns = 7.518;
    logic clk_dsp = 1'b0;
    logic clk_ring = 1'b0;
    logic rst_dsp_n = 1'b0;
    logic rst_ring_n = 1'b0;
    logic scan_en = 1'b0;
    logic [7:0] scan_in = 8'h00;
    logic [7:0] scan_out;

    logic [15:0] rx_i = 16'h0000;
    logic [15:0] rx_q = 16'h0000;
    logic rx_valid = 1'b0;
    logic [15:0] out_i;
    logic [15:0] out_q;
    logic out_valid;
    logic [11:0] tx_i = 12'h000;
    logic [11:0] tx_q = 12'h000;
    logic tx_valid = 1'b0;

    logic [7:0] ring_in = 8'h00;
    logic ring_in_frame = 1'b0;
    logic [7:0] ring_out;
    logic ring_out_frame;

    im2c dut (
        .clk_dsp       (clk_dsp),
        .clk_ring      (clk_ring),
        .rst_dsp_n     (rst_dsp_n),
        .rst_ring_n    (rst_ring_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .rx_i          (rx_i),
        .rx_q          (rx_q),
        .rx_valid      (rx_valid),
        .out_i         (out_i),
        .out_q         (out_q),
        .out_valid     (out_valid),
        .tx_i          (tx_i),
        .tx_q          (tx_q),
        .tx_valid      (tx_valid),
        .ring_in       (ring_in),
        .ring_in_frame (ring_in_frame),
        .ring_out      (ring_out),
        .ring_out_frame(ring_out_frame)
    );

    // Case data
    string test_name;
    string case_folder;
    logic [63:0] events [MAX_EVENTS];
    logic [32:0] samples [MAX_SAMPLES];
    logic [64:0] frames [MAX_FRAMES];
    logic [64:0] expects [MAX_FRAMES];
    logic [64:0] eithers [MAX_FRAMES];
    logic [32:0] figures [16];
    int event_count;
    int sample_count;
    int frame_count;
    int expect_count;
    int either_count;
    int figure_count;
    int late_events;
    string path_list [5] = '{"events.hex", "out.hex", "frames.hex", "ring_expect.hex", "ring_either.hex"};
    int end_cycle;
    bit workload_run;
    bit latency_run;

    // Run state
    int errors = 0;
    bit running = 1'b0;
    bit finished = 1'b0;
    int dsp_edges = 0;
    int ring_edges = 0;
    int dsp_edges_at_ring_edge = 0;
    logic [31:0] noise = 32'h1d2c_3b4a;

    // Report a failed check and stop at the error limit
    task automatic fail(input string message);
        errors++;
        $display("ERROR: %s", message);
        if (errors >= MAX_ERRORS && !finished) begin
            $display("stopping after %0d errors", errors);
            finish_run();
        end
    endtask

    // Count edges
    always @(posedge clk_dsp) begin
        dsp_edges++;
    end

    always @(posedge clk_ring) begin
        ring_edges++;
        dsp_edges_at_ring_edge = dsp_edges;
    end

    // Case loading

    function automatic bit file_exists(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            return 1'b0;
        end
        $fclose(handle);
        return 1'b1;
    endfunction

    task automatic load_case();
        string path;

        // Mark every entry unused, so that the counts come from the files
        for (int n = 0; n < MAX_EVENTS; n++) begin
            events[n] = 64'h0;
        end
        for (int n = 0; n < MAX_SAMPLES; n++) begin
            samples[n] = {1'b1, 32'h0};
        end
        for (int n = 0; n < MAX_FRAMES; n++) begin
            frames[n] = {1'b1, 64'h0};
            expects[n] = {1'b1, 64'h0};
            eithers[n] = {1'b1, 64'h0};
        end
        for (int n = 0; n < 16; n++) begin
            figures[n] = {1'b1, 32'h0};
        end

        foreach (path_list[n]) begin
            path = {case_folder, path_list[n]};
            if (!file_exists(path)) begin
                fail($sformatf("missing case file %s", path));
            end
        end
        if (errors > 0) begin
            finish_run();
        end

        $readmemh({case_folder, "events.hex"}, events);
        $readmemh({case_folder, "out.hex"}, samples);
        $readmemh({case_folder, "frames.hex"}, frames);
        $readmemh({case_folder, "ring_expect.hex"}, expects);
        $readmemh({case_folder, "ring_either.hex"}, eithers);
        if (file_exists({case_folder, "figures.hex"})) begin
            $readmemh({case_folder, "figures.hex"}, figures);
        end

        // Count the entries
        event_count = 0;
        end_cycle = -1;
        while (event_count < MAX_EVENTS && end_cycle < 0) begin
            if ($isunknown(events[event_count]) || events[event_count][63:60] == 4'd0) begin
                break;
            end
            if (events[event_count][63:60] == KIND_END) begin
                end_cycle = int'(events[event_count][59:32]);
            end
            event_count++;
        end
        sample_count = 0;
        while (sample_count < MAX_SAMPLES && samples[sample_count][32] == 1'b0) begin
            sample_count++;
        end
        frame_count = 0;
        while (frame_count < MAX_FRAMES && frames[frame_count][64] == 1'b0) begin
            frame_count++;
        end
        expect_count = 0;
        while (expect_count < MAX_FRAMES && expects[expect_count][64] == 1'b0) begin
            expect_count++;
        end
        either_count = 0;
        while (either_count < MAX_FRAMES && eithers[either_count][64] == 1'b0) begin
            either_count++;
        end
        figure_count = 0;
        while (figure_count < 16 && figures[figure_count][32] == 1'b0) begin
            figure_count++;
        end

        // Check the case's shape
        if (end_cycle < 0) begin
            fail("events.hex has no end event (kind 15)");
        end
        late_events = 0;
        for (int n = 1; n < event_count; n++) begin
            if (events[n][59:32] < events[n - 1][59:32] && events[n][63:60] != KIND_END) begin
                fail($sformatf("events.hex is not sorted by cycle at entry %0d", n));
            end
            if (int'(events[n][59:32]) > end_cycle && end_cycle >= 0) begin
                late_events++;
            end
        end
        if (late_events > 0) begin
            fail($sformatf("events.hex has %0d events after the end cycle %0d, which would never be played", late_events,
                           end_cycle));
        end
        if (expect_count != frame_count) begin
            fail($sformatf("frames.hex has %0d frames, ring_expect.hex %0d", frame_count, expect_count));
        end
        for (int n = 0; n < MAX_FRAMES; n++) begin
            alternative_of[n] = -1;
        end
        for (int n = 0; n < either_count; n++) begin
            if (int'(eithers[n][47:32]) < MAX_FRAMES) begin
                alternative_of[int'(eithers[n][47:32])] = n;
            end
            if (int'(eithers[n][63:48]) >= expect_count || int'(eithers[n][47:32]) >= expect_count ||
                eithers[n][47:32] < eithers[n][63:48] || !expects[int'(eithers[n][63:48])][62]) begin
                fail($sformatf("ring_either.hex entry %0d names no later departure of a free done bit", n));
            end
        end
        if (sample_count == MAX_SAMPLES || event_count == MAX_EVENTS || frame_count == MAX_FRAMES) begin
            fail("case is larger than the bench's tables");
        end
        if (errors > 0) begin
            finish_run();
        end
    endtask

    // DSP resets and receive sample classes

    int dsp_fall [MAX_RESETS];
    int dsp_rise [MAX_RESETS];
    int dsp_reset_count = 1;
    int dsp_release_cycle = -1;

    // Class of a receive sample at cycle, from the resets known so far
    function automatic int classify(input int cycle);
        int result;
        result = ACCEPTED;
        for (int n = dsp_reset_count - 1; n >= 0; n--) begin
            if ((cycle >= dsp_fall[n] && cycle <= dsp_fall[n] + 1) ||
                (cycle >= dsp_rise[n] && cycle <= dsp_rise[n] + 3)) begin
                return UNCERTAIN;
            end
            if (cycle >= dsp_fall[n] + 2 && cycle < dsp_rise[n]) begin
                result = IGNORED;
            end
        end
        return result;
    endfunction

    // Whether out_valid must be low in this cycle
    function automatic bit dsp_quiet(input int cycle);
        if (cycle < 5) begin
            return 1'b0;
        end
        for (int n = dsp_reset_count - 1; n >= 0; n--) begin
            if (cycle >= dsp_fall[n] + 3 && cycle <= dsp_rise[n] + 1) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // Ring resets

    int ring_fall [MAX_RESETS];
    int ring_rise [MAX_RESETS];
    int ring_reset_count = 1;
    int ring_reset_left = 0;
    int ring_reset_request_cycle = -1;
    int ring_reset_request_length = 0;

    // Whether a byte sent in ring cycle may be lost or cut by a ring reset
    function automatic bit ring_uncertain(input int cycle);
        for (int n = ring_reset_count - 1; n >= 0; n--) begin
            if (cycle >= ring_fall[n] - RING_DELAY - 3 && cycle <= ring_rise[n] + 6) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // Whether a span of ring cycles meets such a window
    function automatic bit ring_span_uncertain(input int first, input int last);
        for (int n = ring_reset_count - 1; n >= 0; n--) begin
            if (first <= ring_rise[n] + 6 && last >= ring_fall[n] - RING_DELAY - 3) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // Whether ring_out must be idle in this cycle
    function automatic bit ring_quiet(input int cycle);
        if (rst_ring_n !== 1'b0 || ring_reset_count == 0) begin
            return 1'b0;
        end
        return cycle >= ring_fall[ring_reset_count - 1] + 3;
    endfunction

    // Receive sample records, kept for 32 cycles

    bit rx_seen [32];
    int rx_cycle [32];
    logic [31:0] rx_data [32];
    bit rx_paused [32];
    int rx_lock [32];
    int rx_distance [32];
    int rx_class [32];
    bit out_seen [32];
    int out_cycle [32];

    bit paused = 1'b0;

    // Transmit latency from the lock rule

    int lock_sequence = 0;
    int lock_current = 0;
    int lock_tx_cycle = 0;
    int lock_tracked = 0;
    bit lock_taken = 1'b0;
    int lock_count = 0;
    int lock_pass = -1;
    int take_count = 0;
    int unseen_count = 0;
    int pass_max = -1;
    int take_min = FAR;

    // Ring frames queued for sending

    logic [63:0] queue_word [MAX_FRAMES + MAX_OWN];
    int queue_index [MAX_FRAMES + MAX_OWN];
    int queue_cycle [MAX_FRAMES + MAX_OWN];
    int queue_head = 0;
    int queue_tail = 0;
    int frames_queued = 0;
    int frames_sent = 0;
    int send_left = 0;
    int send_position = 0;
    int gap_left = 0;
    logic [63:0] send_word;
    int send_index;
    int run_start = 0;
    int run_position = -1;

    // Bytes as sent, kept for 64 clk_ring cycles
    bit sent_frame [64];
    int sent_index [64];
    int sent_position [64];
    int sent_run_start [64];
    int sent_run_position [64];
    int sent_cycle [64];
    bit sent_ready [64];
    int last_sent_cycle = -1;

    // Departures as seen, kept for 64 clk_ring cycles
    logic seen_frame [64];
    logic [7:0] seen_byte [64];
    bit seen_start [64];

    // Departing frames, matched in order to ring_expect.hex and then to
    // the bench's own frames
    bit departing = 1'b0;
    int depart_position = 0;
    int depart_index = -1;
    int departures = 0;
    int ring_bytes_compared = 0;

    // Departures whose done bit the rule leaves free, and the data that
    // follows from it
    int alternative_of [MAX_FRAMES];
    bit free_done [MAX_FRAMES];
    int free_set_count = 0;
    int free_clear_count = 0;
    bit own_mode = 1'b0;
    logic [7:0] own_bytes [MAX_OWN][6];
    int own_seen [MAX_OWN];
    int own_count = 0;

    // Figures

    int accepted_count = 0;
    int compared_count = 0;
    int sample_index = 0;
    int uncertain_passed = 0;
    int rx_latency_min = FAR;
    int rx_latency_max = -1;
    int next_progress = PROGRESS_SAMPLES;

    // Frame words

    function automatic logic [7:0] frame_byte(input logic [63:0] word, input int position);
        return word[55 - 8 * position -: 8];
    endfunction

    function automatic logic [63:0] make_frame(input logic [7:0] header, input logic [7:0] address,
                                               input logic [31:0] data, input int gap);
        logic [63:0] word;
        word = '0;
        word[63:60] = 4'd6;
        word[59:56] = 4'(gap);
        word[55:48] = header;
        word[47:40] = address;
        word[39:8] = data;
        return word;
    endfunction

    // Event player on clk_dsp

    task automatic apply_event(input int cycle, input logic [63:0] word);
        logic [3:0] kind;
        logic [31:0] payload;
        int slot;
        kind = word[63:60];
        payload = word[31:0];
        slot = cycle % 32;
        case (kind)
            KIND_TX: begin
                tx_i = payload[23:12];
                tx_q = payload[11:0];
                tx_valid = 1'b1;
                if (payload[31]) begin
                    lock_sequence++;
                    lock_current = lock_sequence;
                    lock_tx_cycle = cycle;
                    lock_count++;
                end
            end
            KIND_RX: begin
                if (rx_seen[slot]) begin
                    fail($sformatf("case has two rx_valid events in cycle %0d", cycle));
                end
                rx_i = payload[31:16];
                rx_q = payload[15:0];
                rx_valid = 1'b1;
                rx_seen[slot] = 1'b1;
                rx_data[slot] = payload;
                rx_paused[slot] = paused;
                rx_lock[slot] = lock_current;
                rx_distance[slot] = cycle - lock_tx_cycle;
            end
            KIND_DSP_RESET: begin
                if (payload == 0) begin
                    fail($sformatf("DSP reset of zero cycles at cycle %0d", cycle));
                end
                $display("cycle %0d: DSP reset for %0d cycles", cycle, payload);
                if (rst_dsp_n === 1'b0 && dsp_reset_count > 0) begin
                    dsp_rise[dsp_reset_count - 1] = cycle + int'(payload);
                end else if (dsp_reset_count < MAX_RESETS) begin
                    dsp_fall[dsp_reset_count] = cycle;
                    dsp_rise[dsp_reset_count] = cycle + int'(payload);
                    dsp_reset_count++;
                end
                rst_dsp_n = 1'b0;
                dsp_release_cycle = cycle + int'(payload);
                lock_current = 0;
            end
            KIND_FRAME: begin
                if (int'(payload[15:0]) >= frame_count) begin
                    fail($sformatf("frame event at cycle %0d names frame %0d of %0d", cycle, payload[15:0], frame_count));
                end else begin
                    queue_word[queue_tail] = frames[int'(payload[15:0])][63:0];
                    queue_index[queue_tail] = int'(payload[15:0]);
                    queue_cycle[queue_tail] = cycle;
                    queue_tail++;
                    frames_queued++;
                end
            end
            KIND_RING_RESET: begin
                if (payload[15:0] == 0) begin
                    fail($sformatf("ring reset of zero cycles at cycle %0d", cycle));
                end
                ring_reset_request_cycle = cycle;
                ring_reset_request_length = int'(payload[15:0]);
            end
            KIND_CHECK: begin
                paused = (payload == 0);
            end
            KIND_END: begin
            end
            default: begin
                fail($sformatf("unknown event kind %0d at cycle %0d", kind, cycle));
            end
        endcase
    endtask

    task automatic start_ring_reset(input int cycle, input int length);
        $display("cycle %0d: ring reset for %0d clk_ring cycles", cycle, length);
        if (!(rst_ring_n === 1'b0 && ring_reset_count > 0)) begin
            if (ring_reset_count < MAX_RESETS) begin
                ring_fall[ring_reset_count] = ring_edges;
                ring_rise[ring_reset_count] = FAR;
                ring_reset_count++;
            end
        end
        rst_ring_n = 1'b0;
        ring_reset_left = length;
    endtask

    task automatic play_events();
        int index;
        int cycle;
        int event_cycle;
        index = 0;
        cycle = 0;
        forever begin
            // Clear last cycle's valids and scramble idle data
            noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
            tx_valid = 1'b0;
            rx_valid = 1'b0;
            tx_i = noise[11:0];
            tx_q = noise[23:12];
            rx_i = noise[15:0];
            rx_q = noise[31:16];
            rx_seen[cycle % 32] = 1'b0;
            rx_cycle[cycle % 32] = cycle;

            // Release the DSP reset
            if (cycle == dsp_release_cycle) begin
                rst_dsp_n = 1'b1;
            end

            // Apply this cycle's events
            while (index < event_count) begin
                event_cycle = int'(events[index][59:32]);
                if (event_cycle < cycle) begin
                    fail($sformatf("events.hex is not sorted at entry %0d (cycle %0d)", index, event_cycle));
                end
                if (event_cycle > cycle) begin
                    break;
                end
                apply_event(cycle, events[index]);
                index++;
            end
            if (cycle >= end_cycle) begin
                break;
            end
            @(posedge clk_dsp);

            // Assert a ring reset at the edge of its event, so that it counts
            // the same clk_ring edges as the case generator
            if (ring_reset_request_cycle == cycle) begin
                start_ring_reset(cycle, ring_reset_request_length);
                ring_reset_request_cycle = -1;
            end
            #(DRIVE_DELAY_NS);
            cycle++;
        end

        // Clear the last valids after the end edge
        @(posedge clk_dsp);
        #(DRIVE_DELAY_NS);
        tx_valid = 1'b0;
        rx_valid = 1'b0;
    endtask

    // Output monitor on clk_dsp, sampled in the middle of each cycle

    task automatic check_dsp_cycle(input int cycle);
        int slot;
        int source;
        int class_now;
        logic [31:0] expected;
        logic [31:0] got;
        bit pass_through;

        slot = cycle % 32;
        out_seen[slot] = (out_valid === 1'b1);
        out_cycle[slot] = cycle;

        // Known output after the start reset has acted
        if (cycle >= 5) begin
            if ($isunknown(out_valid)) begin
                fail($sformatf("out_valid unknown at cycle %0d", cycle));
            end
        end

        // No output while the DSP domain is in reset
        if (dsp_quiet(cycle)) begin
            if (out_valid === 1'b1) begin
                fail($sformatf("out_valid high at cycle %0d while the DSP domain is in reset", cycle));
            end
        end

        // Receive sample two cycles back
        source = cycle - RX_LATENCY;
        if (source < 0) begin
            return;
        end
        slot = source % 32;
        got = {out_i, out_q};
        if (rx_seen[slot] && rx_cycle[slot] == source) begin
            class_now = classify(source);
            rx_class[slot] = class_now;
            if (class_now == UNCERTAIN) begin
                if (!rx_paused[slot]) begin
                    fail($sformatf("case has rx_valid at cycle %0d beside a DSP reset outside a pause window", source));
                end
                if (out_valid === 1'b1) begin
                    uncertain_passed++;
                end
            end else if (class_now == ACCEPTED) begin
                accepted_count++;
                if (out_valid !== 1'b1) begin
                    fail($sformatf("no out_valid at cycle %0d for rx_valid at cycle %0d", cycle, source));
                end
                if (out_valid === 1'b1 && !rx_paused[slot]) begin
                    if (sample_index >= sample_count) begin
                        fail($sformatf("sample %0d at cycle %0d is beyond the %0d of out.hex", sample_index, cycle,
                                       sample_count));
                    end else begin
                        expected = samples[sample_index][31:0];
                        if (got !== expected) begin
                            fail($sformatf("sample %0d (rx_valid at cycle %0d, out at %0d): expected %08h, got %08h",
                                           sample_index, source, cycle, expected, got));
                        end
                        compared_count++;
                    end
                    sample_index++;
                end

                // Track the first replica taken after each lock
                pass_through = (got === rx_data[slot]);
                if (out_valid === 1'b1 && rx_lock[slot] != 0) begin
                    if (rx_lock[slot] != lock_tracked) begin
                        lock_tracked = rx_lock[slot];
                        lock_taken = 1'b0;
                        lock_pass = -1;
                    end
                    if (!lock_taken && pass_through) begin
                        lock_pass = rx_distance[slot];
                    end else if (!lock_taken) begin
                        lock_taken = 1'b1;
                        commit_lock(lock_pass, rx_distance[slot]);
                    end
                end

                if (accepted_count >= next_progress) begin
                    $display("cycle %0d: %0d samples accepted, %0d compared, %0d frames sent", cycle,
                             accepted_count, compared_count, frames_sent);
                    next_progress += PROGRESS_SAMPLES;
                end
            end
        end else if (out_valid === 1'b1 && cycle >= 3) begin
            fail($sformatf("out_valid at cycle %0d without rx_valid at cycle %0d", cycle, source));
        end

        // Measure the latency of an isolated accepted sample
        source = cycle - 6;
        if (source >= 0) begin
            measure_rx_latency(source);
        end
    endtask

    // Take a lock's bounds on the threshold
    task automatic commit_lock(input int passed, input int taken);
        if (taken > LOCK_VISIBLE) begin
            unseen_count++;
            return;
        end
        take_count++;
        if (passed > pass_max) begin
            pass_max = passed;
        end
        if (taken < take_min) begin
            take_min = taken;
        end
    endtask

    task automatic measure_rx_latency(input int source);
        int slot;
        int latency;
        slot = source % 32;
        if (!(rx_seen[slot] && rx_cycle[slot] == source && rx_class[slot] == ACCEPTED)) begin
            return;
        end
        for (int offset = -5; offset <= 5; offset++) begin
            if (offset != 0 && source + offset >= 0) begin
                if (rx_seen[(source + offset) % 32] && rx_cycle[(source + offset) % 32] == source + offset) begin
                    return;
                end
            end
        end
        latency = -1;
        for (int offset = 1; offset <= 6; offset++) begin
            if (latency < 0 && out_seen[(source + offset) % 32] && out_cycle[(source + offset) % 32] == source + offset) begin
                latency = offset;
            end
        end
        if (latency < 0) begin
            return;
        end
        if (latency < rx_latency_min) begin
            rx_latency_min = latency;
        end
        if (latency > rx_latency_max) begin
            rx_latency_max = latency;
        end
    endtask

    always @(negedge clk_dsp) begin
        if (running) begin
            check_dsp_cycle(dsp_edges);
        end
    end

    // Ring sender and ring reset on clk_ring

    task automatic ring_cycle_drive(input int cycle);
        int slot;
        slot = cycle % 64;

        // Count the ring reset down and release it
        if (ring_reset_left > 0) begin
            ring_reset_left--;
            if (ring_reset_left == 0) begin
                rst_ring_n = 1'b1;
                if (ring_reset_count > 0) begin
                    ring_rise[ring_reset_count - 1] = cycle;
                end
            end
        end

        // Start the next frame once the last one and its gap are out
        if (send_left == 0 && gap_left == 0 && queue_head < queue_tail) begin
            if (dsp_edges_at_ring_edge > queue_cycle[queue_head]) begin
                send_word = queue_word[queue_head];
                send_index = queue_index[queue_head];
                send_left = int'(send_word[63:60]);
                send_position = 0;
                queue_head++;
                frames_sent++;
                if (send_left < 1 || send_left > 6) begin
                    fail($sformatf("frame %0d has %0d bytes", send_index, send_left));
                    send_left = 0;
                end
            end
        end

        // Drive one byte or an idle cycle
        sent_cycle[slot] = cycle;
        sent_ready[slot] = 1'b1;
        if (send_left > 0) begin
            ring_in = frame_byte(send_word, send_position);
            ring_in_frame = 1'b1;
            sent_frame[slot] = 1'b1;
            sent_index[slot] = send_index;
            sent_position[slot] = send_position;
            if (run_position < 0) begin
                run_start = cycle;
            end
            run_position++;
            sent_run_start[slot] = run_start;
            sent_run_position[slot] = run_position;
            last_sent_cycle = cycle;
            send_position++;
            send_left--;
            if (send_left == 0) begin
                gap_left = int'(send_word[59:56]);
            end
        end else begin
            ring_in = 8'h00;
            ring_in_frame = 1'b0;
            sent_frame[slot] = 1'b0;
            sent_index[slot] = -1;
            sent_position[slot] = -1;
            run_position = -1;
            if (gap_left > 0) begin
                gap_left--;
            end
        end
    endtask

    task automatic ring_sender();
        forever begin
            @(posedge clk_ring);
            #(DRIVE_DELAY_NS);
            ring_cycle_drive(ring_edges);
        end
    endtask

    // Ring monitor, sampled in the middle of each clk_ring cycle

    task automatic check_ring_cycle(input int cycle);
        int slot;
        int lag;
        int source;
        int either;
        logic [63:0] expect_word;
        logic [7:0] expected_byte;
        bit sent_start;

        slot = cycle % 64;
        seen_frame[slot] = ring_out_frame;
        seen_byte[slot] = ring_out;
        seen_start[slot] = 1'b0;

        // Known output after the start reset has acted
        if (cycle >= 5) begin
            if ($isunknown({ring_out_frame, ring_out})) begin
                fail($sformatf("ring_out or ring_out_frame unknown at ring cycle %0d", cycle));
            end
        end

        // Idle output while the ring node is in reset
        if (ring_quiet(cycle)) begin
            if (ring_out_frame !== 1'b0 || ring_out !== 8'h00) begin
                fail($sformatf("ring output not idle at ring cycle %0d while rst_ring_n is low", cycle));
            end
        end

        // Match each departing frame to the next expectation, once the start
        // reset has acted: a netlist from a random start may show any value
        // before that
        if (cycle >= 5 && ring_out_frame === 1'b1) begin
            if (!departing || depart_position == 6) begin
                departing = 1'b1;
                depart_position = 0;
                depart_index = departures;
                departures++;
                seen_start[slot] = 1'b1;
                if (!own_mode && depart_index >= expect_count) begin
                    fail($sformatf("ring cycle %0d: frame leaves beyond the %0d of ring_expect.hex", cycle, expect_count));
                end
            end
            if (own_mode && depart_index >= expect_count) begin
                if (depart_index - expect_count < MAX_OWN) begin
                    own_bytes[depart_index - expect_count][depart_position] = ring_out;
                    own_seen[depart_index - expect_count]++;
                end
            end else if (depart_index < expect_count) begin
                expect_word = expects[depart_index][63:0];
                expected_byte = frame_byte(expect_word, depart_position);

                // Take a free done bit as it comes, and the data of a
                // departure that depends on it
                if (depart_position == 0 && expect_word[62]) begin
                    free_done[depart_index] = (ring_out[6] === 1'b1);
                    if (free_done[depart_index]) begin
                        free_set_count++;
                    end else begin
                        free_clear_count++;
                    end
                    expected_byte[6] = ring_out[6];
                end
                either = alternative_of[depart_index];
                if (depart_position >= 2 && either >= 0) begin
                    if (free_done[int'(eithers[either][63:48])]) begin
                        expected_byte = eithers[either][31 - 8 * (depart_position - 2) -: 8];
                    end
                end
                if (expect_word[56 + depart_position]) begin
                    if (ring_out !== expected_byte) begin
                        fail($sformatf("departing frame %0d byte %0d at ring cycle %0d: expected %02h, got %02h",
                                       depart_index, depart_position, cycle, expected_byte, ring_out));
                    end
                    ring_bytes_compared++;
                end
            end
            depart_position++;
        end else begin
            departing = 1'b0;
        end

        // Compare with what was sent 14 cycles before, four cycles late so
        // that any ring reset near it is known
        lag = cycle - 4;
        source = lag - RING_DELAY;
        if (source < 0) begin
            return;
        end
        if (!(sent_ready[source % 64] && sent_cycle[source % 64] == source)) begin
            return;
        end
        if (ring_uncertain(source)) begin
            return;
        end
        if (seen_frame[lag % 64] !== sent_frame[source % 64]) begin
            if (sent_frame[source % 64]) begin
                fail($sformatf("ring cycle %0d: byte %0d of frame %0d sent at ring cycle %0d did not leave %0d cycles later%s",
                               lag, sent_position[source % 64], sent_index[source % 64], source, RING_DELAY,
                               ring_delay_note(lag)));
            end else begin
                fail($sformatf("ring cycle %0d: ring_out_frame high, nothing was sent %0d cycles before%s", lag,
                               RING_DELAY, ring_delay_note(lag)));
            end
            return;
        end
        // The node frames a run of bytes six at a time from its first byte,
        // which a ring reset can cut, so such runs are left out here
        sent_start = sent_frame[source % 64] && sent_run_position[source % 64] % 6 == 0;
        if (sent_frame[source % 64] && ring_span_uncertain(sent_run_start[source % 64], source)) begin
            return;
        end
        if (seen_start[lag % 64] != sent_start) begin
            fail($sformatf("ring cycle %0d: a departing frame starts where none was sent %0d cycles before", lag,
                           RING_DELAY));
        end
        if (!sent_frame[source % 64]) begin
            if (seen_byte[lag % 64] !== 8'h00) begin
                fail($sformatf("ring cycle %0d: ring_out %02h between frames, expected 00", lag, seen_byte[lag % 64]));
            end
        end
    endtask

    // Describe where a frame start that left at cycle came from
    function automatic string ring_delay_note(input int cycle);
        int start;
        if (!(seen_frame[cycle % 64] === 1'b1 && seen_frame[(cycle - 1) % 64] !== 1'b1)) begin
            return "";
        end
        for (int back = 1; back < 40; back++) begin
            start = cycle - back;
            if (start >= 0 && sent_ready[start % 64] && sent_cycle[start % 64] == start &&
                sent_frame[start % 64] && sent_position[start % 64] == 0) begin
                return $sformatf(" (a frame start left %0d cycles after the last frame start sent)", back);
            end
        end
        return "";
    endfunction

    always @(negedge clk_ring) begin
        if (running) begin
            check_ring_cycle(ring_edges);
        end
    end

    // Register access over the ring with the bench's own frames

    task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                               output bit done, output logic [31:0] value);
        int own;
        int waited;
        own = own_count;
        own_count++;
        own_seen[own] = 0;
        queue_word[queue_tail] = make_frame({write, 1'b0, 6'(NODE_ID)}, address, data, 1);
        queue_index[queue_tail] = MAX_FRAMES + own;
        own_mode = 1'b1;
        queue_cycle[queue_tail] = 0;
        queue_tail++;
        waited = 0;
        while (own_seen[own] < 6 && waited < 200) begin
            @(posedge clk_ring);
            waited++;
        end
        if (own_seen[own] < 6) begin
            fail($sformatf("bench frame to register %02h did not come back", address));
            done = 1'b0;
            value = 32'h0;
            return;
        end
        done = own_bytes[own][0][6];
        value = {own_bytes[own][2], own_bytes[own][3], own_bytes[own][4], own_bytes[own][5]};
    endtask

    task automatic read_register(input logic [7:0] address, input string name, output logic [31:0] value);
        bit done;
        ring_access(1'b0, address, 32'h0, done, value);
        if (!done) begin
            fail($sformatf("read of %s (%02h) came back without the done bit", name, address));
        end
        $display("register %s = %08h", name, value);
    endtask

    // End of the run

    int step_cycles = -1;
    int terms = -1;
    string terms_source = "";

    task automatic read_workload_figures();
        logic [31:0] value;
        logic [31:0] status;
        logic [31:0] pattern;
        bit done;
        int budget;

        $display("reading the step figures over the ring");
        read_register(REG_STEP_CYCLES, "STEP_CYCLES", value);
        step_cycles = int'(value[15:0]);
        read_register(REG_STEP_COUNT, "STEP_COUNT", value);
        read_register(REG_SLIP_COUNT, "SLIP_COUNT", value);
        read_register(REG_STATUS, "STATUS", status);

        // Find the number of terms from the kernel registers while idle
        if (status[1] === 1'b1) begin
            terms = 16;
            for (int k = 0; k < 16 && terms == 16; k++) begin
                pattern = 32'h0035_a5c0 + 32'(k);
                ring_access(1'b1, REG_KERNEL_I + 8'(k), pattern, done, value);
                if (!done) begin
                    fail($sformatf("write of KERNEL_I[%0d] came back without the done bit", k));
                end
                ring_access(1'b0, REG_KERNEL_I + 8'(k), 32'h0, done, value);
                if (!done) begin
                    fail($sformatf("read of KERNEL_I[%0d] came back without the done bit", k));
                end
                if (value !== pattern) begin
                    terms = k;
                end
            end
            terms_source = "kernel registers read back while idle";
            if (figure_count > 0 && int'(figures[0][31:0]) != terms) begin
                fail($sformatf("the case was built for %0d terms, the design has %0d", figures[0][31:0], terms));
            end
        end else if (figure_count > 0) begin
            terms = int'(figures[0][31:0]);
            terms_source = "figures.hex, the workload ends with adaptation running";
        end else begin
            fail("number of terms unknown: the workload ends with adaptation running and has no figures.hex");
        end
        $display("terms %0d from %s", terms, terms_source);

        // Step budget of 2.5 N^2 cycles
        if (step_cycles == 0) begin
            fail("STEP_CYCLES is 0, no step ran in the workload");
        end
        if (terms > 0) begin
            budget = 5 * terms * terms / 2;
            if (2 * step_cycles > 5 * terms * terms) begin
                fail($sformatf("STEP_CYCLES %0d is above the budget of %0d cycles at %0d terms", step_cycles, budget,
                               terms));
            end
        end
    endtask

    task automatic finish_run();
        if (finished) begin
            return;
        end
        finished = 1'b1;
        running = 1'b0;

        // Report the run
        $display("samples: %0d accepted, %0d compared of %0d expected, %0d passed beside a reset", accepted_count,
                 compared_count, sample_count, uncertain_passed);
        $display("frames: %0d sent, %0d left of %0d expected, %0d bytes compared", frames_queued,
                 own_mode ? expect_count : departures, expect_count, ring_bytes_compared);
        if (free_set_count + free_clear_count > 0) begin
            $display("frames with a free done bit: %0d left with it set, %0d with it clear", free_set_count,
                     free_clear_count);
        end

        // Figures
        $display("FIGURE cycles %0d", end_cycle);
        $display("FIGURE samples %0d", compared_count);
        if (rx_latency_max >= 0) begin
            $display("FIGURE rx_latency_cycles %0d", rx_latency_max);
        end
        if (latency_run && take_count > 0 && pass_max == take_min - 1) begin
            $display("FIGURE tx_latency_cycles %0d", take_min - LOCK_MARGIN);
        end
        if (workload_run && step_cycles >= 0) begin
            $display("FIGURE step_cycles %0d", step_cycles);
        end
        if (workload_run && terms >= 0) begin
            $display("FIGURE terms %0d", terms);
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
            $error("%0d checks failed in run %s", errors, test_name);
        end
        $finish;
    endtask

    task automatic final_checks();
        // Every expected sample and frame seen
        if (sample_index != sample_count) begin
            fail($sformatf("%0d of %0d expected samples were seen", sample_index, sample_count));
        end
        if (departures != expect_count) begin
            fail($sformatf("%0d of %0d expected frames left the ring", departures, expect_count));
        end
        if (frames_sent != frames_queued) begin
            fail($sformatf("%0d of %0d frames were sent by the end", frames_sent, frames_queued));
        end

        // Constant receive latency
        if (rx_latency_max < 0) begin
            fail("no isolated receive sample to measure the latency on");
        end else if (rx_latency_min != rx_latency_max) begin
            fail($sformatf("receive latency varies from %0d to %0d cycles", rx_latency_min, rx_latency_max));
        end

        // Transmit latency from the sharp lock threshold
        if (latency_run) begin
            $display("locks: %0d, %0d used, %0d without a changed output within %0d cycles", lock_count, take_count,
                     unseen_count, LOCK_VISIBLE);
            $display("first replica taken from %0d cycles after the lock, passed up to %0d", take_min, pass_max);
            if (take_count == 0) begin
                fail("no replica taken after a lock, so no transmit latency");
            end else if (pass_max >= take_min) begin
                fail($sformatf("lock threshold varies: passed at %0d cycles, taken at %0d", pass_max, take_min));
            end else if (pass_max != take_min - 1) begin
                fail($sformatf("lock threshold not sharp: passed up to %0d cycles, taken from %0d", pass_max, take_min));
            end
        end
    endtask

    // Main sequence

    real watchdog_ns;
    int drain;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 7.518;
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        case_folder = {"tests/cases/", test_name, "/"};
        workload_run = (test_name == "workload");
        latency_run = (test_name == "latency");
        load_case();

        // Hold both resets until the case releases them
        dsp_fall[0] = -10;
        dsp_rise[0] = FAR;
        ring_fall[0] = 2;
        ring_rise[0] = FAR;
        $display("scenario %s: %0d events, %0d samples, %0d frames, ends at cycle %0d, clk_dsp %.3f ns", test_name,
                 event_count, sample_count, frame_count, end_cycle, period_ns);

        // Start the clocks and the checks
        running = 1'b1;
        fork
            forever begin
                #(period_ns / 2.0);
                clk_dsp = ~clk_dsp;
            end
            begin
                #(period_ns / 2.0 - RING_LEAD_NS);
                forever begin
                    clk_ring = ~clk_ring;
                    #(RING_HALF_NS);
                end
            end
            ring_sender();
        join_none

        // Stop a run that hangs
        watchdog_ns = (real'(end_cycle) + 20000.0) * period_ns + 400.0 * 2.0 * RING_HALF_NS * 8.0;
        fork
            begin
                #(watchdog_ns);
                fail($sformatf("watchdog: run not finished after %.0f ns", watchdog_ns));
                finish_run();
            end
        join_none

        play_events();
        $display("cycle %0d: end of events, draining", end_cycle);

        // Let the last samples out and the queued frames leave
        repeat (8) @(posedge clk_dsp);
        drain = 0;
        while ((queue_head < queue_tail || send_left > 0 || ring_edges < last_sent_cycle + RING_DELAY + 8) &&
               drain < 100000) begin
            @(posedge clk_ring);
            drain++;
        end
        final_checks();

        if (workload_run) begin
            read_workload_figures();
        end
        finish_run();
    end

endmodule
