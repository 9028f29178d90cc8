// Copy of rtl/orr_capture.sv at release 1.0 (commit 3fc2db0), written by make rtl-release-copies
// -----------------------------------------------------------------------------
// orr_capture.sv
// Sample input, preamble detector and window rules
// -----------------------------------------------------------------------------

module orr_capture (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        sample_valid,
    input  logic [9:0]  sample_i,
    input  logic [9:0]  sample_q,

    input  logic        enable,
    input  logic [15:0] threshold,

    input  logic [2:0]  buffer_eligible,
    output logic        store_write,
    output logic [9:0]  store_address,
    output logic [19:0] store_sample,
    output logic        open_window,
    output logic [1:0]  open_buffer,
    output logic [16:0] open_start_count,
    output logic [7:0]  open_index,
    output logic        reply_b,
    output logic [6:0]  reply_b_offset,

    output logic        event_window_opened,
    output logic        event_too_soon,
    output logic        event_no_buffer
);

    // Chip sums cs(n-3) back to cs(n-39) of the newest sample n
    localparam int          CHIPS          = 37;
    localparam logic [16:0] HISTORY_LAST   = 17'd39;
    localparam logic [16:0] PREAMBLE_SPAN  = 17'd40;
    localparam logic [2:0]  HOLD_OFF       = 3'd7;
    localparam logic [7:0]  DISTANCE_NONE  = 8'd255;
    localparam logic [7:0]  REPLY_B_LAST   = 8'd64;
    localparam logic [7:0]  SPACING        = 8'd224;

    // Input registers
    logic        input_valid;
    logic [9:0]  input_i;
    logic [9:0]  input_q;
    logic [16:0] sample_count;
    logic        history_full;

    // Magnitude and chip sums
    logic [9:0]  absolute_i;
    logic [9:0]  absolute_q;
    logic [10:0] magnitude;
    logic        magnitude_valid;
    logic [10:0] recent [3];
    logic [12:0] chip_new;
    logic [12:0] chips [CHIPS];
    logic        chip_valid;

    // Correlator
    logic [14:0] pulse_sum;
    logic [14:0] quiet_sum;
    logic        sum_valid;
    logic        pulses_even;
    logic        gaps_quiet;

    // Window rules
    logic        detected;
    logic        reply_b_taken;
    logic        spacing_short;
    logic        any_eligible;
    logic        opening;
    logic [2:0]  hold_off;
    logic [7:0]  distance;
    logic        latest_has_reply_b;
    logic [7:0]  window_index;

    // -------------------------------------------------------------------------
    // Input registers at the pins
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_i     <= '0;
            input_q     <= '0;
        end else begin
            input_valid <= sample_valid;
            input_i     <= sample_i;
            input_q     <= sample_q;
        end
    end

    // Every accepted sample goes to the window store at its count
    assign store_write   = input_valid;
    assign store_address = sample_count[9:0];
    assign store_sample  = {input_q, input_i};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_count <= '0;
            history_full <= 1'b0;
        end else if (input_valid) begin
            sample_count <= sample_count + 17'd1;

            if (sample_count == HISTORY_LAST) begin
                history_full <= 1'b1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Magnitude
    // -------------------------------------------------------------------------

    assign absolute_i = input_i[9] ? 10'd0 - input_i : input_i;
    assign absolute_q = input_q[9] ? 10'd0 - input_q : input_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude       <= '0;
            magnitude_valid <= 1'b0;
        end else begin
            magnitude       <= {1'b0, absolute_i} + {1'b0, absolute_q};
            magnitude_valid <= input_valid;
        end
    end

    // -------------------------------------------------------------------------
    // Chip sums
    // -------------------------------------------------------------------------

    assign chip_new = {2'd0, magnitude}
                    + {2'd0, recent[0]}
                    + {2'd0, recent[1]}
                    + {2'd0, recent[2]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            recent     <= '{default: '0};
            chips      <= '{default: '0};
            chip_valid <= 1'b0;
        end else begin
            chip_valid <= magnitude_valid;

            if (magnitude_valid) begin
                recent[0] <= magnitude;
                recent[1] <= recent[0];
                recent[2] <= recent[1];
                chips[0]  <= chip_new;

                for (int k = 1; k < CHIPS; k++) begin
                    chips[k] <= chips[k - 1];
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Pulse and quiet sums for start s = n - 39
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pulse_sum <= '0;
            quiet_sum <= '0;
            sum_valid <= 1'b0;
        end else begin
            pulse_sum <= {2'd0, chips[36]} + {2'd0, chips[28]} + {2'd0, chips[8]}  + {2'd0, chips[0]};
            quiet_sum <= {2'd0, chips[32]} + {2'd0, chips[24]} + {2'd0, chips[16]} + {2'd0, chips[4]};
            sum_valid <= chip_valid;
        end
    end

    // -------------------------------------------------------------------------
    // Detector and window rules
    // -------------------------------------------------------------------------

    // Every pulse chip must carry an eighth of the sum, or a strong preamble
    // also fires 28 samples early on its own first two pulses.
    assign pulses_even = {chips[36], 3'd0} >= {1'b0, pulse_sum}
                      && {chips[28], 3'd0} >= {1'b0, pulse_sum}
                      && {chips[8], 3'd0}  >= {1'b0, pulse_sum}
                      && {chips[0], 3'd0}  >= {1'b0, pulse_sum};

    // Every quiet chip must stay under half the mean pulse chip, so that reply
    // data never fires.
    assign gaps_quiet = {chips[32], 3'd0} < {1'b0, pulse_sum}
                     && {chips[24], 3'd0} < {1'b0, pulse_sum}
                     && {chips[20], 3'd0} < {1'b0, pulse_sum}
                     && {chips[16], 3'd0} < {1'b0, pulse_sum}
                     && {chips[12], 3'd0} < {1'b0, pulse_sum}
                     && {chips[4], 3'd0}  < {1'b0, pulse_sum};

    assign detected = sum_valid
                   && history_full
                   && enable
                   && {1'b0, pulse_sum} >= threshold
                   && {2'd0, pulse_sum} > {quiet_sum, 2'd0}
                   && pulses_even
                   && gaps_quiet
                   && hold_off == 3'd0;

    // The hold-off keeps every fired start at least 8 from the last window,
    // so the lower bound of reply B's offset needs no check.
    assign reply_b_taken = detected && !latest_has_reply_b && distance <= REPLY_B_LAST;
    assign spacing_short = distance < SPACING;
    assign any_eligible  = |buffer_eligible;
    assign opening       = detected && !reply_b_taken && !spacing_short && any_eligible;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_window     <= 1'b0;
            reply_b         <= 1'b0;
            event_too_soon  <= 1'b0;
            event_no_buffer <= 1'b0;
        end else begin
            open_window     <= opening;
            reply_b         <= reply_b_taken;
            event_too_soon  <= detected && !reply_b_taken && spacing_short;
            event_no_buffer <= detected && !reply_b_taken && !spacing_short && !any_eligible;
        end
    end

    assign event_window_opened = open_window;

    // Descriptor fields, read by the window store with the pulses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_buffer      <= '0;
            open_start_count <= '0;
            open_index       <= '0;
            reply_b_offset   <= '0;
        end else begin
            open_buffer      <= buffer_eligible[0] ? 2'd0 : buffer_eligible[1] ? 2'd1 : 2'd2;
            open_start_count <= sample_count - PREAMBLE_SPAN;
            open_index       <= window_index;
            reply_b_offset   <= distance[6:0];
        end
    end

    // Hold-off and distance from the latest window start
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_off <= '0;
            distance <= DISTANCE_NONE;
        end else if (sum_valid) begin
            if (detected) begin
                hold_off <= HOLD_OFF;
            end else if (hold_off != 3'd0) begin
                hold_off <= hold_off - 3'd1;
            end

            if (opening) begin
                distance <= 8'd1;
            end else if (distance != DISTANCE_NONE) begin
                distance <= distance + 8'd1;
            end
        end
    end

    // Latest window
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            latest_has_reply_b <= 1'b0;
            window_index       <= '0;
        end else if (opening) begin
            latest_has_reply_b <= 1'b0;
            window_index       <= window_index + 8'd1;
        end else if (reply_b_taken) begin
            latest_has_reply_b <= 1'b1;
        end
    end

endmodule
