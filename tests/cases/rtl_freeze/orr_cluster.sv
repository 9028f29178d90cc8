// Copy of rtl/orr_cluster.sv at commit 22496f6, written by make rtl-freeze-copies
// -----------------------------------------------------------------------------
// orr_cluster.sv
// Clustering engine with one-cycle centroid loop
// -----------------------------------------------------------------------------

module orr_cluster (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    input  logic        cluster_start,
    input  logic [1:0]  cluster_buffer,
    input  logic [16:0] cluster_start_count,
    input  logic [7:0]  cluster_index,
    input  logic        cluster_reply_b,
    input  logic [6:0]  cluster_reply_b_offset,
    output logic        cluster_read,
    output logic [9:0]  cluster_read_address,
    input  logic [19:0] cluster_read_sample,

    input  logic        label_read,
    input  logic        label_read_select,
    input  logic [7:0]  label_read_address,
    output logic [15:0] label_read_data,

    output logic        demod_start,
    output logic [1:0]  demod_buffer,
    output logic [9:0]  demod_start_address,
    output logic [16:0] demod_start_count,
    output logic [7:0]  demod_index,
    output logic        demod_reply_b,
    output logic [6:0]  demod_reply_b_offset,
    output logic [9:0]  demod_ref_a_i,
    output logic [9:0]  demod_ref_a_q,
    output logic [9:0]  demod_ref_b_i,
    output logic [9:0]  demod_ref_b_q,

    output logic        signature_valid,
    output logic [7:0]  signature_index,
    output logic [55:0] signature_centroid_i,
    output logic [55:0] signature_centroid_q,
    output logic [15:0] signature_crc,
    output logic [15:0] resolve_cycles
);

    // -------------------------------------------------------------------------
    // Schedule, in edges after the window completes
    // -------------------------------------------------------------------------

    // cluster_start is taken two edges after completion, so the count of
    // elapsed edges rests at 2 between windows.
    localparam logic [11:0] ELAPSED_REST   = 12'd2;

    // A read is taken at the next edge, the macro and its pin register
    // follow, and the sample register holds it one edge later.
    localparam logic [11:0] PINS           = 12'd3;
    localparam logic [11:0] LATENCY        = 12'd4;
    localparam logic [11:0] READ_REPLY_A   = 12'd2;
    localparam logic [11:0] READ_REPLY_B   = 12'd3;
    localparam logic [11:0] READ_FIRST     = 12'd4;
    localparam logic [11:0] READ_LAST      = READ_FIRST + 12'd3071;
    localparam logic [11:0] LOAD_REPLY_A   = READ_REPLY_A + PINS;
    localparam logic [11:0] LOAD_REPLY_B   = READ_REPLY_B + PINS;
    localparam logic [11:0] LOAD_BOTH      = READ_FIRST + LATENCY - 12'd1;
    localparam logic [11:0] THIRD_PASS     = READ_FIRST + 12'd2048 + LATENCY - 12'd1;
    localparam logic [11:0] UPDATE_LAST    = READ_LAST + LATENCY;

    localparam logic [15:0] CRC_START      = 16'hFFFF;
    localparam logic [15:0] CRC_POLYNOMIAL = 16'h1021;

    // Control
    logic        running;
    logic        running_next;
    logic        clock_enable;
    logic        engine_clk;
    logic [11:0] elapsed;
    logic [9:0]  read_offset;
    logic        updating;
    logic        labelling;

    // Sample and centroids, 1/16 units
    logic [19:0]        sample;
    logic signed [9:0]  sample_i;
    logic signed [9:0]  sample_q;
    logic signed [13:0] centroid_i [4];
    logic signed [13:0] centroid_q [4];

    // Start values
    logic [6:0]         pulse_position;
    logic               pulse_overlap;
    logic signed [13:0] scaled_i;
    logic signed [13:0] scaled_q;
    logic signed [13:0] reply_b_start_i;
    logic signed [13:0] reply_b_start_q;
    logic signed [13:0] partner_i;
    logic signed [13:0] partner_q;
    logic signed [13:0] start_i [4];
    logic signed [13:0] start_q [4];
    logic [3:0]         load;

    // Centroid loop
    logic [10:0]        distance [4];
    logic signed [13:0] moved_i  [4];
    logic signed [13:0] moved_q  [4];
    logic               ahead_01;
    logic               ahead_02;
    logic               ahead_03;
    logic               ahead_12;
    logic               ahead_13;
    logic               ahead_23;
    logic [3:0]         winner_hot;

    // Labels
    logic [3:0]         winner_held;
    logic [10:0]        distance_held [4];
    logic               ahead_held_01;
    logic               ahead_held_02;
    logic               ahead_held_03;
    logic               ahead_held_12;
    logic               ahead_held_13;
    logic               ahead_held_23;
    logic               label_valid;
    logic [3:0]         runner_up;
    logic [1:0]         winner;
    logic [10:0]        least;
    logic [10:0]        second;
    logic [10:0]        gap;
    logic [1:0]         margin;
    logic [3:0]         label;
    logic [9:0]         label_count;
    logic [11:0]        label_word;
    logic               word_write;
    logic               last_word;
    logic [15:0]        crc;

    // Label macros
    logic               label_enable  [2];
    logic               label_write   [2];
    logic [7:0]         label_address [2];
    logic [15:0]        label_data;
    logic [15:0]        label_macro   [2];
    logic [15:0]        label_pins    [2];
    logic [2:0]         label_select;

    // -------------------------------------------------------------------------
    // Arithmetic
    // -------------------------------------------------------------------------

    // 15-bit two's complement clamped to 14 bits
    function automatic logic signed [13:0] saturate14(input logic signed [14:0] value);
        return (value[14] == value[13]) ? value[13:0] : {value[14], {13{!value[14]}}};
    endfunction

    // abs(x - r), both differences formed at once
    function automatic logic [9:0] separation(input logic signed [9:0] value, input logic signed [9:0] reference);
        logic signed [10:0] forward;
        logic [9:0]         backward;
        forward  = {value[9], value} - {reference[9], reference};
        backward = reference - value;
        return forward[10] ? backward : forward[9:0];
    endfunction

    // c + ((16 x - c) >>> 4)
    function automatic logic signed [13:0] approach(input logic signed [9:0] value, input logic signed [13:0] centre);
        logic signed [14:0] difference;
        difference = {value[9], value, 4'd0} - {centre[13], centre};
        return centre + 14'(difference >>> 4);
    endfunction

    // Four label bits, bit 3 first
    function automatic logic [15:0] crc_update(input logic [15:0] value, input logic [3:0] bits);
        logic [15:0] result;
        result = value;
        for (int b = 3; b >= 0; b--) begin
            result = {result[14:0], 1'b0} ^ ((result[15] ^ bits[b]) ? CRC_POLYNOMIAL : 16'd0);
        end
        return result;
    endfunction

    // -------------------------------------------------------------------------
    // Engine clock
    // -------------------------------------------------------------------------

    assign running_next = cluster_start || (running && !demod_start);

    // The gate stays open in reset, so that the engine's flops take the reset
    // also in a simulation whose reset starts low and never falls.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running      <= 1'b0;
            clock_enable <= 1'b1;
        end else begin
            running      <= running_next;
            clock_enable <= running_next;
        end
    end

    orr_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (test_enable),
        .gated_clk   (engine_clk)
    );

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            elapsed   <= ELAPSED_REST;
            updating  <= 1'b0;
            labelling <= 1'b0;
        end else begin
            // Also rests after the edge that leaves reset with the gate open
            elapsed <= (running && !demod_start) ? elapsed + 12'd1 : ELAPSED_REST;

            if (elapsed == LOAD_BOTH) begin
                updating <= 1'b1;
            end else if (elapsed == UPDATE_LAST) begin
                updating <= 1'b0;
            end

            if (elapsed == THIRD_PASS) begin
                labelling <= 1'b1;
            end else if (elapsed == UPDATE_LAST) begin
                labelling <= 1'b0;
            end
        end
    end

    // Start samples of replies A and B, then three passes over the window
    assign read_offset = (elapsed == READ_REPLY_A) ? 10'd2
                       : (elapsed == READ_REPLY_B) ? {3'd0, cluster_reply_b_offset} + 10'd2
                       :                             elapsed[9:0] - READ_FIRST[9:0];

    assign cluster_read         = running && elapsed <= READ_LAST;
    assign cluster_read_address = cluster_start_count[9:0] + read_offset;

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample <= '0;
        end else begin
            sample <= cluster_read_sample;
        end
    end

    assign sample_i = sample[9:0];
    assign sample_q = sample[19:10];

    // -------------------------------------------------------------------------
    // Start centroids
    // -------------------------------------------------------------------------

    // Reply B starts at least 8 samples after reply A, so its start sample
    // never meets reply A's first pulse.
    assign pulse_position = cluster_reply_b_offset + 7'd2;
    assign pulse_overlap  = (pulse_position >= 7'd8  && pulse_position <= 7'd11)
                         || (pulse_position >= 7'd28 && pulse_position <= 7'd31)
                         || (pulse_position >= 7'd36 && pulse_position <= 7'd39);

    // Start samples are taken at the pin registers, one edge ahead of the
    // sample register, so that each start centroid needs one adder.
    assign scaled_i = {cluster_read_sample[9:0], 4'd0};
    assign scaled_q = {cluster_read_sample[19:10], 4'd0};

    assign reply_b_start_i = !cluster_reply_b ? 14'sd0
                           : pulse_overlap    ? saturate14({scaled_i[13], scaled_i} - {centroid_i[1][13], centroid_i[1]})
                           :                    scaled_i;
    assign reply_b_start_q = !cluster_reply_b ? 14'sd0
                           : pulse_overlap    ? saturate14({scaled_q[13], scaled_q} - {centroid_q[1][13], centroid_q[1]})
                           :                    scaled_q;

    assign start_i[0] = 14'sd0;
    assign start_q[0] = 14'sd0;
    assign start_i[1] = scaled_i;
    assign start_q[1] = scaled_q;
    assign start_i[2] = reply_b_start_i;
    assign start_q[2] = reply_b_start_q;
    // Without reply B the both-cluster starts at twice reply A, clear of it
    assign partner_i = cluster_reply_b ? centroid_i[2] : centroid_i[1];
    assign partner_q = cluster_reply_b ? centroid_q[2] : centroid_q[1];

    assign start_i[3] = saturate14({centroid_i[1][13], centroid_i[1]} + {partner_i[13], partner_i});
    assign start_q[3] = saturate14({centroid_q[1][13], centroid_q[1]} + {partner_q[13], partner_q});

    assign load[0] = elapsed == LOAD_BOTH;
    assign load[1] = elapsed == LOAD_REPLY_A;
    assign load[2] = elapsed == LOAD_REPLY_B;
    assign load[3] = elapsed == LOAD_BOTH;

    // -------------------------------------------------------------------------
    // Centroid loop
    // -------------------------------------------------------------------------

    // Distances and the eight candidate updates side by side, so that the
    // winner only steers the last multiplexer in front of each centroid.
    for (genvar k = 0; k < 4; k++) begin : g_candidate
        assign distance[k] = {1'b0, separation(sample_i, centroid_i[k][13:4])} + {1'b0, separation(sample_q, centroid_q[k][13:4])};
        assign moved_i[k]  = approach(sample_i, centroid_i[k]);
        assign moved_q[k]  = approach(sample_q, centroid_q[k]);
    end

    // Four-way minimum, lowest index on a tie. ahead_jk: j wins over k.
    assign ahead_01 = distance[0] <= distance[1];
    assign ahead_02 = distance[0] <= distance[2];
    assign ahead_03 = distance[0] <= distance[3];
    assign ahead_12 = distance[1] <= distance[2];
    assign ahead_13 = distance[1] <= distance[3];
    assign ahead_23 = distance[2] <= distance[3];

    assign winner_hot[0] =  ahead_01 &&  ahead_02 &&  ahead_03;
    assign winner_hot[1] = !ahead_01 &&  ahead_12 &&  ahead_13;
    assign winner_hot[2] = !ahead_02 && !ahead_12 &&  ahead_23;
    assign winner_hot[3] = !ahead_03 && !ahead_13 && !ahead_23;

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            centroid_i <= '{default: '0};
            centroid_q <= '{default: '0};
        end else begin
            for (int k = 0; k < 4; k++) begin
                if (updating && winner_hot[k]) begin
                    centroid_i[k] <= moved_i[k];
                    centroid_q[k] <= moved_q[k];
                end else if (load[k]) begin
                    centroid_i[k] <= start_i[k];
                    centroid_q[k] <= start_q[k];
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Labels
    // -------------------------------------------------------------------------

    // Winner and comparisons go on with the distances, so that the margin
    // needs no comparator of its own.
    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            winner_held   <= '0;
            distance_held <= '{default: '0};
            ahead_held_01 <= 1'b0;
            ahead_held_02 <= 1'b0;
            ahead_held_03 <= 1'b0;
            ahead_held_12 <= 1'b0;
            ahead_held_13 <= 1'b0;
            ahead_held_23 <= 1'b0;
            label_valid   <= 1'b0;
        end else begin
            winner_held   <= winner_hot;
            distance_held <= distance;
            ahead_held_01 <= ahead_01;
            ahead_held_02 <= ahead_02;
            ahead_held_03 <= ahead_03;
            ahead_held_12 <= ahead_12;
            ahead_held_13 <= ahead_13;
            ahead_held_23 <= ahead_23;
            label_valid   <= labelling;
        end
    end

    // Second place goes to the one ahead of every other but the winner
    assign runner_up[0] = !winner_held[0] && (winner_held[1] ||  ahead_held_01) && (winner_held[2] ||  ahead_held_02) && (winner_held[3] ||  ahead_held_03);
    assign runner_up[1] = !winner_held[1] && (winner_held[0] || !ahead_held_01) && (winner_held[2] ||  ahead_held_12) && (winner_held[3] ||  ahead_held_13);
    assign runner_up[2] = !winner_held[2] && (winner_held[0] || !ahead_held_02) && (winner_held[1] || !ahead_held_12) && (winner_held[3] ||  ahead_held_23);
    assign runner_up[3] = !winner_held[3] && (winner_held[0] || !ahead_held_03) && (winner_held[1] || !ahead_held_13) && (winner_held[2] || !ahead_held_23);

    always_comb begin
        least  = '0;
        second = '0;

        for (int k = 0; k < 4; k++) begin
            least  |= distance_held[k] & {11{winner_held[k]}};
            second |= distance_held[k] & {11{runner_up[k]}};
        end
    end

    assign winner   = {winner_held[3] || winner_held[2], winner_held[3] || winner_held[1]};
    assign gap      = second - least;

    assign margin = (gap >= 11'd64) ? 2'd3
                  : (gap >= 11'd16) ? 2'd2
                  : (gap >= 11'd4)  ? 2'd1
                  :                   2'd0;
    assign label  = {margin, winner};

    // Four labels to a word, the first in bits 3:0
    assign word_write = label_valid && label_count[1:0] == 2'd3;

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            label_count <= '0;
            label_word  <= '0;
            last_word   <= 1'b0;
            crc         <= CRC_START;
        end else begin
            last_word <= word_write && label_count[9:2] == 8'd255;

            if (label_valid) begin
                label_count <= label_count + 10'd1;
                label_word  <= {label, label_word[11:4]};
                crc         <= crc_update(crc, label);
            end else if (last_word) begin
                crc         <= CRC_START;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Label macros, shared with the demodulator's reads
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            label_enable  <= '{default: 1'b0};
            label_write   <= '{default: 1'b0};
            label_address <= '{default: '0};
            label_data    <= '0;
        end else begin
            label_data <= {label, label_word};

            for (int m = 0; m < 2; m++) begin
                label_enable[m]  <= (word_write && cluster_index[0] == 1'(m)) || (label_read && label_read_select == 1'(m));
                label_write[m]   <= word_write && cluster_index[0] == 1'(m);
                label_address[m] <= word_write ? label_count[9:2] : label_read_address;
            end
        end
    end

    orr_sram_256x16 u_label0 (
        .clk          (clk),
        .enable       (label_enable[0]),
        .write_enable (label_write[0]),
        .address      (label_address[0]),
        .write_data   (label_data),
        .read_data    (label_macro[0])
    );

    orr_sram_256x16 u_label1 (
        .clk          (clk),
        .enable       (label_enable[1]),
        .write_enable (label_write[1]),
        .address      (label_address[1]),
        .write_data   (label_data),
        .read_data    (label_macro[1])
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            label_pins   <= '{default: '0};
            label_select <= '0;
        end else begin
            label_pins   <= label_macro;
            label_select <= {label_select[1:0], label_read_select};
        end
    end

    assign label_read_data = label_select[2] ? label_pins[1] : label_pins[0];

    // -------------------------------------------------------------------------
    // Hand-over to the demodulator and signature
    // -------------------------------------------------------------------------

    // Set at the edge that writes the last label word
    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            demod_start          <= 1'b0;
            demod_buffer         <= '0;
            demod_start_count    <= '0;
            demod_index          <= '0;
            demod_reply_b        <= 1'b0;
            demod_reply_b_offset <= '0;
            signature_centroid_i <= '0;
            signature_centroid_q <= '0;
            signature_crc        <= '0;
            resolve_cycles       <= '0;
        end else begin
            demod_start <= last_word;

            if (last_word) begin
                demod_buffer         <= cluster_buffer;
                demod_start_count    <= cluster_start_count;
                demod_index          <= cluster_index;
                demod_reply_b        <= cluster_reply_b;
                demod_reply_b_offset <= cluster_reply_b_offset;
                signature_centroid_i <= {centroid_i[3], centroid_i[2], centroid_i[1], centroid_i[0]};
                signature_centroid_q <= {centroid_q[3], centroid_q[2], centroid_q[1], centroid_q[0]};
                signature_crc        <= crc;
                resolve_cycles       <= {4'd0, elapsed + 12'd1};
            end
        end
    end

    // Same flops, held from the same edge
    assign demod_start_address = demod_start_count[9:0];
    assign demod_ref_a_i       = signature_centroid_i[27:18];
    assign demod_ref_a_q       = signature_centroid_q[27:18];
    assign demod_ref_b_i       = signature_centroid_i[41:32];
    assign demod_ref_b_q       = signature_centroid_q[41:32];
    assign signature_valid     = demod_start;
    assign signature_index     = demod_index;

endmodule
