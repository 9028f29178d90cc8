// -----------------------------------------------------------------------------
// orr.sv
// Overlapping-reply resolver, top level
// -----------------------------------------------------------------------------

module orr #(
    parameter int LANES = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,

    input  logic         sample_valid,
    input  logic [9:0]   sample_i,
    input  logic [9:0]   sample_q,

    input  logic         ring_in_valid,
    input  logic [7:0]   ring_in_data,
    output logic         ring_out_valid,
    output logic [7:0]   ring_out_data,

    output logic         downlink_valid,
    output logic [159:0] downlink_data,
    input  logic         downlink_ready,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [8:0]   scan_in,
    output logic [8:0]   scan_out
);

    // Resets
    logic core_reset_n;
    logic ring_reset_n;

    orr_reset_sync u_reset_sync_core (
        .clk         (clk),
        .reset_n_in  (rst_n),
        .test_mode   (test_mode),
        .reset_n_out (core_reset_n)
    );

    orr_reset_sync u_reset_sync_ring (
        .clk         (ring_clk),
        .reset_n_in  (ring_rst_n),
        .test_mode   (test_mode),
        .reset_n_out (ring_reset_n)
    );

    // Configuration
    logic        enable;
    logic [15:0] threshold;
    logic [4:0]  conf_shift;

    // Events
    logic event_window_opened;
    logic event_too_soon;
    logic event_no_buffer;
    logic event_clean;
    logic event_corrected;
    logic event_failed;
    logic event_overflow;
    logic event_sent;

    // Capture to window store
    logic        store_write;
    logic [9:0]  store_address;
    logic [19:0] store_sample;
    logic        open_window;
    logic [1:0]  open_buffer;
    logic [16:0] open_start_count;
    logic [7:0]  open_index;
    logic        reply_b;
    logic [6:0]  reply_b_offset;
    logic        window_event_next;
    logic [2:0]  buffer_eligible;

    // Window store to clustering engine
    logic        cluster_start;
    logic [1:0]  cluster_buffer;
    logic [16:0] cluster_start_count;
    logic [7:0]  cluster_index;
    logic        cluster_reply_b;
    logic [6:0]  cluster_reply_b_offset;
    logic        cluster_read;
    logic [9:0]  cluster_read_address;
    logic [19:0] cluster_read_sample;

    // Clustering engine to demodulator
    logic        demod_start;
    logic [1:0]  demod_buffer;
    logic [9:0]  demod_start_address;
    logic [16:0] demod_start_count;
    logic [7:0]  demod_index;
    logic        demod_reply_b;
    logic [6:0]  demod_reply_b_offset;
    logic [9:0]  demod_ref_a_i;
    logic [9:0]  demod_ref_a_q;
    logic [9:0]  demod_ref_b_i;
    logic [9:0]  demod_ref_b_q;

    // Demodulator reads
    logic        demod_read;
    logic [1:0]  demod_read_buffer;
    logic [8:0]  demod_read_row_even;
    logic [8:0]  demod_read_row_odd;
    logic [19:0] demod_read_even;
    logic [19:0] demod_read_odd;
    logic        buffer_release;
    logic [1:0]  release_buffer;
    logic        label_read;
    logic        label_read_select;
    logic [7:0]  label_read_address;
    logic [15:0] label_read_data;

    // Signature
    logic        signature_valid;
    logic [7:0]  signature_index;
    logic [55:0] signature_centroid_i;
    logic [55:0] signature_centroid_q;
    logic [15:0] signature_crc;
    logic [15:0] resolve_cycles;

    // Demodulator to corrector
    logic        correct_start;
    logic        correct_done;
    logic        confidence_read;
    logic        confidence_read_select;
    logic [4:0]  confidence_read_word;
    logic [47:0] confidence_read_data;

    // Corrector to downlink
    logic         entry_write;
    logic [159:0] entry_data;
    logic         entry_valid;
    logic         entry_valid_next;
    logic         entry_take;
    logic [159:0] entry_out;
    logic [1:0]   queue_held;

    // Capture
    orr_capture u_capture (
        .clk                 (clk),
        .rst_n               (core_reset_n),
        .test_enable         (scan_en),
        .sample_valid        (sample_valid),
        .sample_i            (sample_i),
        .sample_q            (sample_q),
        .enable              (enable),
        .threshold           (threshold),
        .buffer_eligible     (buffer_eligible),
        .store_write         (store_write),
        .store_address       (store_address),
        .store_sample        (store_sample),
        .open_window         (open_window),
        .open_buffer         (open_buffer),
        .open_start_count    (open_start_count),
        .open_index          (open_index),
        .reply_b             (reply_b),
        .reply_b_offset      (reply_b_offset),
        .window_event_next   (window_event_next),
        .event_window_opened (event_window_opened),
        .event_too_soon      (event_too_soon),
        .event_no_buffer     (event_no_buffer)
    );

    // Window buffers
    orr_window_store u_window_store (
        .clk                    (clk),
        .rst_n                  (core_reset_n),
        .test_enable            (scan_en),
        .store_write            (store_write),
        .store_address          (store_address),
        .store_sample           (store_sample),
        .open_window            (open_window),
        .open_buffer            (open_buffer),
        .open_start_count       (open_start_count),
        .open_index             (open_index),
        .reply_b                (reply_b),
        .reply_b_offset         (reply_b_offset),
        .window_event_next      (window_event_next),
        .buffer_eligible        (buffer_eligible),
        .cluster_start          (cluster_start),
        .cluster_buffer         (cluster_buffer),
        .cluster_start_count    (cluster_start_count),
        .cluster_index          (cluster_index),
        .cluster_reply_b        (cluster_reply_b),
        .cluster_reply_b_offset (cluster_reply_b_offset),
        .cluster_read           (cluster_read),
        .cluster_read_address   (cluster_read_address),
        .cluster_read_sample    (cluster_read_sample),
        .demod_start            (demod_start),
        .demod_read             (demod_read),
        .demod_read_buffer      (demod_read_buffer),
        .demod_read_row_even    (demod_read_row_even),
        .demod_read_row_odd     (demod_read_row_odd),
        .demod_read_even        (demod_read_even),
        .demod_read_odd         (demod_read_odd),
        .buffer_release         (buffer_release),
        .release_buffer         (release_buffer)
    );

    // Clustering engine
    orr_cluster u_cluster (
        .clk                    (clk),
        .rst_n                  (core_reset_n),
        .test_enable            (scan_en),
        .cluster_start          (cluster_start),
        .cluster_buffer         (cluster_buffer),
        .cluster_start_count    (cluster_start_count),
        .cluster_index          (cluster_index),
        .cluster_reply_b        (cluster_reply_b),
        .cluster_reply_b_offset (cluster_reply_b_offset),
        .cluster_read           (cluster_read),
        .cluster_read_address   (cluster_read_address),
        .cluster_read_sample    (cluster_read_sample),
        .label_read             (label_read),
        .label_read_select      (label_read_select),
        .label_read_address     (label_read_address),
        .label_read_data        (label_read_data),
        .demod_start            (demod_start),
        .demod_buffer           (demod_buffer),
        .demod_start_address    (demod_start_address),
        .demod_start_count      (demod_start_count),
        .demod_index            (demod_index),
        .demod_reply_b          (demod_reply_b),
        .demod_reply_b_offset   (demod_reply_b_offset),
        .demod_ref_a_i          (demod_ref_a_i),
        .demod_ref_a_q          (demod_ref_a_q),
        .demod_ref_b_i          (demod_ref_b_i),
        .demod_ref_b_q          (demod_ref_b_q),
        .signature_valid        (signature_valid),
        .signature_index        (signature_index),
        .signature_centroid_i   (signature_centroid_i),
        .signature_centroid_q   (signature_centroid_q),
        .signature_crc          (signature_crc),
        .resolve_cycles         (resolve_cycles)
    );

    // Demodulator
    orr_demod #(
        .LANES (LANES)
    ) u_demod (
        .clk                    (clk),
        .rst_n                  (core_reset_n),
        .test_enable            (scan_en),
        .conf_shift             (conf_shift),
        .demod_start            (demod_start),
        .demod_buffer           (demod_buffer),
        .demod_start_address    (demod_start_address),
        .demod_index            (demod_index),
        .demod_reply_b          (demod_reply_b),
        .demod_reply_b_offset   (demod_reply_b_offset),
        .demod_ref_a_i          (demod_ref_a_i),
        .demod_ref_a_q          (demod_ref_a_q),
        .demod_ref_b_i          (demod_ref_b_i),
        .demod_ref_b_q          (demod_ref_b_q),
        .demod_read             (demod_read),
        .demod_read_buffer      (demod_read_buffer),
        .demod_read_row_even    (demod_read_row_even),
        .demod_read_row_odd     (demod_read_row_odd),
        .demod_read_even        (demod_read_even),
        .demod_read_odd         (demod_read_odd),
        .buffer_release         (buffer_release),
        .release_buffer         (release_buffer),
        .label_read             (label_read),
        .label_read_select      (label_read_select),
        .label_read_address     (label_read_address),
        .label_read_data        (label_read_data),
        .correct_start          (correct_start),
        .correct_done           (correct_done),
        .confidence_read        (confidence_read),
        .confidence_read_select (confidence_read_select),
        .confidence_read_word   (confidence_read_word),
        .confidence_read_data   (confidence_read_data)
    );

    // Corrector
    orr_corrector u_corrector (
        .clk                    (clk),
        .rst_n                  (core_reset_n),
        .test_enable            (scan_en),
        .correct_start          (correct_start),
        .demod_index            (demod_index),
        .demod_start_count      (demod_start_count),
        .demod_reply_b          (demod_reply_b),
        .demod_reply_b_offset   (demod_reply_b_offset),
        .demod_ref_a_i          (demod_ref_a_i),
        .demod_ref_a_q          (demod_ref_a_q),
        .demod_ref_b_i          (demod_ref_b_i),
        .demod_ref_b_q          (demod_ref_b_q),
        .confidence_read        (confidence_read),
        .confidence_read_select (confidence_read_select),
        .confidence_read_word   (confidence_read_word),
        .confidence_read_data   (confidence_read_data),
        .correct_done           (correct_done),
        .entry_write            (entry_write),
        .entry_data             (entry_data),
        .event_clean            (event_clean),
        .event_corrected        (event_corrected),
        .event_failed           (event_failed)
    );

    // Candidate list
    orr_candidate_list u_candidate_list (
        .clk              (clk),
        .rst_n            (core_reset_n),
        .test_enable      (scan_en),
        .entry_write      (entry_write),
        .entry_data       (entry_data),
        .entry_valid      (entry_valid),
        .entry_valid_next (entry_valid_next),
        .entry_take       (entry_take),
        .entry_out        (entry_out),
        .queue_held       (queue_held),
        .event_overflow   (event_overflow)
    );

    // Downlink queue
    orr_downlink u_downlink (
        .clk              (clk),
        .rst_n            (core_reset_n),
        .test_enable      (scan_en),
        .entry_valid      (entry_valid),
        .entry_valid_next (entry_valid_next),
        .entry_take       (entry_take),
        .entry_out        (entry_out),
        .queue_held       (queue_held),
        .downlink_valid   (downlink_valid),
        .downlink_data    (downlink_data),
        .downlink_ready   (downlink_ready),
        .event_sent       (event_sent)
    );

    // Register ring
    orr_ring_node u_ring_node (
        .clk                  (clk),
        .rst_n                (core_reset_n),
        .ring_clk             (ring_clk),
        .ring_rst_n           (ring_reset_n),
        .test_enable          (scan_en),
        .ring_in_valid        (ring_in_valid),
        .ring_in_data         (ring_in_data),
        .ring_out_valid       (ring_out_valid),
        .ring_out_data        (ring_out_data),
        .enable               (enable),
        .threshold            (threshold),
        .conf_shift           (conf_shift),
        .event_window_opened  (event_window_opened),
        .event_too_soon       (event_too_soon),
        .event_no_buffer      (event_no_buffer),
        .event_clean          (event_clean),
        .event_corrected      (event_corrected),
        .event_failed         (event_failed),
        .event_overflow       (event_overflow),
        .event_sent           (event_sent),
        .signature_valid      (signature_valid),
        .signature_index      (signature_index),
        .signature_centroid_i (signature_centroid_i),
        .signature_centroid_q (signature_centroid_q),
        .signature_crc        (signature_crc),
        .resolve_cycles       (resolve_cycles)
    );

    // Scan chains are stitched in the layout flow
    assign scan_out = '0;

endmodule
