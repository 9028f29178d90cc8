// -----------------------------------------------------------------------------
// orr_corrector.sv
// Mode S parity check and low-confidence bit flips
// -----------------------------------------------------------------------------

module orr_corrector (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,

    input  logic         correct_start,
    input  logic [7:0]   demod_index,
    input  logic [16:0]  demod_start_count,
    input  logic         demod_reply_b,
    input  logic [6:0]   demod_reply_b_offset,
    input  logic [9:0]   demod_ref_a_i,
    input  logic [9:0]   demod_ref_a_q,
    input  logic [9:0]   demod_ref_b_i,
    input  logic [9:0]   demod_ref_b_q,

    output logic         confidence_read,
    output logic         confidence_read_select,
    output logic [4:0]   confidence_read_word,
    input  logic [47:0]  confidence_read_data,

    output logic         correct_done,
    output logic         entry_write,
    output logic [159:0] entry_data,
    output logic         event_clean,
    output logic         event_corrected,
    output logic         event_failed
);

    // -------------------------------------------------------------------------
    // Slot schedule, in cycles after the slot starts
    // -------------------------------------------------------------------------

    // Reads are answered three cycles later. The decision words come first,
    // then confidence words 13 down to 0, each three cycles before its bits.
    localparam logic [8:0]  DECISION_READS  = 9'd3;
    localparam logic [8:0]  LOAD_FIRST      = 9'd3;
    localparam logic [8:0]  LOAD_SECOND     = 9'd4;
    localparam logic [8:0]  LOAD_LAST       = 9'd5;
    localparam logic [8:0]  WORD_READ_FIRST = 9'd13;
    localparam logic [8:0]  WORD_READ_LAST  = 9'd117;

    // Bits 111 down to 0, then patterns 1 to 31, then five flips
    localparam logic [8:0]  SWEEP_FIRST     = 9'd16;
    localparam logic [8:0]  SWEEP_LAST      = 9'd127;
    localparam logic [8:0]  PATTERN_BASE    = 9'd128;
    localparam logic [8:0]  PATTERN_FIRST   = 9'd129;
    localparam logic [8:0]  PATTERN_LAST    = 9'd159;
    localparam logic [8:0]  FLIP_FIRST      = 9'd160;
    localparam logic [8:0]  FLIP_LAST       = 9'd164;

    // The entry register loads one edge before the list takes it
    localparam logic [8:0]  ENTRY_CYCLE     = 9'd298;
    localparam logic [8:0]  SLOT_LAST       = 9'd299;

    // Every window takes two slots, also without reply B. The release is
    // taken at the edge that ends the second slot, and the window store keeps
    // and counts the samples accepted from that edge on.
    localparam logic [8:0]  RELEASE_CYCLE   = 9'd298;

    localparam logic [23:0] GENERATOR       = 24'hFFF409;
    localparam logic [4:0]  DF_17           = 5'd17;
    localparam logic [4:0]  DF_18           = 5'd18;

    // -------------------------------------------------------------------------
    // Declarations
    // -------------------------------------------------------------------------

    // Control
    logic         running;
    logic         correcting;
    logic         reply;
    logic [8:0]   cycle;
    logic         corrector_clk;
    logic         decision_read;
    logic         word_read;
    logic         sweeping;
    logic         searching;
    logic         flipping;

    // Message and syndromes
    logic [111:0] message;
    logic [127:0] indexed_message;
    logic [23:0]  syndrome;
    logic [23:0]  bit_syndrome;
    logic [6:0]   sweep_bit;
    logic [5:0]   sweep_confidence;
    logic         clean;

    // Five lowest confidences, in order
    logic [4:0]   candidate_valid;
    logic [5:0]   candidate_confidence [5];
    logic [6:0]   candidate_bit        [5];
    logic [23:0]  candidate_syndrome   [5];
    logic [4:0]   goes_before;

    // Patterns
    logic [4:0]   pattern;
    logic [23:0]  pattern_syndrome;
    logic [4:0]   format_flips;
    logic [4:0]   format;
    logic         pattern_accepted;
    logic         found;
    logic [4:0]   best_pattern;

    // Entry
    logic [111:0] sent_message;
    logic [16:0]  reply_count;
    logic [9:0]   reference_i;
    logic [9:0]   reference_q;
    logic [9:0]   magnitude_i;
    logic [9:0]   magnitude_q;
    logic [10:0]  amplitude;

    // -------------------------------------------------------------------------
    // Slots
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running    <= 1'b0;
            correcting <= 1'b0;
            reply      <= 1'b0;
            cycle      <= '0;
        end else if (correct_start) begin
            running    <= 1'b1;
            correcting <= 1'b1;
            reply      <= 1'b0;
            cycle      <= '0;
        end else if (running) begin
            if (cycle == SLOT_LAST) begin
                running    <= !reply;
                correcting <= !reply && demod_reply_b;
                reply      <= 1'b1;
                cycle      <= '0;
            end else begin
                cycle <= cycle + 9'd1;
            end
        end
    end

    assign decision_read = cycle < DECISION_READS;
    assign word_read     = cycle >= WORD_READ_FIRST && cycle <= WORD_READ_LAST && cycle[2:0] == WORD_READ_FIRST[2:0];
    assign sweeping      = cycle >= SWEEP_FIRST && cycle <= SWEEP_LAST;
    assign searching     = cycle >= PATTERN_FIRST && cycle <= PATTERN_LAST;
    assign flipping      = cycle >= FLIP_FIRST && cycle <= FLIP_LAST;

    // Word 13 is read at cycle 13 and each lower word eight cycles later
    assign confidence_read        = correcting && (decision_read || word_read);
    assign confidence_read_select = reply;

    always_comb begin
        if (decision_read) begin
            confidence_read_word = 5'd14 + 5'(cycle);
        end else begin
            confidence_read_word = 5'd14 - 5'(cycle[6:3]);
        end
    end

    // -------------------------------------------------------------------------
    // Results to the list and the counters
    // -------------------------------------------------------------------------

    // A zero syndrome counts only for a long format (DF 16 and up), which
    // drops the all-zero message that silence after a preamble decodes to
    assign clean = syndrome == '0 && message[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_write     <= 1'b0;
            event_clean     <= 1'b0;
            event_corrected <= 1'b0;
            event_failed    <= 1'b0;
            correct_done    <= 1'b0;
        end else begin
            entry_write     <= correcting && cycle == ENTRY_CYCLE && (clean || found);
            event_clean     <= correcting && cycle == ENTRY_CYCLE && clean;
            event_corrected <= correcting && cycle == ENTRY_CYCLE && !clean && found;
            event_failed    <= correcting && cycle == ENTRY_CYCLE && !clean && !found;
            correct_done    <= reply && cycle == RELEASE_CYCLE;
        end
    end

    // -------------------------------------------------------------------------
    // Datapath, clocked only in a slot with a reply
    // -------------------------------------------------------------------------

    orr_clock_gate u_gate (
        .clk         (clk),
        .enable      (correcting),
        .test_enable (test_enable),
        .gated_clk   (corrector_clk)
    );

    // Sweep from bit 111 down, one bit a cycle. The syndrome of a single bit
    // is one for bit 111 and doubles to bit 88, and each lower bit steps the
    // generator once, so one register walks through all 112 of them.
    assign sweep_bit        = 7'(SWEEP_LAST - cycle);
    assign sweep_confidence = confidence_read_data[6 * sweep_bit[2:0] +: 6];

    // Padded to the reach of a 7-bit index
    assign indexed_message  = {16'd0, message};

    // A lower bit goes before an equal confidence already held
    always_comb begin
        for (int k = 0; k < 5; k++) begin
            goes_before[k] = !candidate_valid[k] || sweep_confidence <= candidate_confidence[k];
        end
    end

    // Patterns 1 to 31 over the five candidates
    assign pattern = 5'(cycle - PATTERN_BASE);

    always_comb begin
        pattern_syndrome = syndrome;
        format_flips     = '0;

        for (int q = 0; q < 5; q++) begin
            if (pattern[q]) begin
                pattern_syndrome = pattern_syndrome ^ candidate_syndrome[q];
            end

            for (int i = 0; i < 5; i++) begin
                if (pattern[q] && candidate_bit[q] == 7'(i)) begin
                    format_flips[i] = 1'b1;
                end
            end
        end
    end

    // Bit 0 is the most significant bit of the DF
    always_comb begin
        for (int i = 0; i < 5; i++) begin
            format[4 - i] = message[i] ^ format_flips[i];
        end
    end

    // Two patterns that both reached a zero syndrome would differ by a code
    // word of at most five bits, and the Mode S code has none below six. At
    // most one pattern is accepted, so no tie between sums arises.
    assign pattern_accepted = pattern_syndrome == '0 && (format == DF_17 || format == DF_18);

    always_ff @(posedge corrector_clk or negedge rst_n) begin
        if (!rst_n) begin
            message              <= '0;
            syndrome             <= '0;
            bit_syndrome         <= '0;
            candidate_valid      <= '0;
            candidate_confidence <= '{default: '0};
            candidate_bit        <= '{default: '0};
            candidate_syndrome   <= '{default: '0};
            found                <= 1'b0;
            best_pattern         <= '0;
        end else begin
            if (cycle == '0) begin
                syndrome        <= '0;
                bit_syndrome    <= 24'd1;
                candidate_valid <= '0;
                found           <= 1'b0;
                best_pattern    <= '0;
            end

            // Decision words
            if (cycle == LOAD_FIRST) begin
                message[47:0] <= confidence_read_data;
            end

            if (cycle == LOAD_SECOND) begin
                message[95:48] <= confidence_read_data;
            end

            if (cycle == LOAD_LAST) begin
                message[111:96] <= confidence_read_data[15:0];
            end

            // Sweep
            if (sweeping) begin
                if (indexed_message[sweep_bit]) begin
                    syndrome <= syndrome ^ bit_syndrome;
                end

                if (bit_syndrome[23]) begin
                    bit_syndrome <= (bit_syndrome << 1) ^ GENERATOR;
                end else begin
                    bit_syndrome <= bit_syndrome << 1;
                end

                for (int k = 4; k > 0; k--) begin
                    if (goes_before[k - 1]) begin
                        candidate_valid[k]      <= candidate_valid[k - 1];
                        candidate_confidence[k] <= candidate_confidence[k - 1];
                        candidate_bit[k]        <= candidate_bit[k - 1];
                        candidate_syndrome[k]   <= candidate_syndrome[k - 1];
                    end else if (goes_before[k]) begin
                        candidate_valid[k]      <= 1'b1;
                        candidate_confidence[k] <= sweep_confidence;
                        candidate_bit[k]        <= sweep_bit;
                        candidate_syndrome[k]   <= bit_syndrome;
                    end
                end

                if (goes_before[0]) begin
                    candidate_valid[0]      <= 1'b1;
                    candidate_confidence[0] <= sweep_confidence;
                    candidate_bit[0]        <= sweep_bit;
                    candidate_syndrome[0]   <= bit_syndrome;
                end
            end

            // Search
            if (searching && pattern_accepted) begin
                found        <= 1'b1;
                best_pattern <= pattern;
            end

            // Flips of the kept pattern. The pattern and the candidate bits
            // rotate once a cycle and are back in place after the fifth.
            if (flipping) begin
                if (best_pattern[0]) begin
                    message[candidate_bit[0]] <= !indexed_message[candidate_bit[0]];
                end

                best_pattern <= {best_pattern[0], best_pattern[4:1]};

                for (int k = 0; k < 5; k++) begin
                    candidate_bit[k] <= candidate_bit[(k + 1) % 5];
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Entry
    // -------------------------------------------------------------------------

    // Message bit 0 goes out first, at the top of the word
    always_comb begin
        for (int i = 0; i < 112; i++) begin
            sent_message[111 - i] = message[i];
        end
    end

    always_comb begin
        if (reply) begin
            reply_count = demod_start_count + 17'(demod_reply_b_offset);
            reference_i = demod_ref_b_i;
            reference_q = demod_ref_b_q;
        end else begin
            reply_count = demod_start_count;
            reference_i = demod_ref_a_i;
            reference_q = demod_ref_a_q;
        end
    end

    assign magnitude_i = reference_i[9] ? -reference_i : reference_i;
    assign magnitude_q = reference_q[9] ? -reference_q : reference_q;
    assign amplitude   = 11'(magnitude_i) + 11'(magnitude_q);

    always_ff @(posedge corrector_clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_data <= '0;
        end else if (cycle == ENTRY_CYCLE) begin
            entry_data <= {sent_message, demod_index, reply_count, reply, best_pattern, candidate_confidence[0], amplitude};
        end
    end

endmodule
