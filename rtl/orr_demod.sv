// -----------------------------------------------------------------------------
// orr_demod.sv
// Demodulator lanes, bit decisions and confidence store
// -----------------------------------------------------------------------------

module orr_demod #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic [4:0]  conf_shift,

    input  logic        demod_start,
    input  logic [1:0]  demod_buffer,
    input  logic [9:0]  demod_start_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  demod_index,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        demod_reply_b,
    input  logic [6:0]  demod_reply_b_offset,
    input  logic [9:0]  demod_ref_a_i,
    input  logic [9:0]  demod_ref_a_q,
    input  logic [9:0]  demod_ref_b_i,
    input  logic [9:0]  demod_ref_b_q,

    output logic        demod_read,
    output logic [1:0]  demod_read_buffer,
    output logic [8:0]  demod_read_row_even,
    output logic [8:0]  demod_read_row_odd,
    input  logic [19:0] demod_read_even,
    input  logic [19:0] demod_read_odd,
    output logic        buffer_release,
    output logic [1:0]  release_buffer,

    output logic        label_read,
    output logic        label_read_select,
    output logic [7:0]  label_read_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] label_read_data,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic        correct_start,
    input  logic        correct_done,
    input  logic        confidence_read,
    input  logic        confidence_read_select,
    input  logic [4:0]  confidence_read_word,
    output logic [47:0] confidence_read_data
);

    // -------------------------------------------------------------------------
    // Schedule
    // -------------------------------------------------------------------------

    // Samples a cycle, and the reads that cover window offsets 64 to 1023
    localparam int         STEP            = LANES / 2;
    localparam int         FETCHES         = 960 / STEP;

    // Accumulation steps of one bit and of one reply
    localparam int         BIT_STEPS       = 8 / STEP;
    localparam int         REPLY_STEPS     = 112 * BIT_STEPS;
    localparam int         PHASE_BITS      = (LANES == 4) ? 2 : 3;

    // Pipeline stage that accumulates: request, store, macro, pins, capture,
    // three lane stages, and with two samples a cycle the pair sum
    localparam int         ACCUMULATE      = (LANES == 4) ? 7 : 6;
    localparam int         STAGES          = ACCUMULATE + 1;

    // The corrector takes correct_start 500 or 980 edges after the signature
    // edge, which is the edge before demod_start is taken.
    localparam int         DEMOD_CYCLES    = (LANES == 4) ? 500 : 980;
    localparam logic [9:0] START_CORRECTOR = 10'(DEMOD_CYCLES - 3);
    localparam logic [9:0] LAST_FETCH      = 10'(FETCHES - 1);

    // Confidence store words
    localparam logic [4:0] DECISION_FIRST  = 5'd14;
    localparam logic [4:0] DECISION_SECOND = 5'd15;
    localparam logic [4:0] DECISION_LAST   = 5'd16;

    // -------------------------------------------------------------------------
    // Declarations
    // -------------------------------------------------------------------------

    // Control
    logic                busy;
    logic                lane_clk;
    logic [9:0]          elapsed;
    logic [9:0]          fetch_offset;
    logic [9:0]          fetch_address;
    logic [STAGES-1:0]   stage_valid;

    // Captured samples and clusters, window order
    logic [19:0]         sample  [STEP];
    logic [1:0]          cluster [STEP];

    // Lane outputs
    logic signed [20:0]  projection_a [STEP];
    logic signed [20:0]  projection_b [STEP];

    // Accumulation, reply A at index 0 and reply B at index 1
    logic signed [21:0]  pair [2];
    logic [9:0]          stream_index;
    logic signed [10:0]  position_b;
    logic [6:0]          reply_b_lead;
    logic [9:0]          position [2];
    logic [1:0]          active;
    logic [1:0]          chip;
    logic [1:0]          first;
    logic [1:0]          last;
    logic signed [23:0]  base [2];
    logic signed [23:0]  difference [2];
    logic [1:0]          difference_done;
    logic                difference_clock_enable;
    logic                difference_clk;

    // Confidence
    logic [22:0]         magnitude [2];
    logic [1:0]          magnitude_bit;
    logic [1:0]          magnitude_valid;
    logic [22:0]         shifted [2];
    logic [4:0]          window_conf_shift;
    logic [5:0]          confidence [2];
    logic [1:0]          confidence_bit;
    logic [1:0]          confidence_valid;

    // Words
    logic [6:0]          bit_count [2];
    logic [47:0]         confidence_pack [2];
    logic [47:0]         decision_pack [2];
    logic [1:0]          decision_due;
    logic [4:0]          decision_word [2];
    logic [47:0]         decision_data [2];
    logic                word_clock_enable;
    logic                word_clk;

    // Confidence macros
    logic [1:0]          memory_enable;
    logic [1:0]          memory_write;
    logic [7:0]          memory_address [2];
    logic [47:0]         memory_data [2];
    logic [47:0]         memory_read [2];
    logic [1:0]          read_returned;
    logic [47:0]         memory_pins [2];
    logic                read_reply;
    logic                pin_clock_enable;
    logic                pin_clk;

    // -------------------------------------------------------------------------
    // Control
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy          <= 1'b0;
            elapsed       <= '0;
            demod_read    <= 1'b0;
            fetch_offset  <= '0;
            correct_start <= 1'b0;
            stage_valid   <= '0;
        end else begin
            if (demod_start) begin
                busy         <= 1'b1;
                elapsed      <= '0;
                demod_read   <= 1'b1;
                fetch_offset <= 10'd64;
            end else begin
                if (elapsed == START_CORRECTOR) begin
                    busy <= 1'b0;
                end

                if (busy) begin
                    elapsed <= elapsed + 10'd1;
                end

                if (elapsed == LAST_FETCH) begin
                    demod_read <= 1'b0;
                end

                if (demod_read) begin
                    fetch_offset <= fetch_offset + 10'(STEP);
                end
            end

            correct_start <= busy && elapsed == START_CORRECTOR;
            stage_valid   <= {stage_valid[STAGES-2:0], demod_read};
        end
    end

    // -------------------------------------------------------------------------
    // Read ports
    // -------------------------------------------------------------------------

    // Bank 0 holds even addresses and bank 1 odd ones, so the pair that starts
    // at an odd address takes its second sample from the next even row.
    assign fetch_address       = demod_start_address + fetch_offset;
    assign demod_read_buffer   = demod_buffer;
    assign demod_read_row_even = fetch_address[9:1] + 9'(fetch_address[0]);
    assign demod_read_row_odd  = fetch_address[9:1];

    assign label_read          = demod_read;
    assign label_read_select   = demod_index[0];
    assign label_read_address  = fetch_offset[9:2];

    // The corrector frees the window as its second slot ends
    assign buffer_release      = correct_done;
    assign release_buffer      = demod_buffer;

    // -------------------------------------------------------------------------
    // Capture
    // -------------------------------------------------------------------------

    // The phase is the captured offset modulo 4. It is not cleared between
    // windows, because every window takes a multiple of four captures.
    if (LANES == 4) begin : g_capture_pair

        logic capture_phase;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                capture_phase <= 1'b0;
                sample        <= '{default: '0};
                cluster       <= '{default: '0};
            end else begin
                if (stage_valid[2]) begin
                    capture_phase <= ~capture_phase;
                end

                if (demod_start_address[0]) begin
                    sample[0] <= demod_read_odd;
                    sample[1] <= demod_read_even;
                end else begin
                    sample[0] <= demod_read_even;
                    sample[1] <= demod_read_odd;
                end

                if (capture_phase) begin
                    cluster[0] <= label_read_data[9:8];
                    cluster[1] <= label_read_data[13:12];
                end else begin
                    cluster[0] <= label_read_data[1:0];
                    cluster[1] <= label_read_data[5:4];
                end
            end
        end

    end else begin : g_capture_single

        logic [1:0] capture_phase;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                capture_phase <= '0;
                sample        <= '{default: '0};
                cluster       <= '{default: '0};
            end else begin
                if (stage_valid[2]) begin
                    capture_phase <= capture_phase + 2'd1;
                end

                if (demod_start_address[0] ^ capture_phase[0]) begin
                    sample[0] <= demod_read_odd;
                end else begin
                    sample[0] <= demod_read_even;
                end

                cluster[0] <= label_read_data[4 * capture_phase +: 2];
            end
        end

    end

    // -------------------------------------------------------------------------
    // Lanes
    // -------------------------------------------------------------------------

    orr_clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (busy),
        .test_enable (test_enable),
        .gated_clk   (lane_clk)
    );

    // Reply A is disturbed where the label shows reply B (cluster 2 or 3),
    // reply B where it shows reply A (cluster 1 or 3).
    for (genvar lane = 0; lane < STEP; lane++) begin : g_sample

        orr_demod_lane u_lane_a (
            .clk           (lane_clk),
            .rst_n         (rst_n),
            .sample_i      (sample[lane][9:0]),
            .sample_q      (sample[lane][19:10]),
            .other_present (cluster[lane][1]),
            .reference_i   (demod_ref_a_i),
            .reference_q   (demod_ref_a_q),
            .other_i       (demod_ref_b_i),
            .other_q       (demod_ref_b_q),
            .projection    (projection_a[lane])
        );

        orr_demod_lane u_lane_b (
            .clk           (lane_clk),
            .rst_n         (rst_n),
            .sample_i      (sample[lane][9:0]),
            .sample_q      (sample[lane][19:10]),
            .other_present (cluster[lane][0]),
            .reference_i   (demod_ref_b_i),
            .reference_q   (demod_ref_b_q),
            .other_i       (demod_ref_a_i),
            .other_q       (demod_ref_a_q),
            .projection    (projection_b[lane])
        );

    end

    // -------------------------------------------------------------------------
    // Pair sums
    // -------------------------------------------------------------------------

    // Reply B at an odd offset starts on the second sample of a pair, so its
    // pairs join the second projection of one cycle with the first of the next.
    if (LANES == 4) begin : g_pair_sum

        logic signed [20:0] projection_b_late;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                projection_b_late <= '0;
                pair              <= '{default: '0};
            end else begin
                projection_b_late <= projection_b[1];
                pair[0]           <= 22'(projection_a[0]) + 22'(projection_a[1]);

                if (demod_reply_b_offset[0]) begin
                    pair[1] <= 22'(projection_b_late) + 22'(projection_b[0]);
                end else begin
                    pair[1] <= 22'(projection_b[0]) + 22'(projection_b[1]);
                end
            end
        end

        assign reply_b_lead = (demod_reply_b_offset + 7'd1) >> 1;

    end else begin : g_pair_single

        assign pair[0]      = 22'(projection_a[0]);
        assign pair[1]      = 22'(projection_b[0]);
        assign reply_b_lead = demod_reply_b_offset;

    end

    // -------------------------------------------------------------------------
    // Accumulation
    // -------------------------------------------------------------------------

    // Reply B counts from minus its lead, so it starts where its first chip
    // enters the stream.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_index <= '0;
            position_b   <= '0;
        end else if (demod_start) begin
            stream_index <= '0;
            position_b   <= -11'(reply_b_lead);
        end else if (stage_valid[ACCUMULATE]) begin
            stream_index <= stream_index + 10'd1;
            position_b   <= position_b + 11'd1;
        end
    end

    assign position[0] = stream_index;
    assign position[1] = position_b[9:0];
    assign active[0]   = stream_index < 10'(REPLY_STEPS);
    assign active[1]   = demod_reply_b && !position_b[10] && position_b[9:0] < 10'(REPLY_STEPS);

    // The first chip adds and the second subtracts, so the sum is S1 - S2
    always_comb begin
        for (int reply = 0; reply < 2; reply++) begin
            chip[reply]  = position[reply][PHASE_BITS-1];
            first[reply] = position[reply][PHASE_BITS-1:0] == '0;
            last[reply]  = &position[reply][PHASE_BITS-1:0];

            if (first[reply]) begin
                base[reply] = '0;
            end else begin
                base[reply] = difference[reply];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            difference_done <= '0;
        end else begin
            for (int reply = 0; reply < 2; reply++) begin
                difference_done[reply] <= stage_valid[ACCUMULATE] && active[reply] && last[reply];
            end
        end
    end

    // Difference clock gate
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            difference_clock_enable <= 1'b1;
        end else begin
            difference_clock_enable <= stage_valid[ACCUMULATE-1];
        end
    end

    orr_clock_gate u_difference_clock_gate (
        .clk         (clk),
        .enable      (difference_clock_enable),
        .test_enable (test_enable),
        .gated_clk   (difference_clk)
    );

    always_ff @(posedge difference_clk or negedge rst_n) begin
        if (!rst_n) begin
            difference <= '{default: '0};
        end else begin
            for (int reply = 0; reply < 2; reply++) begin
                if (stage_valid[ACCUMULATE] && active[reply]) begin
                    if (chip[reply]) begin
                        difference[reply] <= base[reply] - 24'(pair[reply]);
                    end else begin
                        difference[reply] <= base[reply] + 24'(pair[reply]);
                    end
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Bits and confidences
    // -------------------------------------------------------------------------

    // CONF_SHIFT is read at demod_start (specification, section 4.8) and held
    // for the whole window, whatever the core loads while it is demodulated.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_conf_shift <= '0;
        end else if (demod_start) begin
            window_conf_shift <= conf_shift;
        end
    end

    always_comb begin
        for (int reply = 0; reply < 2; reply++) begin
            shifted[reply] = magnitude[reply] >> window_conf_shift;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude        <= '{default: '0};
            magnitude_bit    <= '0;
            magnitude_valid  <= '0;
            confidence       <= '{default: '0};
            confidence_bit   <= '0;
            confidence_valid <= '0;
        end else begin
            for (int reply = 0; reply < 2; reply++) begin
                if (difference[reply][23]) begin
                    magnitude[reply] <= 23'(-difference[reply]);
                end else begin
                    magnitude[reply] <= difference[reply][22:0];
                end

                magnitude_bit[reply]   <= !difference[reply][23] && difference[reply] != '0;
                magnitude_valid[reply] <= difference_done[reply];

                if (shifted[reply][22:6] != '0) begin
                    confidence[reply] <= 6'd63;
                end else begin
                    confidence[reply] <= shifted[reply][5:0];
                end

                confidence_bit[reply]   <= magnitude_bit[reply];
                confidence_valid[reply] <= magnitude_valid[reply];
            end
        end
    end

    // -------------------------------------------------------------------------
    // Words
    // -------------------------------------------------------------------------

    // Decision words close after bits 47, 95 and 111, one cycle after the
    // confidence word that closes with them. The last holds bits 96 to 111.
    always_comb begin
        for (int reply = 0; reply < 2; reply++) begin
            if (bit_count[reply] == 7'd48) begin
                decision_word[reply] = DECISION_FIRST;
                decision_data[reply] = decision_pack[reply];
            end else if (bit_count[reply] == 7'd96) begin
                decision_word[reply] = DECISION_SECOND;
                decision_data[reply] = decision_pack[reply];
            end else begin
                decision_word[reply] = DECISION_LAST;
                decision_data[reply] = {32'd0, decision_pack[reply][47:32]};
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bit_count    <= '{default: '0};
            decision_due <= '0;
        end else begin
            for (int reply = 0; reply < 2; reply++) begin
                if (demod_start) begin
                    bit_count[reply] <= '0;
                end else if (confidence_valid[reply]) begin
                    bit_count[reply] <= bit_count[reply] + 7'd1;
                end

                decision_due[reply] <= confidence_valid[reply] && (bit_count[reply] == 7'd47 || bit_count[reply] == 7'd95 || bit_count[reply] == 7'd111);
            end
        end
    end

    // Word clock gate
    // The macros' write data also loads one cycle after a confidence, on a
    // decision word, so the enable stays on for that cycle too.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_clock_enable <= 1'b1;
        end else begin
            word_clock_enable <= |magnitude_valid || |confidence_valid;
        end
    end

    orr_clock_gate u_word_clock_gate (
        .clk         (clk),
        .enable      (word_clock_enable),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            confidence_pack <= '{default: '0};
            decision_pack   <= '{default: '0};
        end else begin
            for (int reply = 0; reply < 2; reply++) begin
                if (confidence_valid[reply]) begin
                    confidence_pack[reply] <= {confidence[reply], confidence_pack[reply][47:6]};
                    decision_pack[reply]   <= {confidence_bit[reply], decision_pack[reply][47:1]};
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Confidence macros
    // -------------------------------------------------------------------------

    // Windows alternate between word bases 0 and 32 by their index, so the
    // words of one window stay intact while the next one is written.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_enable  <= '0;
            memory_write   <= '0;
            memory_address <= '{default: '0};
        end else begin
            for (int reply = 0; reply < 2; reply++) begin
                if (confidence_read && confidence_read_select == 1'(reply)) begin
                    memory_enable[reply]  <= 1'b1;
                    memory_write[reply]   <= 1'b0;
                    memory_address[reply] <= {2'd0, demod_index[0], confidence_read_word};
                end else if (confidence_valid[reply] && bit_count[reply][2:0] == 3'd7) begin
                    memory_enable[reply]  <= 1'b1;
                    memory_write[reply]   <= 1'b1;
                    memory_address[reply] <= {2'd0, demod_index[0], 1'b0, bit_count[reply][6:3]};
                end else if (decision_due[reply]) begin
                    memory_enable[reply]  <= 1'b1;
                    memory_write[reply]   <= 1'b1;
                    memory_address[reply] <= {2'd0, demod_index[0], decision_word[reply]};
                end else begin
                    memory_enable[reply]  <= 1'b0;
                end
            end
        end
    end

    // Write data, on the word clock. A read of the macro takes the port
    // first and leaves the data as it was.
    always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_data <= '{default: '0};
        end else begin
            for (int reply = 0; reply < 2; reply++) begin
                if (!(confidence_read && confidence_read_select == 1'(reply))) begin
                    if (confidence_valid[reply] && bit_count[reply][2:0] == 3'd7) begin
                        memory_data[reply] <= {confidence[reply], confidence_pack[reply][47:6]};
                    end else if (decision_due[reply]) begin
                        memory_data[reply] <= decision_data[reply];
                    end
                end
            end
        end
    end

    orr_sram_256x48 u_confidence_a (
        .clk          (clk),
        .enable       (memory_enable[0]),
        .write_enable (memory_write[0]),
        .address      (memory_address[0]),
        .write_data   (memory_data[0]),
        .read_data    (memory_read[0])
    );

    orr_sram_256x48 u_confidence_b (
        .clk          (clk),
        .enable       (memory_enable[1]),
        .write_enable (memory_write[1]),
        .address      (memory_address[1]),
        .write_data   (memory_data[1]),
        .read_data    (memory_read[1])
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_returned <= '0;
            read_reply    <= 1'b0;
        end else begin
            for (int reply = 0; reply < 2; reply++) begin
                read_returned[reply] <= memory_enable[reply] && !memory_write[reply];
            end

            if (confidence_read) begin
                read_reply <= confidence_read_select;
            end
        end
    end

    // Pin clock gate
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_clock_enable <= 1'b1;
        end else begin
            pin_clock_enable <= |(memory_enable & ~memory_write);
        end
    end

    orr_clock_gate u_pin_clock_gate (
        .clk         (clk),
        .enable      (pin_clock_enable),
        .test_enable (test_enable),
        .gated_clk   (pin_clk)
    );

    // Pin registers hold a word until the next read of their macro
    always_ff @(posedge pin_clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_pins <= '{default: '0};
        end else begin
            for (int reply = 0; reply < 2; reply++) begin
                if (read_returned[reply]) begin
                    memory_pins[reply] <= memory_read[reply];
                end
            end
        end
    end

    assign confidence_read_data = memory_pins[read_reply];

endmodule
